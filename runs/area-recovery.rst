Area recovery
=============

Release 1.1 (run r6, commit c22a916) has 80,272 synthesized cells, 2.2 times
the estimate of about 37,000 in the requirements. This record covers the
measurement of release 1.1 that the recovery starts from, three mappings of
the whole block that give fewer cells, and the registered clock-gate enables
of the engine (design review, Review of release 1.1, H1 to H5). No whole
sign-off has run on any of them. The power figures come from the sign-off's
power check run alone, and every other figure below is a stage's own or a
trial's, and names it.

Release 1.1 measured (run r8)
-----------------------------

Run r8 is ``make build/ccic/final.odb THREADS=8`` on a clean clone of
c22a916 with an empty build folder, then ``signoff run signoff/ccic.toml
--only power`` on its build. Every stage reran from the synthesis, and the
placement wrote the same ``3_place.odb`` as r6 (MD5 of r6's
a18fff25d7a8a8669073409248be06de). Its cells by unit are on the
specification page (Cells by unit), from ``make cells-by-unit
UNIT_COMMIT=c22a916``.

The sign-off's power check ran the workload on r8's final netlist with its
extracted parasitics at ss (1.60 V, 100 C), ``clk`` at 12.304 ns and
``ring_clk`` at 50 ns, with the activity of all 327,924 pins:

.. code-block:: text

   PASS  power        4 of 4 items passed, 477 s
         note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=133.91

Its report splits the total into the groups below. The SRAMs' share is an
estimate, because their Liberty model is typical-only and the sign-off
takes their power from it as it stands. Glitches are not counted.

.. list-table:: Power at ss on the workload, release 1.1 (run r8)
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - Clock network (tree buffers and clock gates)
     - 17.61
     - 13.1%
   * - Registers
     - 12.33
     - 9.2%
   * - Combinational logic
     - 37.88
     - 28.3%
   * - SRAMs (estimate)
     - 66.10
     - 49.4%
   * - Total
     - 133.91
     - 100%

The total equals r6's sign-off figure (133.9 mW). The stages of r8 ended at
``finish: slow setup WNS 0.128 ns`` and ``fast ... hold WNS 0.061 ns
(extracted)``, against r6's sign-off figures of +0.129 and +0.061 ns.

Mappings
--------

Each trial is a clean clone of 9973881 (release 1.1's RTL and flow) with one
change to ``constraints/sky130/synth.mk``, built with four threads through
the placement and its repair in a build folder of its own, in the released
outline (``CORE_WIDTH`` 5,674.10 um). m2 and m3 also ran the clock tree.
m1 was stopped after the repair, since no tree recovers 3 ns. The table
gives r8, at eight threads, for reference.

.. list-table:: Mappings after placement and repair at ss, ideal clocks, placement parasitics
   :header-rows: 1

   * - Trial
     - Mapping
     - Cells synthesized (logic)
     - Cell area synthesized, after repair (um2)
     - Setup WNS, TNS (ns)
     - Hold at ff (ns)
   * - r8
     - area script, no adder cells (release 1.1)
     - 80,272 (76,556)
     - 523,522, 855,364
     - +0.125, 0
     - +0.063
   * - m1
     - area script, the platform's adder map
     - 64,469 (60,757)
     - 502,381, 834,101
     - -3.066, -3,612
     - +0.062
   * - m2
     - speed script, the platform's adder map
     - 53,004 (49,144)
     - 512,694, 829,706
     - -2.374, -2,987
     - +0.062
   * - m3
     - speed script, no adder cells
     - 58,710 (54,615)
     - 517,252, 875,592
     - -2.009, -2,525
     - +0.062

After the clock tree and its repair the two trials stay where they were:

.. code-block:: text

   m2  cts: after repair, slow setup WNS -2.813 ns, TNS -3218.50 ns, hold WNS 0.436 ns, TNS 0.00 ns
   m2  cts: after repair, fast setup WNS 4.584 ns, TNS 0.00 ns, hold WNS 0.084 ns, TNS 0.00 ns
   m3  cts: after repair, slow setup WNS -2.012 ns, TNS -2087.99 ns, hold WNS 0.402 ns, TNS 0.00 ns
   m3  cts: after repair, fast setup WNS 4.488 ns, TNS 0.00 ns, hold WNS 0.065 ns, TNS 0.00 ns

The worst path into each unit after the repair (OpenSTA on the repaired
database at ss) shows that the misses are spread over every arithmetic
unit, not one path:

.. list-table:: Worst slack into each unit after the repair, ss (ns)
   :header-rows: 1

   * - Endpoints
     - r8
     - m1
     - m2
     - m3
   * - Lane, stage 1
     - +0.16
     - -2.32
     - -2.17
     - -1.75
   * - Lane, stage 2
     - +0.28
     - -2.78
     - -2.20
     - -1.98
   * - Register file
     - +0.28
     - -2.64
     - -2.30
     - -2.01
   * - Reciprocal
     - +0.13
     - -3.07
     - -2.14
     - -1.92
   * - Combiner
     - +0.26
     - -2.41
     - -2.37
     - -1.84

Cause
~~~~~

The platform's adder map runs ``extract_fa`` over the whole netlist. In m1
the lane's stage-1 tree is four levels of ``fa_1`` (1.18, 1.11, 1.08 and
0.98 ns in a synthesis of the lane alone with the same settings, without
wires), and the reciprocal's worst path
starts with a half adder at the first level of a subtraction and goes on
through a ripple chain that ABC made of the rest:

.. code-block:: text

   0.697 ^ u_engine.recip.digit_stage[0].divisor_in[3]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   1.605 v _109040_/SUM (sky130_fd_sc_hd__ha_1)
   1.876 ^ _070788_/Y (sky130_fd_sc_hd__a21oi_1)
   2.107 v _070790_/Y (sky130_fd_sc_hd__nand2_1)
   2.482 v _070791_/X (sky130_fd_sc_hd__a21o_1)
   2.879 ^ _070792_/Y (sky130_fd_sc_hd__a21oi_1)
   ...
   9.244 ^ _071123_/Y (sky130_fd_sc_hd__a21oi_1)
   9.515 v _071124_/Y (sky130_fd_sc_hd__o21bai_1)
   9.896 v _071125_/X (sky130_fd_sc_hd__a21o_1)
   10.290 ^ _071126_/Y (sky130_fd_sc_hd__a21oi_1)

In m2 the combiner's worst path runs through half and full adders that
``extract_fa`` found in its shift and rounding arithmetic (``ha_4``,
``ha_4``, ``fa_2`` in its first 2.5 ns, then ``ha_2`` at 7.3 ns). m3 has no
adder cells and still misses by about 2 ns in every unit, so the speed
script itself maps these paths deeper than the area script. The engine page
(Mapping) gives the single-unit figures. None of the three is taken.

With the area script even the adder cells of m1, taken everywhere, leave
64,469 cells, above the target of 60,000, so a lane with a pipeline stage
more for a tree of adder cells would not reach it either. Only the speed
script's larger cells do, and it misses setup by about 2 ns in every unit.

Registered enables (trial c2)
-----------------------------

Trial c2 is ``make build/ccic/final.odb`` at eight threads on a clean clone
of 4d3372a, which carries 77b43d1: the release's mapping and flow with the
engine's clock-gate enables registered a cycle ahead (design review H1).
Its netlist has 80,336 cells (76,634 logic, 8,250 flip-flops).

Release 1.1's worst path ran from ``u_engine.ctrl.row[3]`` through nine
gates and four buffers of phase logic to 8.13 ns, and sixteen repeaters
took the enable on to a copy of lane 3's first-stage gate on column 0 north
(``runs/release-1.1-paths.txt``). The same endpoints after the clock tree
and its repair, timed at ss with propagated clocks on placement parasitics:

.. code-block:: text

   r8  u_engine.lanes[3].lane_unit.stage1_gate.u_gate_copy_49/GATE  13.61  13.26   0.35 (MET)
   c2  u_engine.lanes[3].lane_unit.stage1_gate.u_gate_copy_3/GATE   13.68   8.34   5.34 (MET)

In c2 the path starts at ``u_sequencer.issue_valid`` (3.72 ns), passes one
``nor2`` and the unit's ``a21o`` (5.26 ns), and eight repeaters carry the
enable over the engine as before. The worst path into any ``GATE`` pin of
the engine is now +3.31 ns (a field gate of the state registers), against
+0.35 ns in r8. The worst hold at a lane 3 ``GATE`` pin at ff is +0.43 ns.
On c2's final database with its extracted SPEF (max rules at ss, min rules
at ff) the lane 3 copies read +5.24 ns, the worst ``GATE`` pin of the
engine +3.20 ns and the worst hold at a ``GATE`` pin +0.34 ns, where the
sign-off of release 1.1 read +0.129 ns on ``u_gate_copy_49``.

