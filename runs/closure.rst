Closure pass
============

The closure pass took each class of miss of the eco-4 sign-off run to its
cause, tried the fixes at placement and after the tree (trial t1), and put
them into one closing run (close-1) from a clean checkout. Slack is at ss in
``func``, hold at ff.

Causes found on eco-4
---------------------

**Setup.** All 14 failing endpoints were the enables of the input stage's
gate copies. The carrier input pins were spread over the engine's 2.5 mm,
the entry registers followed their pins, and their 52 gate copies were as
spread, so the write enable (``in_valid`` and ``in_ready``) crossed 2.5 mm
through 13 buffers to a gate whose clock arrives before its registers'.

**Clock insertion delay.** The latest ``clk`` sink, traced back on the
extracted parasitics at ss (``u_engine.sums[0].sum_unit.out_tag[5]``):

.. code-block:: text

   clk_spine_entry           clkbuf_16   out 0.448   fanout 5  net 40 x 535 um
   clk_spine_engine_east     clkbuf_16   out 1.051   fanout 4  net 930 x 14 um, slew 0.473
   clk_tap_engine_2          clkbuf_16   out 1.538   fanout 3  net 6 x 25 um
   clkbuf_0_clk_tap_engine_2 clkbuf_16   out 1.932   fanout 5  net 79 x 493 um
   clkbuf_2_2_0_...          clkbuf_16   out 2.401   fanout 5
   clkbuf_4_9_0_...          clkbuf_16   out 3.015   fanout 18 slew 0.430
   clkbuf_leaf_20_...        clkbuf_16   out 3.447   fanout 5
   ...stage2_gate (copy)     sdlclkp_4   out 3.844   sink 3.845

The tree builder's root buffer stood 25 um from the tap, a level of 0.39 ns
that reaches no further than the tap itself. The registers' own trees had
two such roots in a row.

``ring_clk`` reached 3.800 ns at ``u_config_cdc.payload[36]``. Its port is on
the west edge, but the payload registers of the configuration crossing sit
beside the core logic that reads them, about 3.4 mm east, so the port's net
took four repeaters (2.1 ns) before the tree began.

**Slew.** The 809 pins over 0.75 ns at ss fell on 102 nets. Most were
driven by the placement stage's repair buffers (buf_2, buf_4) across 400 to
870 um of met3 and carried 11 to 19 antenna diodes each, for example
``place38142`` (buf_4) with 19 diodes on 636 um. The antenna repair had loaded
long wires that the slew repair had left at the edge of the limit.

**SRAM output capacitance.** ``dout0[7]`` of macro 7 drives a capture
register 8 um away, like its neighbours, but its net also got an antenna
diode 33 um away, and the route through both measured 45 fF.

**Antennas.** Five nets into the SRAM write-data registers in the channel,
each a long met3 wire from the engine, broke the side-area ratio with their
diodes in place (8,797 against 7,851).

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
   * - Setup
     - Carrier input pins over 600 um at the engine's middle, ``in_valid``
       beside the clock (``flow/pin_order.cfg``, span ``centre:600``)
   * - Insertion delay
     - The tree builder's roots within 100 um of a tap, or driving only a
       buffer within 40 um, are removed and the tap drives their loads;
       the spine nets get twice the width and spacing
   * - ``ring_clk``
     - Its limit is derived from the ring interface, 5.0 ns at ss
       (floorplan page), and ``make insertion-delay`` judges it
   * - Slew, antennas
     - Every ``repair_design`` cuts wires at 500 um; global routing repairs
       with a 20% slew margin ahead of the diodes
   * - Memory of ``make signoff``
     - The sky130 sign-off runs first and alone at 8 threads, then the IHP
       checks and the own scripts side by side
   * - Port budgets in the ECO
     - The ECO and finishing stages read the SPEF before the constraints,
       since the budgets count from the mean clock arrival measured when
       the SDC is read (with the old order ``in_valid`` read -0.108 ns where
       it was -0.223 ns)

Trial t1
--------

t1 ran the first fixes on the RTL of 3160c2a. The repair stage's worst
paths then came from ``test_mode``, whose case analysis the stage lifts for
the repair, through a chain of wire buffers; the later stages already cut
its timing, and the repair stage now does too:

.. code-block:: text

   repair: slow setup WNS -0.066 ns (test_mode), +0.048 ns on other paths
   cts: after repair, slow setup WNS 0.477 ns, TNS 0.00 ns, hold WNS 0.262 ns
   cts: after repair, fast setup WNS 4.223 ns, hold WNS 0.038 ns
   grt: after global routing, slow setup WNS -0.852 ns, TNS -399.01 ns
   grt: after repair, slow setup WNS -0.092 ns, TNS -0.34 ns

