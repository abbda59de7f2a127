Repair of the crossings, the apply rule and CLAMPS
==================================================

Four faults of release 1.1 were seen at the ports of the RTL of both kits.
Two of them gave wrong carrier data. They were repaired in one change of
the RTL, on top of the registered clock-gate enables of 77b43d1, and laid
out once by run r9. Each repair has a test of the project's own that fails
on the RTL before it and passes after it. The top-level testbench is
unchanged.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Repair
     - Test, before and after
   * - A set that lands while an ``in_first`` carrier re-initialises was
       applied to that same carrier (its ``OUT_SHIFT`` on a state
       initialised from the set before), and sets that kept landing
       restarted the re-initialisation every time
     - ``ccic_sequencer`` marks a head carrier that has had its apply and
       holds it for no further set until it issues (457bf39)
     - ``sequencer_config_tb``: 13 checks fail, then all pass. ``make
       latency``: 979 and 1,024 cycles around a re-initialisation with a
       set landing during it, then 517 and 562
   * - The first set after a core reset was an older set, taken from a
       request that the reset cut or that started during the reset
     - ``ccic_config_cdc`` acknowledges without taking every request that
       the core sees in its first seven cycles after its reset, and the
       ring side answers ``want`` with the committed set as it then stands
       (9e143c7). ``want_synced`` counts as busy, so ``COMMAND`` bit 0 does
       not fall while the set is sent again (e73939c, design review V1)
     - ``config_cdc_tb``: 9 of 16 commit offsets take the older set, then
       none; bit 0 low before the take in 23 ring cycles, then none.
       ``make reset-edges``: ``OUT_SHIFT`` 7 taken instead of 8, then 8
   * - ``STATUS`` and the counters kept their figures of before a core reset
       for as long as ``rst_n`` was held
     - ``u_core_reset_seen`` synchronises the ``rst_n`` pin onto
       ``ring_clk``. The ring side shows the reset figures while it sees the
       pin low and takes no snapshot until three ring cycles after it sees
       it high. The core side waits 31 cycles before its first snapshot
       (9e143c7)
     - ``status_cdc_tb``: 683 ring cycles show a figure older than 16 ring
       cycles, then none (the test also passes at 8)
   * - ``CLAMPS`` never counted a diagonal that rounded exactly onto 0xFFFF
     - ``ccic_engine`` counts a new code at 0x0000 or 0xFFFF that the old
       code did not hold, clamped or rounded; the model's ``carrier()`` has
       the same rule (9f8a05b)
     - engine test: 6 carriers with ``CLAMPS`` 0 against 4 or 2, then
       passes; model test ``test_clamp_counts_rounded_entry``

``make cases`` wrote every case file again with the repaired model, and
none changed: no case rounds a diagonal exactly onto a bound. The
accuracy page's figures were rerun with the repaired model and are
unchanged. No ECO script or metal patch of an earlier layout exists, so
none is kept for this change.

Run r9
------

