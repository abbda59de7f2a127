Runs
====

Every run that decided something, in order. Slack is at ss (1.60 V, 100 C)
in ``func`` with uncertainty and 5% derates, as the last stage reached
reports it: with ideal clocks up to the repair stage, with propagated clocks
from the clock tree on, on routed estimates at global routing, and on
OpenRCX parasitics after detailed routing (nominal rules up to eco-1, the
kit's max rules at ss and min rules at ff from eco-2a on); hold is at ff.
Rows with sign-off in their stage give the sign-off's own figures.
Overflow is the global placer's final overflow up to the repair stage and
the global router's overflowing edges from then on. Area is the
standard-cell area as placed.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL (commit or time)
     - Stage reached
     - Cells (logic)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - synth-1
     - 21:31 working tree
     - synthesis
     - 88,870 (84,182)
     -
     -
     -
     -
     -
     - 0.546
     - :doc:`synthesis-first`
   * - place-1
     - 21:31 working tree
     - placement, repair
     - 88,870
     - -2.853
     -
     -
     -
     -
     -
     - :doc:`placement-first`
   * - place-2
     - 22:25 working tree
     - placement, repair
     - 80,420 (76,859)
     - -1.077
     - -1261.9
     - +0.011
     - log not kept
     -
     - 50% util.
     - :doc:`placement-first`
   * - place-3
     - 6fa447b
     - placement, repair
     - 81,953 (78,426)
     - -1.408
     - -1418.4
     - +0.010
     - 0.0998
     -
     - 1.008 (49.3% util.)
     - :doc:`placement-first`
   * - place-4
     - d1d29dd
     - placement, repair
     - 78,960 (75,259)
     - -0.131
     - -1.45
     - +0.010
     - 0.0999
     -
     - 49% util.
     - :doc:`placement-first`
   * - ihp-synth-1
     - 6fa447b
     - synthesis (IHP)
     - 139,050 (69,244)
     -
     -
     -
     -
     -
     - 2.534 incl. macros
     - :doc:`synthesis-first`
   * - synth-2
     - c819112
     - synthesis
     - 79,804 (76,021)
     -
     -
     -
     -
     -
     - 0.515
     - :doc:`clock-tree-first`
   * - place-5
     - c819112
     - placement, repair (density 0.60)
     - 79,804
     - -0.114
     - -1.57
     - +0.009
     -
     -
     - 49% util.
     - :doc:`clock-tree-first`
   * - cts-1
     - c819112
     - clock tree on place-5
     -
     - -0.056
     - -0.07
     - +0.046
     - 329 (grt trial)
     -
     -
     - :doc:`clock-tree-first`
   * - ihp-synth-2
     - c819112
     - synthesis (IHP)
     - 145,236 (71,937)
     -
     -
     -
     -
     -
     - 2.379 incl. macros
     - :doc:`clock-tree-first`
   * - place-6
     - ddbc8ef + tree
     - placement, repair (density 0.50, port buffers)
     - 79,804
     - -0.385
     - -146.51
     - +0.120
     -
     -
     - 49% util.
     - :doc:`routing-first`
   * - cts-3
     - ddbc8ef + tree
     - clock tree on place-6
     -
     - -0.655
     - -279.77
     - +0.041
     -
     -
     -
     - :doc:`routing-first`
   * - grt-1
     - ddbc8ef + tree
     - global routing on cts-3
     -
     - -1.344
     - -678.23
     - +0.013
     - 0
     -
     - 51% util.
     - :doc:`routing-first`
   * - droute-1
     - 1ef322a
     - detailed routing of grt-1
     -
     - -1.012
     - -296.44
     - -0.002
     -
     - 0 markers
     -
     - :doc:`routing-first`
   * - eco-1
     - ff2450b
     - ECO, second route, finishing, sign-off run
     - 113,526 placed
     - -3.472
     - -509.7
     - +0.028
     - 0
     - DRC and LVS clean; antenna 138 nets
     - 51.29% util.
     - :doc:`routing-first`
   * - eco-2a
     - ff2450b flow, trial
     - ECO on droute-1, every resizer move
     - 1,375 changed
     - -3.758
     -
     - +0.046
     -
     - 9 antenna nets
     -
     - :doc:`second-pass`
   * - eco-2c
     - trial
     - ECO on droute-1, sizing and pin swaps
     - 1,301 changed
     - -0.674
     - -228.90
     - +0.044
     -
     -
     -
     - :doc:`second-pass`
   * - route-2
     - c819112, trial
     - repair and tree, new margins and gate clusters; stopped in global routing
     -
     - -0.663
     - -194
     -
     -
     -
     -
     - :doc:`second-pass`
   * - synth-3
     - f911408
     - synthesis (RTL freeze)
     - 79,465 (75,780)
     -
     -
     -
     -
     -
     - 0.513 (cells)
     - :doc:`second-pass`
   * - place-8
     - f911408
     - placement, repair
     -
     - +0.330
     - 0.00
     - +0.062
     -
     -
     -
     - :doc:`second-pass`
   * - cts-5
     - f911408
     - clock tree, repair
     -
     - -0.412
     - -6.07
     - +0.042
     -
     -
     -
     - :doc:`second-pass`
   * - grt-2
     - f911408
     - global routing, repair, antennas
     -
     - -0.211
     - -1.95
     - +0.034
     - 0
     -
     -
     - :doc:`second-pass`
   * - droute-2
     - f911408
     - detailed routing (extracted, max rules)
     -
     - -0.293
     - -10.00
     - +0.039
     -
     - 0 markers
     -
     - :doc:`second-pass`
   * - eco-3
     - f911408
     - ECO, sizing in one pass, finishing
     -
     - -0.212
     - -1.64
     - +0.050
     -
     - 9 antenna nets
     -
     - :doc:`second-pass`
   * - eco-4
     - f911408, flow 363587c
     - ECO in three sizing passes, finishing, views, sign-off run (make signoff)
     - 105,781 placed
     - -0.226
     - -1.744
     - +0.055
     - 0
     - DRC and LVS clean; antenna 5 nets
     - 50.94% util.
     - :doc:`second-pass`
   * - t1
     - 3160c2a working tree (14:36)
     - trial: placement, repair, tree, global routing (stopped by DPL-0036, then EST-0104)
     - 80,087 synthesized
     - +0.477 after the tree; -0.092 after global routing's repair
     - 0.00; -0.34
     - +0.038
     -
     -
     - 48.8% util. placed
     - :doc:`closure`
   * - close-1
     - bbec171, sign-off at 2627387
     - clean clone to GDS, views, sign-off run (make signoff)
     - 104,515 placed
     - -0.233
     - -6.77
     - -0.082
     - 0
     - 5 open spine nets, 11 min-area errors; antenna 4 nets
     - 51.55% util.
     - :doc:`closure`
   * - r1 (first global routing)
     - ee73d5a, flow b066084 without its second setup repair
     - global routing with one setup repair, detailed routing (stopped and redone)
     - 79,965 synthesized
     - -0.567 after repair; -0.692 after the diodes
     - -195.6
     - +0.051
     - 0
     - 0 markers
     -
     - :doc:`closure`
   * - r1 (release 1.0)
     - ee73d5a, sign-off at 5fe10fd
     - clean clone to GDS with a second setup repair at global routing and one ECO round, views, sign-off run (make signoff)
     - 104,147 placed
     - -0.335
     - -6.64
     - +0.048
     - 0
     - DRC and LVS clean; antenna 2 nets; slew 24 pins at ss
     - 51.46% util.
     - :doc:`closure`
   * - fit-1
     - ee73d5a (r1's databases)
     - placement wire RC fitted to r1's max-rule extraction
     -
     - -0.444 on estimates with the fit (-0.477 extracted)
     - -23.34
     -
     -
     -
     -
     - :doc:`parasitics`
   * - t1 to t16, tA to tE
     - ee73d5a (r1's repaired placement)
     - clock tree only (``CTS_TREE_ONLY=1``), one design of the tree each
     -
     -
     -
     -
     -
     -
     -
     - :doc:`after-release-1`
   * - rtl-s3
     - dba910d (working tree before it)
     - synthesis of both kits, placement through the clock tree on r1's tree and RC
     - 80,280 (76,556)
     - +0.474 after the tree
     -
     -
     -
     -
     - 51% util.
     - :doc:`after-release-1`
   * - tr1
     - ee73d5a, flow at 6e69a23
     - synthesis to detailed routing, extracted at max, nominal and min rules
     - 79,965 synthesized
     - -0.794 extracted, before any ECO
     - -104.94
     - +0.062
     - 0
     - 0 markers
     - 52% util. after the tree
     - :doc:`after-release-1`
   * - rt2
     - ee73d5a, r1's tree, working tree of the stage order change
     - trial: global routing with the diodes before the last repair (4 threads)
     - 104,312 placed
     - -0.159
     - -4.19
     - +0.051
     - 0
     - antenna 38 nets on the global routes
     - 52% util.
     - :doc:`closure`
   * - rt3
     - ee73d5a, r1's route
     - trial: ECO with the slew repair after the sizing, finishing (4 threads)
     - 104,190 placed
     - -0.345
     - -7.18
     - +0.048
     -
     - 0 markers; antenna 2 nets; slew 0 pins
     -
     - :doc:`closure`
   * - rt4
     - ee73d5a, rt2's result
     - trial: detailed routing (4 threads)
     - 104,312 placed
     - -0.433
     - -22.11
     - +0.047
     - 0
     - 0 markers; antenna 135 nets
     -
     - :doc:`closure`
   * - rt5
     - ee73d5a, rt4's route
     - trial: ECO (every net routed again after DRT-1231), finishing (4 threads)
     - 104,584 placed
     - -0.073
     - -0.15
     - +0.051
     -
     - 0 markers; antenna 0 nets; slew 0 pins
     -
     - :doc:`closure`
   * - t1 to t3, c1 to c12
     - ee73d5a (tr1's repaired placement), tree stage of 4449b40 and its trials
     - clock tree only, balancing and clustering of the tree (c9 with the stage's repair)
     -
     - -0.396 after c9's repair
     - -33.11
     - +0.062
     -
     -
     -
     - :doc:`after-release-1`
   * - eco1
     - ee73d5a (tr1's route)
     - trial: the tree balanced again in the ECO on the max-rule SPEF (not landed)
     -
     - -0.889 after the balancing, extracted
     - -126.17
     - -0.082
     -
     -
     -
     - :doc:`after-release-1`
   * - r2
     - f352f3c
     - ``make signoff`` from a clean clone (sky130 sign-off run again alone after an out-of-memory stop)
     - 80,272 synthesized
     - -0.104
     - -0.26
     - +0.053
     - 0
     - DRC and LVS clean; antenna 0 nets; slew 10 pins at ss; capacitance 1 pin
     - 52.08% util.
     - :doc:`after-release-1`
   * - tr2
     - ee73d5a (tr1's placement), flow of 222aa97
     - trial: c9's tree through resistance-aware global routing and detailed routing, extracted (4 threads)
     -
     - -0.574 at the end of global routing
     - -39.11
     - +0.063
     - 0
     - 0 markers
     -
     - :doc:`after-release-1`
   * - r2eco
     - f352f3c (r2's final database)
     - trial: a second ECO round, extracted (3 threads)
     -
     - +0.053
     - 0.00
     - +0.055
     -
     - 0 markers; antenna 0 nets
     -
     - :doc:`after-release-1`
   * - r2cap
     - f352f3c (r2's final database)
     - trial: the second ECO round with the capacitance repair, extracted (4 threads)
     -
     - +0.053
     - 0.00
     - +0.055
     -
     - 0 markers; antenna 0 nets; slew 10 pins (column 5's taps); capacitance 0
     -
     - :doc:`after-release-1`
   * - tr3
     - ee73d5a (tr1's placement), flow of 44c379d
     - trial: tree, global and detailed routing with the clock RC fitted on tr2, extracted (8 threads)
     -
     - -0.428 at the end of global routing
     - -41.29
     - +0.057
     - 0
     - 0 markers
     -
     - :doc:`after-release-1`
   * - c13
     - ee73d5a (tr1's placement), flow of 060038b
     - trial: tree stage only with the clock RC by area (4 threads); spread 0.363 ns on the area estimates
     -
     -
     -
     -
     -
     -
     -
     - :doc:`after-release-1`
   * - tr4
     - ee73d5a (tr1's placement), flow of 060038b
     - trial: tree with the clock RC by area, global and detailed routing, extracted (4 threads); clk spread 0.513 ns
     -
     - -0.561 at the end of global routing
     - -55.59
     - +0.052
     - 0
     - 0 markers
     -
     - :doc:`after-release-1`
   * - r3
     - 060038b
     - ``make signoff`` from a clean clone, untouched; SIGNOFF OPEN ccic (27 passed; open: slack, electrical); insertion_delay fails (clk spread 0.758 ns)
     - 80,272 synthesized
     - -0.051
     - -0.05
     - +0.050
     - 0
     - DRC and LVS clean; antenna 0 nets; slew 6 pins at ss (taps of column 5)
     - 51.97% util.
     - :doc:`after-release-1`
   * - c15
     - 060038b (r3's placement)
     - trial: tree stage only with the inner slew limit at 0.6 ns (3 threads); groups' means 2.79 ns against the engine's 2.83 to 2.90 ns on the area estimates
     -
     -
     -
     -
     -
     -
     -
     - :doc:`after-release-1`
   * - tr5
     - 060038b (r3's placement), tree stage of 1558db2
     - trial: tree with input diodes and the groups' 0.6 ns slew limit, global and detailed routing, extracted (6 threads); clk spread 0.665 ns, 17 tap inputs at 0.760 ns
     -
     - -0.094 at the end of global routing
     - -0.12
     - +0.066
     - 0
     - 0 markers
     -
     - :doc:`after-release-1`
   * - eco3
     - 060038b (r3's first ECO round)
     - trial: r3's second ECO round with a 0.15 ns setup margin, extracted (4 threads)
     -
     - +0.086
     - 0.00
     - +0.047
     -
     - 0 markers; antenna 0 nets
     -
     - :doc:`after-release-1`
   * - tr6
     - 060038b (r3's placement), tree stage of 5ef8b90
     - trial: two drivers a column, global and detailed routing, extracted (8 threads); clk spread 0.567 ns, latest 2.966 ns, largest tree slew 0.603 ns
     -
     - -0.053 at the end of global routing
     - -0.11
     - +0.069
     - 0
     - 0 markers
     -
     - :doc:`after-release-1`
   * - r4
     - 7482be6
     - ``make signoff`` from a clean clone, untouched; SIGNOFF FAIL ccic (27 passed; failed: slack, electrical, each on a pending row under which nothing failed); all 7 own scripts pass (clk spread 0.564 ns)
     - 80,272 synthesized
     - +0.146
     - 0.00
     - +0.070
     - 0
     - DRC and LVS clean; antenna 0 nets; 0 slew pins
     - 51.97% util.
     - :doc:`after-release-1`
   * - tr7
     - a7e2b51 (r3's placement)
     - trial: engine registers in a group's strip on the nearest column, global and detailed routing, extracted (6 threads); clk spread 0.502 ns, latest 2.939 ns, largest tree slew 0.550 ns
     -
     - +0.045 extracted, before any ECO
     - 0.00
     - +0.062
     - 0
     - 0 markers
     -
     - :doc:`after-release-1`
   * - r6
     - c22a916
     - release 1.1: ``make signoff`` from a clean clone, untouched; SIGNOFF PASS ccic (29 passed); all 7 own scripts pass (clk spread 0.501 ns, latest 2.943 ns); IHP reference 7 of 7
     - 80,272 synthesized
     - +0.129
     - 0.00
     - +0.061
     - 0
     - DRC and LVS clean; antenna 0 nets; 0 slew pins
     - 51.96% util.
     - :doc:`after-release-1`
   * - r6-release
     - c22a916 (r6's build)
     - ``signoff run signoff/ccic.toml --release`` on r6's build, alone (8 threads); SIGNOFF PASS ccic (30 passed, ``record`` 16 of 16); an earlier attempt beside other jobs lost its rtl check to the kernel's memory limit
     - 80,272 synthesized
     - +0.129
     - 0.00
     - +0.061
     - 0
     - DRC and LVS clean (density not checked)
     - 51.96% util.
     - :doc:`after-release-1`
   * - place-t
     - c22a916 and b1de8e4 (r6's floorplan)
     - placement stage alone at 8 threads: 1,331 s (1,317 s timing-driven global placement), MD5 equal to r6's; without the timing-driven mode 90 s; b1de8e4's stage at its default 1,292 s, MD5 equal to r6's
     -
     -
     -
     -
     -
     -
     -
     - :doc:`after-release-1`
   * - ci-s10
     - b1de8e4
     - ``.ci/run`` with an empty HOME on a clean clone: passed in 682 s (CI placement without the timing-driven mode, 84 s)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`after-release-1`
   * - tr8
     - 8fe974c flow, ``ENGINE_ROOTS=4`` (r6's repaired placement)
     - trial: tree stage, global and detailed routing, extracted (6 threads); columns' input slew 0.474 ns (r6 0.550), group repeaters' 0.595 ns (r6 0.528), clk spread 0.476 ns, latest 2.880 ns
     -
     - +0.026 extracted, before any ECO
     - 0.00
     - +0.077
     - 0
     - 0 markers
     -
     - :doc:`after-release-1`
   * - r7
     - 449e1c3
     - ``make signoff`` from a clean clone, stopped in the sky130 sign-off by the session's end: every database, netlist, Liberty model and the LEF equal to r6's byte for byte, SPEF, GDS, SDC and pin table apart from dates and the run's name
     - 80,272 synthesized
     -
     -
     -
     - 0
     -
     - 51.96% util. (as r6)
     - :doc:`after-release-1`
   * - r8
     - c22a916
     - ``make build/ccic/final.odb THREADS=8`` from a clean clone (release 1.1 rebuilt), then sign-off ``power``; placement equal to r6's (MD5)
     - 80,272 (76,556)
     - +0.128
     - 0
     - +0.061
     - 0
     - 0 markers
     - 0.883 (51.96% util.)
     - :doc:`area-recovery`
   * - m1
     - 9973881, area script with the kit's adder cells
     - repair, stopped
     - 64,469 (60,757)
     - -3.066
     - -3,612.41
     - +0.062
     - 0.193
     -
     - 0.834
     - :doc:`area-recovery`
   * - m2
     - 9973881, speed script with the kit's adder cells
     - clock tree
     - 53,004 (49,144)
     - -2.813
     - -3,218.50
     - +0.084
     - 0.193
     -
     - 0.893
     - :doc:`area-recovery`
   * - m3
     - 9973881, speed script, no adder cells
     - clock tree
     - 58,710 (54,615)
     - -2.012
     - -2,087.99
     - +0.065
     - 0.194
     -
     - 0.947
     - :doc:`area-recovery`
   * - c2
     - 4d3372a (registered enables)
     - ``make build/ccic/final.odb`` at 8 threads from a clean clone, then sign-off ``power``
     - 80,336 (76,634)
     - +0.105
     - 0
     - +0.071
     - 0
     - 0 markers
     - 0.884 (51.98% util.)
     - :doc:`area-recovery`
   * - r9
     - e73939c (repaired crossings, apply rule and CLAMPS)
     - ``make signoff THREADS=8`` on a clean clone, continued from the first ECO round on e2e6d16's ECO script; sign-off: SIGNOFF PASS (28 passed)
     - 80,198 (76,518)
     - +0.105
     - 0.00
     - +0.071
     - 0
     - 0 (DRC and LVS clean)
     - 0.889
     - :doc:`repair-1`
   * - r10
     - 0e86771 (RTL, constraints and flow of e73939c)
     - ``make signoff THREADS=8`` from an empty build folder, one make; sign-off: SIGNOFF PASS (29 passed), all seven own scripts pass; release run: SIGNOFF PASS (30 passed), release 1.2
     - 80,198 (76,518)
     - +0.105
     - 0.00
     - +0.071
     - 0
     - 0 (DRC and LVS clean)
     - 0.889
     - :doc:`repair-1`