After the tree no input-stage path was among the worst (eco-4: -0.412 ns,
all of them input-stage enables). On placement estimates the latest ``clk``
sink came at 3.741 ns after the first form of the root removal.

Two faults of the new global-routing stage showed in t1 and were fixed
before close-1 reached that stage:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.   (1 instance, wire48739)
   [ERROR EST-0104] inconsistent parasitics state (second repair_design after the diodes)

A buffer that cuts a long wire over an SRAM lands beyond the legaliser's
default reach, so the stage now legalises with a reach of 1,500 by 400 um.
The second slew repair after the diodes stopped with EST-0104, as it had in
an earlier trial, so it was dropped and the first repair's 20% margin has to
cover the diodes.

close-1
-------

close-1 is the closing run: a clean clone of 7884ffd (RTL of bbec171, the
first RTL change after the freeze) with an empty build folder, ``make gds``
and then ``make signoff``. The clone was brought forward to f78558d before
global routing, with the two fixes of t1 above, and to 2627387 before the
sign-off; the content sums show that no input of an earlier stage changed,
so no stage ran twice. Synthesis gave 80,087 cells (76,317 logic, 8,057
flip-flops), 622 more than the freeze for the new counters and the kept
registers, at the frozen outline.

.. code-block:: text

   repair: slow setup WNS 0.399 ns, TNS 0.00 ns, hold WNS 0.326 ns (ideal clocks)
   cts: 9 root buffers of the local trees removed, their taps drive their loads
   cts: after repair, slow setup WNS 0.356 ns, TNS 0.00 ns, hold WNS 0.273 ns
   cts: after repair, fast setup WNS 4.540 ns, TNS 0.00 ns, hold WNS 0.049 ns
   grt: after global routing, slow setup WNS -1.232 ns, TNS -312.99 ns
   grt: after repair, slow setup WNS -0.229 ns, TNS -0.92 ns
   grt: 0 congested edges in the last report
   grt: final, slow setup WNS -0.233 ns, TNS -3.01 ns, hold WNS 0.331 ns
   droute: 0 router markers after detailed routing
   eco: extracted, slow setup WNS -0.421 ns, TNS -9.02 ns, hold WNS 0.094 ns
   eco: extracted, fast setup WNS 4.605 ns, TNS 0.00 ns, hold WNS -0.033 ns
   eco: repaired, before routing, slow setup WNS -0.062 ns, TNS -0.06 ns
   eco: antenna round 1, 217 nets break a rule
   eco: antenna round 2, 9 nets break a rule
   eco: 4 nets break an antenna rule after the ECO
   finish: slow setup WNS -0.230 ns, TNS -6.54 ns, hold WNS -0.022 ns (extracted)
   finish: fast setup WNS 4.595 ns, TNS 0.00 ns, hold WNS -0.080 ns, TNS -0.85 ns (extracted)

The input stage no longer appears among the worst paths. The worst setup
paths at every stage after the tree now run inside the engine, from a lane's
second stage (``stage2_shift``) through the normalising shift and the factor
step into ``updates[*].factor.pending_step``, about 11.6 ns of logic. The
ECO's sizing passes took them from -0.421 to -0.062 ns before its route, and
the rerouted nets gave back most of it, as in eco-3 and eco-4.

Hold at ff now misses on the path from the SRAM capture registers
(``u_state_bank.u_ram.read_data``) to the transport registers
(``u_state_bank.load_data``). The capture registers hang on a group tap and
the transport registers on an engine tap, and removing the roots took a
different number of levels from the two kinds of tap, which changed the skew
between them. The ECO's hold repair read +0.052 ns before its route and the
extracted result -0.080 ns. The next fix is a hold pass on the routed
database after the ECO's route, or the same number of levels removed below
every tap.

Sign-off of close-1
~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 VIEW_RUN=close-1 SIGNOFF_RECORD=--record`` ran the
sky130 sign-off alone first (about 37 minutes) and completed whole, the
``rtl`` check included. Its verdict:

.. code-block:: text

   SIGNOFF FAIL ccic (not signed off): 17 passed; failed: routing, drc, lvs,
   parasitics, slack, clocks; open: bench, coverage, mutants, gatesim, antenna,
   electrical