r9 is ``make signoff THREADS=8 VIEW_RUN=r9 SIGNOFF_RECORD=--record`` on a
clean clone of e73939c with an empty build folder, started at 19:59. A first
start on e4b79cb was stopped during placement when the review found V1,
since its fix changes the netlist. CI (``.ci/run`` on a clean clone of
1a224ee, whose RTL is e73939c's) shared the machine with r9's global
routing for 15 minutes. r9 was stopped in its first ECO round at the end of the session, so it
has no final database and no sign-off verdict.

Synthesis gave 80,198 standard cells (80,206 with the eight SRAMs), with 76,518 logic cells (8,259 flip-flops),
3,678 buffers and 2 ties (trial c2 on 4d3372a: 80,336, 76,634 and 8,250).

.. list-table:: Stage by stage at ss (setup) and ff (hold), run r9
   :header-rows: 1

   * - Point
     - r9 (e73939c)
   * - Repair, ideal clocks
     - +0.101 ns, hold +0.062 ns
   * - After the tree and its repair
     - +0.066 ns, hold +0.062 ns
   * - End of global routing
     - +0.045 ns, hold +0.076 ns, 0 congested edges
   * - Detailed routing
     - 0 router markers
   * - Extracted, before the ECO
     - -0.006 ns (2 endpoints), hold +0.073 ns
   * - First ECO round, before its route
     - +0.085 ns, hold +0.073 ns
   * - First ECO round, extracted after its route
     - +0.059 ns, hold +0.073 ns
   * - Second ECO round, before its route
     - +0.121 ns, hold +0.073 ns (5 cells, 14 nets)
   * - Final database, extracted
     - +0.106 ns, hold +0.073 ns

Trial c2 (4d3372a, the registered enables alone) ended at +0.105 ns and
hold +0.071 ns on its final database (``runs/area-recovery.rst``).

The worst paths before the ECO run from ``issue_slot_copies`` into the first
stage of lanes 1 and 3, as in c2. Stage times: placement 1,680 s, repair
955 s, tree 590 s, global routing 3,122 s, detailed routing 4,287 s. The
first ECO round resized or added 108 cells and had 358 nets to route again.
Their route stopped on a pin without access point (``DRT-1231``), and the
round fell back to routing all 103,219 signal nets on their guides, as in
c2 (4,585 s there for the whole round).

The new ``CLAMPS`` compare (design review V7) was timed on r9's repaired
placement at ss with placement estimates and ideal clocks: the worst path
into ``clamp_flag`` has +0.422 ns (into ``clamp_flag[3]``, from lane 3's
second-stage shift through the code's bound test), against the stage's
worst +0.101 ns, so it does not set the clock. It was not timed on an
extracted database.

The session that started r9 ended during that full reroute. The next
session found r9's build folder in place and continued the same make from
the ECO stage, with its databases up to ``7_route.odb`` as they were: the
make's checksums of synthesis to detailed routing were unchanged, so only
the ECO and what follows ran again. The RTL, constraints and every stage
before the ECO are e73939c's; the ECO rounds run the script of e2e6d16.

ECO route after a stop
~~~~~~~~~~~~~~~~~~~~~~

The first ECO round's repair is the same in every start (108 cells, 358
nets). Its route stops 30% into the first iteration:

.. code-block:: text

   Completing 30% with 680 violations.
   [ERROR DRT-1231] Pin u_engine.sums\[0\].ports\[0\].copies\[3\].pick\[3\]$_DFF_PN0_/RESET_B does not have access point

Three ways on from the stop were run in the same session:

.. list-table::
   :header-rows: 1

   * - After the stop (same session)
     - Result
   * - The pin's net (``net50486``, a reset branch) loses its wires, the
       changed nets are routed again (c98b51a)
     - 680 markers from the fifth iteration on, and again after the antenna
       round's route (606 shorts, 73 spacing, 1 cut short)
   * - The 519 nets named in those markers lose their wires and are routed
       again (8f623e1)
     - 680 markers, the same count
   * - Every signal wire goes, and all nets are routed on their guides (the
       script of release 1.1)
     - 680 violations at 10% of the first iteration, before any region
       with them was routed; stopped

The markers of the stop therefore stay in the router's state for the rest
of the session and are no wires in the database. From 33fd039 the round
writes the stopped pin's net to ``8_eco.odb.access`` and exits with 3, and
the make rule starts the round again in a new session, which removes that
net's wires together with those of the changed nets. e2e6d16 makes the rule
work under the recipe shell's ``-e`` (the first start of 33fd039 ended the
make) and keeps the access file while the round's checksum stands, so the
start that followed read ``net50486`` from it. In that session the 359 nets
routed with 0 markers, 106 and then 3 antenna nets were repaired in two
rounds (0 markers after each, 0 antenna nets left), and the round took
3,379 s, against 4,585 s for c2's round with its full reroute.

Sign-off of r9
~~~~~~~~~~~~~~