.. list-table:: Stage figures, r8 (release 1.1 rebuilt) and c2
   :header-rows: 1

   * - Stage
     - r8 setup at ss, hold at ff (ns)
     - c2 setup at ss, hold at ff (ns)
   * - Repair, ideal clocks
     - +0.125, +0.063
     - +0.217, +0.062
   * - Clock tree and repair
     - -0.077 (``ring_rst_n`` into the ring node), +0.071
     - +0.098, +0.058
   * - Global routing, final
     - +0.023, +0.062
     - +0.025, +0.063
   * - Detailed routing, extracted
     - +0.045, +0.062
     - +0.033, +0.073
   * - First ECO round, extracted after its routing
     - +0.126, +0.061
     - +0.079, +0.071
   * - Final database, extracted
     - +0.128, +0.061
     - +0.105, +0.071
   * - Placed cells, area
     - 107,122, 0.883 mm2 (51.96%)
     - 108,010, 0.884 mm2 (51.98%)

Both routed with 0 router markers. In c2 the first ECO round's incremental
routing stopped on a pin without access (``DRT-1231`` on
``u_engine.lanes[2].ports[1].copies[3].pick[0]``'s reset pin), and the
stage routed every net again, as it is written to, so the round took
4,585 s against r8's 2,167 s. A release run of this commit will do the
same.

After the tree c2's worst path runs from ``u_input.issue_branch[27]`` into
lane 2's first stage (+0.098 ns), and the next from the reciprocal into the
register file (+0.186 ns). On the final database the worst path runs from
``u_sequencer.issue_slot_copies[1]`` through the state read and the operand
select into lane 1's first stage (+0.105 ns), so the block's setup margin
now rests on the paths into the lanes' first stage and no longer on one
enable net. The tree itself is unchanged: its levels reach
the same arrivals within 0.1 ns (latest gated clock pin 2.963 ns against
2.916 ns in r8 on placement estimates).

The sign-off's power check on c2's final database, run as on r8, gives:

.. list-table:: Power at ss on the workload (mW), r8 and c2
   :header-rows: 1

   * - Group
     - r8 (release 1.1)
     - c2
   * - Clock network
     - 17.61
     - 17.75
   * - Registers
     - 12.33
     - 12.33
   * - Combinational logic
     - 37.88
     - 37.31
   * - SRAMs (estimate)
     - 66.10
     - 66.10
   * - Total
     - 133.91
     - 133.50

``make netlist-match`` (``scripts/netlist_match.sh``) with the IHP
reference of 4d3372a (``make ihp-synth`` on a clean clone, 78,705 cells
after its buffering) and c2's final netlist: ``all 11254 outputs match``
for both.

.. figure:: ../doc/images/placement-c2.png

   Placement of trial c2 after its repair, drawn by ``flow/images.py``
   (``make build/ccic/placement.png``) from c2's ``4_repair.def``: the
   four SRAMs of each group (dark), the channel between their rows, and
   the engine's cells (light) between the groups. Tap cells are left out.

``make insertion-delay`` on c2's final database and its SPEF:

.. code-block:: text

   insertion: clk slow func sinks 7980 (macros 8, 8 tied clock pins left out) min 2.417 mean 2.722 max 2.961 ns at u_engine.lanes[1].ports[1].copies[1].pick[9]$_DFF_PN0_/CLK
   insertion: ring_clk slow func sinks 278 (macros 0, 0 tied clock pins left out) min 3.591 mean 3.721 max 3.866 ns at u_config_cdc.payload[20]$_DFF_P_/CLK
   insertion: slew slow func pins 13820 max 0.563 ns at clk_column_9s/A, limit 0.750 ns, 0 over
   insertion: clk spread 0.544 ns within 0.600 ns at ss

Against r6 (2.441 to 2.943 ns, spread 0.501 ns, worst tree pin 0.550 ns at
``clk_column_0n/A``) the spread grew by 0.043 ns on the new placement,
within its budget. The tree's rows T29 (the macro groups balanced against
an offset measured on the route) and T30 (the engine roots' nets over the
0.5 ns aim) were decided on this tree: both stay open, since the tree and
its settings are release 1.1's and the figures moved by less than their
margins. T30's worst pin is now on column 9s, at 0.563 ns.
``make tree-antenna`` on the same database passes: the worst of 743 tree
nets is at 0.727 of an antenna limit (r6: 0.874), against the ECO's repair
margin of 0.9.

What was not run
----------------

No routing, ECO or sign-off ran on m1, m2 or m3, and no power was measured
on them, since none meets setup at placement. No sign-off ran on c2 beyond
its power check, and c2 is a trial, not a release: it ran beside other work
and with its commit's documents, not with the release commit. The
registered enables' effect on the sign-off's own ``slack`` is therefore
open. No congestion map was drawn: the OpenROAD heat-map dump stops
without its GUI on this machine (``GUI-0072``), so only the global
router's overflow (0 congested edges in every run above that reached it)
stands for congestion.