.. list-table::
   :header-rows: 1

   * - Class
     - eco-4
     - close-1
   * - rtl (register pairing)
     - 658 of 8,341 registers differ
     - pass, 7 of 7 items
   * - Setup at ss
     - -0.226 ns, 14 endpoints, input stage
     - -0.233 ns, 69 endpoints, engine factor step
   * - Hold
     - +0.055 ns at ff
     - -0.082 ns at ff, -0.062 ns at tt, -0.025 ns at ss
   * - Port-register skew at ss
     - within 0.5 ns
     - 0.943 ns
   * - Slew pins over 0.75 ns at ss
     - 809
     - 182
   * - SRAM output capacitance
     - 45 fF against 27.56 fF
     - met
   * - Antenna nets
     - 5
     - 4
   * - Routing, DRC, LVS
     - clean
     - 5 spine nets open, 11 min-area errors on them
   * - clk insertion delay at ss
     - 3.845 ns
     - 3.751 ns (spread 1.703 to 3.751 ns)
   * - ring_clk insertion delay at ss
     - 3.800 ns
     - 3.325 ns (limit 5.0 ns)
   * - IR drop, power
     - 1.58%, 135.5 mW
     - 1.62%, 137.5 mW

The routing, DRC, LVS and parasitics failures have one cause: the five spine
nets that the clock-tree stage gave a rule of twice the width and spacing
are open, each in two to four pieces, with min-area errors on met3 and met4
at their ends:

.. code-block:: text

   fail opens: 5 of 100256 signal nets open: clk_spine_engine_west_out
     (clk_tap_engine_0/A on li1 at 1904.182 561.995 um does not reach clk_tap_engine_1/A), ...
   fail rules/Min_Area/met4: 8 in build/signoff/ccic/routing/violations.txt

The detailed router reported no marker on them. The rule is taken off in
``flow/cts.tcl`` after this run, so the next run routes the spine at the
default width.

The hold misses and the port-register skew have one cause too. The SRAM
capture registers hang on the group taps, which lost more of the tree
builder's root levels than the engine taps did, so they are clocked at
2.044 ns against a mean of 2.987 ns at ss, and their short paths into the
transport registers on the engine taps miss hold. Before the next run the
root removal has to take the same number of levels below every tap, or the
group taps must be moved back by a level.

The setup misses are inside the engine. The ECO's sizing passes took them
from -0.421 to -0.062 ns before its route, and the rerouted nets gave most
of it back, as in eco-3 and eco-4. This is the second layout whose last
misses sit in the factor step, and the next attempt is in the RTL (a
pipeline stage between the lane's normalising shift and the step) or a
hold-free resize pass on the routed database after the ECO's route.

The bench, coverage, mutant and gate-level items are open under the cold
start's rows: on the netlist, all four cold starts fail with the same
first output, where on the RTL only the ``ring`` run's start state does.

Worst paths of close-1
~~~~~~~~~~~~~~~~~~~~~~

Setup at ss in ``func``, condensed from the sign-off's ``setup.rpt`` (launch
clock, data, capture clock):

.. code-block:: text

   Startpoint: u_engine.lanes[2].lane_unit.stage2_shift[5]$_SDFF_PP1_
   Endpoint: u_engine.updates[2].factor.pending_step[1]$_SDFF_PP0_
     1.567 clk_tap_engine_3/X, 2.031 clkbuf_0_clk_tap_engine_3_out/X, 2.621 clkbuf_2_2_0_.../X,
     3.041 clkbuf_leaf_10_.../X, 3.430 stage2_gate.u_gate_copy_9/GCLK
     4.389 stage2_shift[5]/Q ... 14.404 data arrival time
    13.409 clk_tap_engine_1/X ... 14.928 updates[2].factor.gate.u_gate_copy_1/GCLK
    -0.370 clock uncertainty, +0.034 reconvergence, -0.422 setup
    14.170 data required time
    -0.233 slack (VIOLATED)

Hold at ff in ``func``, from ``hold.rpt``:

.. code-block:: text

   Startpoint: u_state_bank.u_ram.read_data[194]$_DFF_P_
   Endpoint: u_state_bank.load_data[194]$_DFF_P_
     0.527 clk_tap_east/X, 0.691 clkbuf_2_0_0_clk_tap_east_out/X,
     0.837 u_capture_gate.u_gate_copy_32/GCLK, 1.052 read_data[194]/Q, 1.186 data arrival time
     0.586 clk_tap_engine_3/X, 0.765 clkbuf_0_clk_tap_engine_3_out/X, 1.005 clkbuf_2_1_0_.../X,
     1.149 clkbuf_leaf_31_.../X, 1.280 u_transport_gate.u_gate_copy_76/GCLK
    +0.050 clock uncertainty, -0.013 reconvergence, -0.048 hold
     1.268 data required time
    -0.082 slack (VIOLATED)