The sky130 sign-off of r9's final database ends in::

   SIGNOFF PASS ccic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.105 ns at ss (from ``u_engine.view_slot[15]`` into lane 1's
first stage, ``runs/repair-1-paths.txt``) and hold +0.071 ns at ff in both
modes, 0 router markers, DRC and LVS clean, 0 antenna nets, IR drop 1.45%
on VDD and 1.53% on VSS, and 133.9 mW on the workload. ``lock`` found no
lock folder beside the clone. The crossings, the bench (16 of 16), the
gate-level runs (24 of 24), coverage and mutants (26 of 30 and 19 of 20,
the five survivors of the verification page) all pass. ``make
insertion-delay`` gives ``clk`` 2.903 ns at ss with a spread of 0.452 ns
(r6: 2.943 and 0.501 ns) and ``ring_clk`` 3.576 ns; the largest tree slew
is 0.587 ns at ``clk_column_9s/A``. Utilization is 46.14% at the floorplan
and 52.06% on the final layout.

The IHP reference passes its 6 checks (SIGNOFF PARTIAL, no layout), and
its netlist is the file that ``make ihp-synth`` wrote on a clean clone of
e2e6d16 (same SHA-256).

Own scripts: ``four_state``, ``scan_shift``, ``insertion_delay``,
``utilization`` and ``check_kit_files`` pass. ``netlist_match`` fails:

.. code-block:: text

   netlist_match: ihp stream against out.hex, all 11254 outputs match
   netlist_match: ihp: first 100 carriers in Icarus with the kit's models
   netlist_match: FAIL ihp: in Icarus, no output for 20000 cycles, 0 of 100 outputs seen, 2 carriers taken

The IHP netlist's Verilator run gives every workload output, but its Icarus
run with the kit's cell models takes 2 carriers after the core reset and
then stops. The script ends there, so the sky130 final netlist is not
simulated. Release 1.1's netlists passed every part. A second Icarus run
of the same netlist and testbench, with a monitor of a few registers added
outside the project, shows ``in_ready`` at X from about cycle 2,000 on,
with the core's set taken (``u_core_config.active_valid`` 1, no set
pending, ``u_sequencer.head_applied`` 0, the configuration crossing idle):
an X reaches the input stage's count, through ``pop`` or ``push``, once
the first two carriers are in. Its source was not found, so the row stands
in ``signoff/pending`` and main's head is not signed off. The release run (``--release``) was not run.

Cause of the netlist_match miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IHP netlist of e73939c's RTL (``make ihp-synth`` on the head, 78,949
cells) was run again in Icarus with the testbench of
``scripts/netlist_match`` and a VCD of the whole block, outside the
project. ``in_ready`` turns X at cycle 1,231, after two carriers are taken.
The VCD shows ``u_input.read_pointer`` at X from time zero, through the
power-up reset and the core reset before the stream. Its D pin is
``a21oi(Q, a, nor(Q, b))``, that is ``~((Q & a) | (~Q & ~b))``, and the
VCD gives ``a`` = 1 and ``b`` = 0 at 500 ns and at 8.65 us, both inside a
reset: D is 0 for either value of Q, but Icarus evaluates it to X while Q
is X, so the flop never leaves X. Once carriers arrive the input stage's
head selection, then the sequencer's lists and ``pop``, turn X. Release
1.1's netlist mapped that logic otherwise. The Verilator run, which starts
every flop at a random value, matches all outputs, as in r9.

The Icarus run now gives every flop that Yosys named with a synchronous
reset (``$_SDFF...``, 836 D nets in the IHP netlist) a random start value
on its D net from 200 to 260 ns, while both resets are held, and leaves the
rest at X (``scripts/netlist_match/sync_reset_start.py``, 5e4aa63). On the
head's IHP and sky130 synthesis netlists the script then passes in 531 s:
both Verilator streams and both Icarus runs of 100 carriers match
``out.hex``, and the two streams match each other.

Restart of a stopped ring_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Review row V5 left restarts of ``ring_clk`` sooner than 1 us after
``rst_n`` rises unsimulated. ``tests/resets/stopped_ring_tb.sv`` takes the
restart delay and the expected edge of the reset figures as plusargs, and
a sweep of the delay (all six handshake states, 360 reads each) gave the
last header that read the old figures:

.. list-table:: Restart of ``ring_clk`` after ``rst_n`` rises
   :header-rows: 1

   * - Restart after the rise
     - Last read of old figures
   * - 5 ns, 10 ns
     - header on edge 10
   * - 50 ns
     - edge 9
   * - 100 ns
     - edge 8
   * - 150 ns
     - edge 7
   * - 200 ns
     - edge 6
   * - 250 ns
     - edge 5
   * - 280, 300, 350, 450, 500, 600 ns, 1 us
     - edge 4

At 400 ns the bench did not reach handshake state 100 within 16 ring
cycles before the stop (10 failures of its own set-up), so that delay is
not counted. At 0 ns, with ``ring_clk`` rising together with ``rst_n``,
five reads on edge 1 lost their header in the bench, which was not looked
into. ``make stopped-ring`` runs the 1 us and 5 ns cases.

Run r10
~~~~~~~

r10 is ``make signoff THREADS=8 VIEW_RUN=r10 SIGNOFF_RECORD=--record`` in
the project's checkout of 0e86771 with an empty build folder, one make
from 15:32 to 20:16. Commits 11be60e, 5e4aa63 and 735a904 landed while it
ran: tests, documents and ``scripts/netlist_match*``, nothing that a stage
reads, so every stage ran on e73939c's RTL, constraints and flow; the own
scripts at the end were 735a904's. ``.ci/run`` of 5e4aa63 (10.6 minutes)
and the short simulations of this record shared the machine with the
placement and global routing.

Stage times: placement 1,303 s, repair 794 s, tree 457 s, global routing
2,586 s, detailed routing 2,683 s (0 markers), first ECO round 1,837 s in
its second session after a ``DRT-1231`` stop in the first (108 cells,
359 nets with the stopped pin's ``net50486``, 0 markers, antennas repaired
in two rounds), second ECO round 803 s. Every slack figure of the stage
table of r9 came out the same, to the last digit printed: +0.101 ns at
the repair, +0.066 ns after the tree, +0.045 ns at global routing,
-0.006 ns extracted before the ECO, +0.106 ns and hold +0.073 ns on the
final database.

.. code-block:: text

   SIGNOFF PASS ccic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL ccic_ihp (not signed off): 7 passed; not run: gatesim, equiv, rtl, ...
   signoff: four_state PASS
   signoff: scan_shift PASS
   signoff: insertion_delay PASS
   signoff: utilization PASS
   signoff: netlist_match PASS
   signoff: check_kit_files PASS
   signoff: check_timing_model PASS

``lock`` passed (3 of 3). The sign-off's figures equal r9's:
``runs/signoff.csv`` written with ``--record`` is unchanged byte for byte,
and the picture that ``flow/images.py`` draws from r10's final database is
the committed ``doc/images/routed.png`` byte for byte. Figures read from
r10's report that r9's record did not give: hold +0.287 ns at ss and
+0.129 ns at tt (func), clock-pin slew at tt 132 ps, port-register skew
0.147 ns at worst, coverage 99.69% of lines and 97.39% of branches. The
IHP reference netlist is the file of r9 and of a ``make ihp-synth`` of the
head at 4 threads (SHA-256 957a3a9a...).

``netlist_match`` on r10's IHP reference netlist and sky130 final netlist
(463 s):

.. code-block:: text

   netlist_match: ihp stream against out.hex, all 11254 outputs match
   netlist_match: ihp in Icarus against out.hex, all 100 outputs match
   netlist_match: sky130 stream against out.hex, all 11254 outputs match
   netlist_match: sky130 in Icarus against out.hex, all 100 outputs match
   netlist_match: sky130 stream against the IHP stream, all 11254 outputs match
   netlist_match: PASS

Release run on r10's build: ``signoff run signoff/ccic.toml --release -j 8
--out build/signoff/ccic.release`` from 20:17 to 21:08, with only this
record's short checks beside it, on the files of 735a904:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ccic: 30 passed; not applicable: frozen, rebuilt, levels, faults

r10 with this release run is release 1.2.