The group tap's root lay within 100 um and was removed, and the engine tap's
lay farther and stayed, so the capture register is clocked 0.44 ns before
the transport register.

Fixes after close-1
-------------------

Reset order (bench, coverage, mutants, gate-level runs). The cold start of
the ``ring`` run failed because the core could take a set from the ring side
of the configuration crossing before the ring node's reset had acted. Since
ee73d5a the core samples ``ring_rst_n`` on ``clk`` and takes no set while it
sees it low (doc/verification.rst, section Cold start with both resets at
their minimum lengths). The bench passes 16 of 16 items on both kits, and
``tests/resets/cold_start_sweep.sh`` passes 200 of 200 start states for each
of the four reset runs, where close-1's bench failed 16 of 200 in the
``ring`` run. On the synthesized netlist of ee73d5a all twelve gate-level
runs pass.

Spine. The non-default rule of twice the width and spacing is off since
8e47067: close-1's five open spine nets had it.

ECO on the routed database. close-1's ECO read -0.062 ns of setup and
+0.052 ns of hold at ff before its route, and the routed, extracted result
was -0.230 ns and -0.080 ns: the sized cells' nets were routed again, and the
hold buffers' nets were judged without wires. A second round (``make eco2``)
now runs the same script on the first round's result, with parasitics
extracted from it in sessions of their own. Each round first upsizes the
driver of every net that is over the slew limit at ss on the extracted
parasitics, which adds no net. On close-1's ECO result this took 24 drivers
(22 upsized, two with no stronger cell of their kind) and the violating pins
at ss from 183 to 15. ``repair_design`` could not serve: in the ECO session
it stops on RSZ-0074 (no tree from the global routes), and on placement
estimates it saw 7 of the 183 pins. The legality check of a second round
runs without the tie cells' padding, since diodes of the first round's
antenna repair stand inside it (DPL-0011 on 4 cells in the trial). The
antenna loop allows three rounds (close-1: 217, 9 and then 4 nets after two).

The trial of a second round on close-1's ECO result read -0.064 ns of setup
and +0.050 ns of hold at ff before routing. Its route of the 704 changed nets
stopped on DRT-0206 (connectivity check) at close-1's open spine nets
(``clk_spine_entry_out`` and three more: "pin not visited"), so the script
removed every signal wire and routed again on the kept guides, as it was
written to do. The trial
was stopped there, to give its cores to the release run.

Global routing. On the release run's tree the stage's setup repair took the
slow corner from -1.516 ns to -0.567 ns and stopped with 890 endpoints
violating (TNS -195.6 ns); the first droute of the release run was made on
that result (-0.692 ns after the diodes). A trial on the same database with
a second ``repair_timing -setup`` after the first reached -0.230 ns with 100
endpoints (TNS -6.7 ns). The stage now calls it twice (b066084), and the
release run went back to global routing.

Release run r1
--------------

r1 is the run of release 1.0: a clean clone of ee73d5a (the reset-order fix)
with an empty build folder, ``make build/ccic/4_repair.odb
build/ccic_ihp/synth.v`` and then the flow stage by stage, brought forward
with ``git pull`` as the fixes above landed, and ``make signoff THREADS=8
VIEW_RUN=r1 SIGNOFF_RECORD=--record`` at 5fe10fd. A stage ran again
only where its inputs changed: global routing, detailed routing and the
first ECO round ran twice (the second setup repair at global routing, then
the ECO script's change for its second round), and the second ECO round
twice without finishing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner setup, fast corner hold, ns)
   * - synthesis
     - 79,965 cells (76,199 logic, 8,059 flip-flops, 3,756 buffers)
   * - placement and repair (ideal clocks)
     - +0.319; hold +0.062
   * - clock tree and repair
     - +0.113; hold +0.044 (close-1: +0.356)
   * - global routing, one setup repair (first pass)
     - -1.194 before repair, -0.567 after it, -0.692 after the diodes
   * - global routing, two setup repairs
     - -0.230 after repair, -0.465 after the diodes (0 congested edges)
   * - detailed routing
     - 0 markers (32 minutes)
   * - first ECO round, extracted
     - -0.477 before (318 electrical violations), sizing to -0.232 before
       its route; 652 nets routed with 0 markers; antennas 207, 13, 4 and
       then 2 nets
   * - second ECO round
     - sizing from -0.334 to -0.253 before its route; stopped on GRT-0116,
       and with congestion allowed on DRT-0352 in its first antenna round
   * - finish (first round's result), extracted
     - -0.334 (TNS -6.56); hold +0.049

The diodes of global routing's antenna repair cost 0.235 ns of setup in r1
(close-1: 0.002 ns), and the ECO's route gave back 0.10 ns of what its sizing
won. The worst paths before the ECO ran from the lanes' second stage
(``stage2_shift``) and the sequencer's ``issue_slot_copies`` into the state
registers (``state.register[*].field_store``), and from ``view_slot`` into the
lanes' first stage: the factor step's neighbours rather than one path.

On the ECO's result the latest ``clk`` sink came at 3.937 ns at ss (max
rules, no derate; ``lanes`` of the engine's third column), the taps' trees
having means of 3.30 to 3.64 ns; the capture registers of the SRAMs (3.25 to
3.53 ns) now lie among the transport registers (3.37 to 3.76 ns), where
close-1's open spine had put them 0.44 ns early.

Sign-off of r1
~~~~~~~~~~~~~~

``make signoff THREADS=8 VIEW_RUN=r1 SIGNOFF_RECORD=--record`` at 5fe10fd ran
the sky130 sign-off alone first (38 minutes) and completed whole. Its
verdict:

.. code-block:: text

   SIGNOFF OPEN ccic (not signed off): 26 passed; open: antenna, slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

Every failing item is under a row of ``signoff/pending``. Against close-1,
routing, DRC, LVS and parasitics pass (the spine has no non-default rule),
hold passes at every corner (+0.048 ns at ff, +0.112 ns at tt, +0.259 ns at
ss), port-register skew passes (0.401 ns at ss, 0.205 ns at tt, 0.134 ns at
ff, against 0.5 ns), and bench, coverage, mutants and the 24 gate-level runs
pass after the reset-order fix. Setup at ss is worse (-0.335 ns against
-0.233 ns), slew at ss better (24 pins against 182) and antennas better
(2 nets against 4).

.. list-table::
   :header-rows: 1

   * - Check
     - r1
   * - slack
     - setup at ss -0.335 ns, 43 of 18,297 endpoints, 6.64 ns in all (open);
       hold met at every corner and mode
   * - clocks
     - pass; port skew 0.401 ns at ss; clock-pin slew 149 ps at tt (limit
       150)
   * - electrical
     - 24 pins over the slew limit at ss (open); capacitance and fanout met
   * - antenna
     - 2 nets on met1 at wire buffers, ratio 662 against 400 (open)
   * - routing, drc, lvs, parasitics
     - pass, 0 router markers, 0 DRC errors
   * - power, ir
     - 137.2 mW at ss on the workload (SRAMs 66.1 mW, an estimate); IR drop
       1.51% on VDD and 1.60% on VSS
   * - bench, coverage, mutants, gatesim
     - 16 of 16; lines 98.93%, branches 94.94%; 28 of 30 and 19 of 20;
       24 of 24
   * - rtl, equiv
     - pass; 76 of 25,130 compare points rest on 20,000 random cycles
   * - size
     - 76,199 logic cells, 79,957 synthesized as the check counts them;
       104,147 placed
   * - placement, macros, grid, corners, sdc, constrained, exceptions,
       crossings, structure
     - pass

The own scripts: ``insertion_delay`` fails on clk at 3.937 ns at ss (mean
3.530 ns, earliest 2.269 ns; ``ring_clk`` 3.535 ns within 5.0 ns);
``four_state``, ``scan_shift``, ``utilization`` (46.08% at the floorplan,
51.46% on the final layout), ``netlist_match`` (all 11,254 outputs),
``check_kit_files`` and ``check_timing_model`` (largest judged differences
-0.014 ns at ss, +0.012 ns at tt, +0.006 ns at ff) pass. The IHP reference's
checks (``lock,design,bench,coverage,mutants,size,goals``) pass, 7 of 7.

The worst setup path at ss in ``func``, condensed from the sign-off's
``setup.rpt``:

.. code-block:: text

   Startpoint: u_engine.lanes[1].lane_unit.stage2_shift[0]$_SDFF_PP0_
   Endpoint: u_engine.state.register[3].field_store[9].stored[3]$_DFF_P_
   -0.335 slack (VIOLATED)

The worst hold path at ff runs from ``u_combiner.comb_carrier[18]`` to
``u_output.entry[134]``, +0.048 ns.

