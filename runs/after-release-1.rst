After release 1.0
=================

Release 1.0 (run r1, sign-off at 5fe10fd) missed setup at ss by 0.335 ns,
the insertion delay of ``clk`` by 0.437 ns, the slew limit on 24 pins and
the antenna rule on 2 nets. This record covers the work on their causes that
followed: the clock tree of ``clk``, the placement wire RC, the lane's third
stage and a routed trial of the new tree. No sign-off run has been made
since r1, so every figure below is a stage's own or a trial's, and names it.

Clock tree of clk
-----------------

Cause
~~~~~

``scripts/tree_levels.sh`` walks every clock pin of ``clk`` back to the port
and groups the cells by their depth. On r1's final layout with the max-rule
SPEF at ss:

.. code-block:: text

   levels: 7789 sinks at depths 5, 6, 7, 8 below the port
   levels: depth 1,     1 cells, arrival 0.493 to 0.493 ns, own delay 0.448 ns
   levels: depth 2,     4 cells, arrival 1.103 to 1.162 ns, own delay 0.575 to 0.634 ns
   levels: depth 3,     6 cells, arrival 1.694 to 1.910 ns, own delay 0.460 to 0.709 ns
   levels: depth 4,    19 cells, arrival 2.016 to 2.499 ns, own delay 0.301 to 0.549 ns
   levels: depth 5,    66 cells, arrival 2.269 to 3.064 ns, own delay 0.251 to 0.704 ns
   levels: depth 6,   580 cells, arrival 2.862 to 3.524 ns, own delay 0.286 to 0.515 ns
   levels: depth 7,  1621 cells, arrival 3.191 to 3.934 ns, own delay 0.289 to 0.478 ns
   levels: depth 8,   250 cells, arrival 3.534 to 3.801 ns, own delay 0.292 to 0.434 ns
   levels: sinks 6 deep,  1605 pins, arrival 2.899 to 3.453 ns (mean 3.236)
   levels: sinks 7 deep,  5351 pins, arrival 3.302 to 3.937 ns (mean 3.605)
   levels: sinks 8 deep,   812 pins, arrival 3.535 to 3.803 ns (mean 3.648)

Sinks sat five to eight cells below the port, because the tree builder made
three or four levels below each tap and a gated register hung one gate below
them. Each level took 0.25 to 0.71 ns. The same database timed on placement
estimates with the fitted wire RC (next section) read 3.639 ns for the
latest sink against 3.937 ns extracted: the estimate is short by 0.06 ns at
the entry, 0.23 ns by the third level and about 0.27 ns below it, so the
spine's long nets take most of the difference.

Design
~~~~~~

The clock tree stage now builds the whole tree of ``clk`` itself (Clock tree
in the floorplan page): six cells to every sink, with a clock-gate copy in
the place of a leaf buffer, taps and regions clustered from the sinks up with
fixed sizes, inverters on the nets whose loads are few or small, and a
balancing pass that compares the mean arrival of the clock pins below each
driver. The tree builder now makes only ``ring_clk``'s tree.

Trials
~~~~~~

Each trial ran ``flow/cts.tcl`` with ``CTS_TREE_ONLY=1`` on r1's repaired
placement (``4_repair.odb``), except tr1, and read the sinks at ss on
placement estimates. t1 to t11 used the platform's wire RC, the later ones
the fitted RC, which reads about 0.1 ns later on the same tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Sinks at ss (ns)
     - Spread (ns)
   * - r1's tree
     - (r1's clock tree stage)
     - 2.065 to 3.643
     - 1.578
   * - t1
     - own tree, buffers at every level, taps on a fixed grid
     - 2.614 to 3.792
     - 1.178
   * - t5
     - balancing by each driver's delay, then arrival, all at once
     - 2.783 to 4.001
     - 1.218
   * - t9
     - balancing one driver at a time, its nets estimated again
     - 2.808 to 3.362
     - 0.554
   * - t12
     - taps clustered from the regions up (fitted RC from here on)
     - 2.816 to 3.297
     - 0.481
   * - tC
     - inverting region drivers and group repeaters, buffered columns
     - 2.538 to 3.131
     - 0.593
   * - tE
     - balancing by the mean arrival of the clock pins below each driver
     - 2.551 to 3.003
     - 0.452
   * - tr1, 90146cc
     - the same on tr1's placement (fitted RC), inverters down to clkinv_1
     - 2.518 to 2.962
     - 0.444

Balancing all drivers of a level at once (t5) made the tree worse: a resized
cell drops the estimates of its nets, and each driver's arrival moved with
its neighbours' sizes. Resizing one driver at a time and estimating only its
own nets again (``est::estimate_parasitic_net``) fixed that. A smaller clock
gate turned out no slower at these loads (sdlclkp_4 2.543 ns, sdlclkp_1
2.501 ns on one copy of tC), so gates keep their size, and a gated register's
arrival is set by its region.

Levels of the tree of 90146cc on tr1's placement, estimates at ss, after
balancing:

.. code-block:: text

   cts: level entry  after the tree,     1 pins, arrival at ss min 0.370 mean 0.370 max 0.370 ns
   cts: level root   after the tree,     4 pins, arrival at ss min 0.786 mean 0.864 max 0.940 ns
   cts: level branch after the tree,    12 pins, arrival at ss min 1.497 mean 1.587 max 1.652 ns
   cts: level tap    after the tree,    93 pins, arrival at ss min 1.999 mean 2.125 max 2.231 ns
   cts: level region after the tree,   400 pins, arrival at ss min 2.140 mean 2.388 max 2.515 ns
   cts: level gate   after the tree,  1933 pins, arrival at ss min 2.518 mean 2.812 max 2.961 ns
   cts: level free   after the tree,  1370 pins, arrival at ss min 2.664 mean 2.845 max 2.948 ns
   cts: level gated  after the tree,  6419 pins, arrival at ss min 2.518 mean 2.829 max 2.962 ns

Each level takes 0.4 to 0.7 ns at ss, against 0.25 to 0.71 ns in r1, but
there are six levels to every sink instead of five to eight. The spread left
after balancing, 0.444 ns, sits mostly at the region level: a region driver
with many gates cannot be made smaller within the slew limit, and a smaller
gate is not slower.

Routed trial tr1
~~~~~~~~~~~~~~~~

tr1 ran the flow from synthesis (RTL ee73d5a, the RTL of r1) to detailed
routing at 6e69a23 in a checkout of its own, with ``FLOW_THREADS=4`` and
``ROUTE_THREADS=6``: the fitted wire RC and the new stage margins from
placement on, and the tree of 6e69a23, which balanced each driver by its own
output arrival (the balancing by the sinks' mean came after it). Detailed
routing ended with 0 markers after 45 minutes. The routed database was
extracted with the kit's max, nominal and min rules and timed one corner a
session; ``make insertion-delay``'s script and ``scripts/tree_levels.sh``
ran on it.

.. code-block:: text

   insertion: clk slow func sinks 7789 (macros 8, 8 tied clock pins left out) min 2.473 mean 2.996 max 3.281 ns
   insertion: FAIL clk spread 0.808 ns over 0.600 ns at ss
   insertion: ring_clk slow func sinks 278 ... min 3.607 mean 3.693 max 3.801 ns
   insertion: slew slow func pins 13745 max 0.823 ns at clk_spine_east_1/A, limit 0.750 ns, 5 over
   insertion: clk typical func ... min 1.390 mean 1.679 max 1.819 ns
   insertion: clk fast func ... min 0.927 mean 1.117 max 1.203 ns
   levels: 7789 sinks at depths 6 below the port
   levels: depth 1,     1 cells, arrival 0.359 to 0.359 ns, own delay 0.243 ns
   levels: depth 2,     4 cells, arrival 0.799 to 1.043 ns, own delay 0.344 to 0.587 ns
   levels: depth 3,    12 cells, arrival 1.493 to 1.829 ns, own delay 0.471 to 0.730 ns
   levels: depth 4,    93 cells, arrival 1.989 to 2.442 ns, own delay 0.409 to 0.592 ns
   levels: depth 5,   400 cells, arrival 2.080 to 2.788 ns, own delay 0.085 to 0.423 ns
   levels: depth 6,  2273 cells, arrival 2.473 to 3.279 ns, own delay 0.287 to 0.663 ns

.. list-table:: Tree of clk at ss, release run r1 against trial tr1
   :header-rows: 1

   * - Figure
     - r1, extracted
     - tr1, after the tree, estimates
     - tr1, extracted
   * - Depth of the sinks
     - 5 to 8
     - 6
     - 6
   * - Latest sink
     - 3.937 ns
     - 3.079 ns
     - 3.281 ns
   * - Spread
     - 1.668 ns
     - 0.570 ns
     - 0.808 ns
   * - Clock-tree slew over 0.75 ns
     - 0 pins
     - 0 pins
     - 5 pins (group spine)
   * - ``ring_clk``, latest sink
     - 3.535 ns
     -
     - 3.801 ns

The limit of 3.5 ns is met on the routed trial with 0.219 ns to spare, and
the latest sink is 0.202 ns later than the estimate. The spread is not: it
grew from 0.570 to 0.808 ns on extraction. The group sides grew most. Each
group root drives 1,954 um of wire to its channel repeater, which arrives at
1.829 ns extracted against 1.652 ns estimated, and the repeater's input sees
0.823 ns of slew, over the limit, as the review's row T9 expected. A
repeater about halfway, with one level fewer below the channel repeater so
that every sink stays six cells deep, is the next change; it was not made.

Setup and hold of tr1's routed database, before any ECO, at ss with the
max-rule SPEF and at ff with the min-rule SPEF (one corner a session,
``func``):

.. code-block:: text

   sta: slow setup WNS -0.794 ns TNS -104.94 ns, hold WNS 0.405 ns TNS 0.00 ns
   sta: fast setup WNS 4.409 ns TNS 0.00 ns, hold WNS 0.062 ns TNS 0.00 ns

The stages on the way read +0.014 ns at the repair stage (ideal clocks),
-0.369 ns after the tree's repair and -0.589 ns at the end of global routing
(after its diodes; -0.499 ns before them). tr1 has r1's RTL; the lane change
below was not in it. Hold at ff holds with the 0.05 ns uncertainty
(+0.062 ns). The worst setup paths after the tree ran from a lane's second
stage into the state registers, launched 0.43 ns after their capture, so
the spread still falls on the critical paths.

Balancing after tr1
~~~~~~~~~~~~~~~~~~~

Where the spread sat. The clock pins of 90146cc's tree on tr1's placement
(placement estimates at ss, 5_cts.odb of that tree), grouped by the region
driver above them: the regions' mean arrivals ranged from 2.506 to
2.958 ns, while inside a region the pins spread by 0.084 ns at the median
and 0.170 ns at the 90th percentile. The earliest regions each drove one
clock-gate copy in the sparse east macro group (capture-gate copies of four
registers), already at clkinv_1, the end of the inverter chain; the stage's
own balance line read 2.401 to 2.921 ns for the regions after both passes.
Balancing by the mean also let the latest pins of a wide subtree pass the
level's latest pin.

Trials on tr1's repaired placement (``CTS_TREE_ONLY=1``, fitted RC), with
the sinks from the stage's level report at ss on placement estimates and
the latest clock-pin slew at tt from the insertion script's session on
placement estimates (platform RC):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from 90146cc
     - Sinks at ss (ns)
     - Spread (ns)
     - Clock-pin slew at tt
   * - 90146cc
     - (the tree of tr1's record above)
     - 2.509 to 2.969
     - 0.460
     - 0.132 ns
   * - t1
     - inverting taps, buffered regions
     - 2.695 to 3.298
     - 0.603
     -
   * - t2
     - buffered entry and regions
     - 3.242 to 3.611
     - 0.369
     -
   * - t3
     - regions up to 300 um
     - 2.562 to 2.979
     - 0.417
     -
   * - c1
     - no pin past the level's latest
     - 2.518 to 2.944
     - 0.426
     -
   * - c3
     - c1 and regions up to 300 um
     - 2.562 to 2.958
     - 0.396
     - 0.132 ns
   * - c5
     - c3 and gate copies up to 100 um
     - 2.555 to 2.910
     - 0.355
     - 0.192 ns
   * - c7
     - c3 and gate copies up to 70 um
     - 2.577 to 2.952
     - 0.375
     - 0.159 ns
   * - c8
     - c3 and clkinvlp_4, clkinvlp_2 after clkinv_1
     - 2.573 to 2.958
     - 0.385
     - 0.132 ns

Balancing each level by its latest pin instead of its mean, as review row
T15 proposes (c11), gave 2.573 to 2.953 ns, no gain over c8: the earliest
pin sits below a region that cannot be slowed further, whichever target the
level has.

t1 loaded the engine columns with the taps' inverter inputs, and t2's
buffered regions added 0.65 ns to every sink. c5 and c7 break the 150 ps
clock-pin slew at tt. c8 landed in 4449b40 (``flow/clock_balance.tcl``,
``REGION_DIAMETER`` 300). Before its repair the tree stage still reads about
-19.7 ns at ss (also in 90146cc's run and in r2): the clock-gate copies share
the enable and test-enable nets of their gates, loaded by 1,824 copies until
``repair_design`` buffers them; after the repair the stage reads -0.396 ns
on tr1's placement.

Balancing again on the extraction (trial eco1). The ECO stage was given the
same balancing on tr1's routed database before its sizing, with the max-rule
SPEF: a master swapped in the database keeps the nets' annotation (1,380
unannotated drivers before and after a swap). By the mean alone the spread
went from 0.808 to 0.961 ns (latest pin 3.432 ns); with the cap from 0.808
to 0.851 ns (2.471 to 3.322 ns). The roots and branches, whose nets run up
to 2 mm, could not be made smaller within the 0.5 ns slew limit (0 and 1
changed), so the west macro group, 0.35 ns early on the extraction, could
not be moved. The change did not land.

Why the group sides move on extraction. Per branch (the cell three below
the port), the mean arrival of tr1's pins moved from the estimates to the
extraction by -0.19 ns on the west group, +0.11 ns on the east group and
+0.02 to +0.19 ns on the engine columns. The two group roots' nets have the
same length, but the west one was routed on met3 and met4 (646 ohm at the
max rules) and the east one ran 969 um on met1 and 224 um on met2
(2,340 ohm). The global router's guides already had it so (1,042 um of
met1 in tr1's global route; 193 um of met1 and 317 um of met2 in r2's),
though the flow sets met3 to met4 for clock nets; the east channel
repeater's net in r2's global route has 1,235 um of met1 and 62 um of met3.
The router's clock layer range did not hold on these nets. Global routes
of r2's tree (5_cts.odb, 2 threads, the stage's layer adjustments) with and
without ``-resistance_aware``:

.. list-table::
   :header-rows: 1

   * - Net (met1 / met2 / met3 / met4 in the guides, um)
     - Without the option
     - With it
   * - ``clk_spine_west_1_out``
     - 597 / 733 / 560 / 219
     - 54 / 54 / 1,076 / 886
   * - ``clk_spine_engine_1_out``
     - 1,031 / 585 / 683 / 129
     - 36 / 36 / 1,272 / 160
   * - ``clk_spine_east_1_out``
     - 382 / 72 / 922 / 667
     - 54 / 54 / 1,195 / 660
   * - ``clk_spine_engine_0_out``
     - 543 / 168 / 817 / 0
     - 36 / 36 / 1,219 / 52
   * - Wire length, all nets
     - 6,547,037 um
     - 6,542,166 um
   * - Overflow
     - 0
     - 0
   * - Run time
     - 2 min 05 s
     - 3 min 19 s

With the option, the tree's nets keep only their pin stacks below met3.
222aa97 gives the stage's global route and its legalising routes the
option; the ECO's route runs without it (review row T17). The range stays a
soft limit where no track is free on its layers, so the option makes the
met1 runs less likely rather than impossible (review row T16). The clock
wire RC at ss was fitted to r1, whose tree partly ran on met1, so it is to
be fitted again on the first routed trial with the option (review row T18).

Routed trial tr2
~~~~~~~~~~~~~~~~

tr2 took trial c9 (the tree of 4449b40 on tr1's placement, with the stage's
repair) through global routing with ``-resistance_aware`` (222aa97) and
detailed routing at 4 threads, and extracted it at max, nominal and min
rules. Detailed routing ended with 0 markers. The ECO was not run.

.. code-block:: text

   insertion: clk slow func sinks 7789 (macros 8, 8 tied clock pins left out) min 2.366 mean 2.831 max 3.105 ns
   insertion: FAIL clk spread 0.739 ns over 0.600 ns at ss
   insertion: ring_clk slow func sinks 278 ... min 3.626 mean 3.708 max 3.832 ns
   insertion: slew slow func pins 13647 max 0.715 ns at clk_tap_engine_4_13/A, limit 0.750 ns, 0 over
   levels: depth 3,    12 cells, arrival 1.230 to 1.705 ns (mean 1.565), own delay 0.325 to 0.732 ns
   levels: depth 6,  2273 cells, arrival 2.366 to 3.103 ns (mean 2.831), own delay 0.311 to 0.694 ns

.. list-table:: Mean arrival of clk's pins at ss by branch, tr2
   :header-rows: 1

   * - Branch
     - Placement estimates (ns)
     - Extracted (ns)
   * - West macro group
     - 2.78
     - 2.46
   * - East macro group
     - 2.86
     - 2.60
   * - Engine columns 0 to 3
     - 2.79 to 2.83
     - 2.75 to 2.88
   * - Engine columns 4 to 6
     - 2.84 to 2.86
     - 2.87 to 2.97
   * - Engine columns 7 to 9
     - 2.79 to 2.83
     - 2.73 to 2.83

With the tree's nets on met3 and met4, both macro groups now come out
early by about 0.3 ns, alike, where tr1 had the west group early and the
east one late. Their paths hold the tree's longest nets (1,954 um from each
group root to its repeater), and the clock wire RC that the balancing used
(0.48 ohm/um, fitted to r1, whose tree nets partly ran on met1) is too high
for them. The spread, 0.739 ns, is the groups' offset plus the 0.39 ns that
the tree has on estimates; the latest pin is 3.105 ns and no tree pin is
over the slew limit. The next step is to fit the clock wire RC again on
tr2's extraction (review row T18), so that the balancing sees the groups'
offset.

Routed trial tr3
~~~~~~~~~~~~~~~~

tr3 ran the tree stage, global and detailed routing of 44c379d (the clock
wire RC fitted on tr2) on tr1's placement at 8 threads, and extracted the
result. Detailed routing ended with 0 markers; the ECO was not run.

.. code-block:: text

   insertion: clk slow func sinks 7789 (macros 8, 8 tied clock pins left out) min 2.495 mean 2.863 max 3.118 ns
   insertion: FAIL clk spread 0.623 ns over 0.600 ns at ss
   insertion: ring_clk slow func sinks 278 ... min 3.645 mean 3.730 max 3.846 ns
   insertion: slew slow func pins 13647 max 0.726 ns at clk_tap_engine_4_6/A, limit 0.750 ns, 0 over
   levels: depth 3,    12 cells, arrival 1.309 to 1.703 ns (mean 1.585), own delay 0.410 to 0.734 ns
   levels: depth 6,  2273 cells, arrival 2.495 to 3.112 ns (mean 2.863), own delay 0.312 to 0.688 ns

.. list-table:: clk on extraction at ss, tr1 to tr3 (tr1's placement)
   :header-rows: 1

   * - Figure
     - tr1
     - tr2
     - tr3
   * - Latest sink
     - 3.281 ns
     - 3.105 ns
     - 3.118 ns
   * - Spread
     - 0.808 ns
     - 0.739 ns
     - 0.623 ns
   * - West group, mean against estimate
     - -0.19 ns
     - -0.32 ns
     - -0.19 ns
   * - East group, mean against estimate
     - +0.11 ns
     - -0.26 ns
     - -0.15 ns
   * - Engine columns 4 to 6, against estimate
     - +0.14 to +0.22 ns
     - +0.03 to +0.12 ns
     - +0.09 to +0.18 ns
   * - Tree pins over 0.75 ns of slew
     - 5
     - 0
     - 0

The spread is 0.023 ns over the budget. The refit halved the groups'
offset, but they still arrive 0.15 to 0.19 ns early while the middle
engine columns, which carry the most sinks, arrive 0.09 to 0.18 ns late. A second
fit on tr3's route, or a fit of the tree's upper nets apart from its leaf
nets, is the next step; neither was made. Global routing ended at -0.428 ns
at ss (tr2: -0.574 ns), and the tree stage's repair at -0.370 ns, on r1's
RTL.

Clock RC by area
~~~~~~~~~~~~~~~~

``scripts/wire_rc.sh`` with ``fit`` on tr3's route (3 threads) fitted one
clock wire RC again: 0.360 ohm/um and 0.2010 fF/um, against the flow's 0.33
and 0.200. A second fit of one value would change little, so the tree's nets
were split by area instead. The nets between tree cells of tr3, compared in the
tables of that fit by the branch of their driver:

.. list-table:: Tree nets between tree cells on tr3, extracted against estimated (flow clock RC)
   :header-rows: 1

   * - Area
     - Nets
     - Wire capacitance, extracted / estimated
     - Stage delay, extracted minus estimated, mean
   * - Macro groups (channel repeaters, their taps and regions)
     - 26
     - 0.840
     - -44 ps
   * - Engine (engine roots, columns, taps, regions)
     - 432
     - 1.037
     - +9 ps
   * - Spine (entry and group roots)
     - 3
     - 1.075
     - +0.4 ps

A group path crosses three or four such nets, which gives the groups'
0.15 to 0.19 ns. The engine's signal wiring on met3 and met4 runs beside the
clock wires, while the channels between the SRAMs carry little of it. Two
more estimates of tr3 with clock wire resistances of 0.2 and 0.5 ohm/um
gave each area's resistance by a least-squares fit on wire delay (as
``scripts/wire_rc.sh`` fits): 0.216 ohm/um in the groups and 0.758 ohm/um
in the engine, whose value the high-fanout column nets pull up (column 4's
net: 23 ps of wire delay at 0.2 ohm/um, 47 ps at 0.5, 110 ps extracted).
Those two estimates ran with 0.200 fF/um; ``scripts/wire_rc.py`` now prints
both areas in its fit, and on tr3 with the fitted 0.2010 fF/um it gives
0.1680 and 0.2075 fF/um, 0.214 and 0.754 ohm/um.
060038b makes the balancing estimate each tree net with its area's values
(group 0.216 ohm/um, 0.168 fF/um; engine 0.758 ohm/um, 0.2075 fF/um; the
spine keeps the flow's), one net at a time, and puts the flow's values back
after each. Every other estimate of the flow keeps one clock RC.

The check on tr3's own layout: the mean difference between extracted and
estimated arrival at each tap and region, by branch, before and after the
area RC.

.. list-table:: Extracted minus estimated arrival on tr3, mean by branch (ns)
   :header-rows: 1

   * - Level
     - West group
     - East group
     - Columns 0 to 3
     - Columns 4 to 6
     - Columns 7 to 9
   * - Taps, one clock RC
     - -0.164
     - -0.131
     - +0.072 to +0.099
     - +0.078 to +0.124
     - +0.011 to +0.049
   * - Taps, RC by area
     - -0.096
     - -0.045
     - +0.003 to +0.058
     - +0.033 to +0.109
     - -0.066 to -0.011
   * - Regions, one clock RC
     - -0.191
     - -0.163
     - +0.064 to +0.105
     - +0.084 to +0.139
     - -0.004 to +0.048
   * - Regions, RC by area
     - -0.085
     - -0.043
     - -0.023 to +0.058
     - +0.034 to +0.119
     - -0.089 to -0.017

Over taps, regions and leaf buffers the range of the branch means narrows
from 0.358 to 0.244 ns (``scripts/tree_cells.sh`` on tr3's final database
and max-rule SPEF gives these tables). What is left
lies in single column nets (columns 4 and 5 late, 8 and 9 early), whose
routes no per-um value describes. A split of the engine into its column
nets and the rest (0.771 and 0.418 ohm/um) moved no branch by more than
5 ps and was not kept.

Trial c13 ran the tree stage of 060038b with ``CTS_TREE_ONLY=1`` on tr1's
placement (4 threads, 137 s): on the area estimates the balanced tree
spreads 0.363 ns (2.582 to 2.945 ns; c9 on one clock RC: 0.385 ns), with
the groups' means at 2.730 and 2.769 ns and the columns' at 2.790 to
2.845 ns. On one clock RC the same tree reads 2.524 to 3.048 ns. The
routed check is trial tr4 (below) and the release run.

Routed trial tr4
~~~~~~~~~~~~~~~~

tr4 ran the tree stage, global and detailed routing of 060038b (the clock RC
by area) on tr1's placement at 4 threads, as tr3 did with one clock RC, and
extracted the result. Detailed routing ended with 0 markers.

.. code-block:: text

   insertion: clk slow func sinks 7789 (macros 8, 8 tied clock pins left out) min 2.570 mean 2.830 max 3.083 ns
   insertion: ring_clk slow func sinks 278 ... min 3.643 mean 3.730 max 3.848 ns
   insertion: slew slow func pins 13647 max 0.704 ns at clk_tap_engine_4_15/A, limit 0.750 ns, 0 over
   levels: depth 3,    12 cells, arrival 1.387 to 1.715 ns (mean 1.573), own delay 0.458 to 0.733 ns
   levels: depth 6,  2273 cells, arrival 2.570 to 3.081 ns (mean 2.827), own delay 0.283 to 0.662 ns

The spread is 0.513 ns, within the 0.6 ns budget (tr3 0.623 ns on the same
placement), with the latest sink at 3.083 ns and the largest tree slew
0.704 ns. ``scripts/tree_cells.sh`` on tr4 gives branch means of extracted
minus area-estimated arrival from -0.139 ns (column 9's regions) to
+0.134 ns (column 4's leaf buffers); the west group is now +0.049 ns and the
east group -0.059 ns. Global routing ended at -0.561 ns at ss on r1's RTL.

Placement parasitics
--------------------

The fit of the placement wire RC to r1's extraction, its method and its
correlation tables are in :doc:`parasitics`. With the fitted RC the
repair stage of tr1 read +0.014 ns where r1's read +0.319 ns on the
platform's RC, and the tree's latest sink read 0.202 ns short of the
extraction instead of 0.294 ns.

Lane stage 3
------------

The stage from a lane's second-stage registers through the normalising
shift into the state registers and ``pending_step`` took 10.97 ns from clock
pin to D pin after r1's tree on placement estimates, against the stage
budget's 10.9 ns, and 11.39 ns in r1's sign-off. dba910d keeps the lane's
latency and moves work into stage 2: stage 2 registers bounds taken from
the exponent sum and four kept copies of the shift amount, stage 3 compares
the shift amount with the bounds, and the lane computes fixed(b p, 12) and
code() itself. Trial rtl-s3 synthesized the new RTL and placed it through the
clock tree stage on r1's tree and wire RC (clock pin to D at ss, after the
tree's repair, placement estimates):

.. list-table::
   :header-rows: 1

   * - Path
     - r1
     - rtl-s3
   * - stage 3 into a diagonal state field
     - 10.97 ns
     - 10.32 ns
   * - stage 3 into ``pending_step``
     - 11.15 ns
     - 8.29 ns
   * - stage 3 into the clamp flags
     - 10.33 ns
     - 9.58 ns
   * - stage 3 into the register file
     - 9.73 ns
     - 7.98 ns
   * - stage 1 into stage 2 (unchanged RTL)
     - 11.00 ns
     - 10.96 ns

The lane's first-to-second stage is now the longest and still 0.06 ns over
the budget. The verification of the change is in the verification page and
its review in the design review page (rows E1 to E6).

Run r2
------

r2 is the first ``make signoff`` since r1 with the tree of 90146cc, the
fitted wire RC, the lane's third stage and the new order of global routing
and the ECO: a clean clone of f352f3c with an empty build folder, then
``make signoff THREADS=8 VIEW_RUN=r2 SIGNOFF_RECORD=--record``, untouched.
The stages from synthesis to the views took 2 hours 20 minutes. The sky130
sign-off in that make was stopped after 594 s by the kernel's out-of-memory
handler, while trials ran beside it, so the same command (``signoff run
signoff/ccic.toml -j 8 --record --out build/signoff/ccic``) was run again
alone on the same build (43 minutes). The IHP reference's run and the own
scripts completed within the make.

.. code-block:: text

   SIGNOFF FAIL ccic (not signed off): 26 passed; failed: antenna; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  antenna      fail pending/*: nothing fails under the pending row ccic:antenna: remove the row
   OPEN  slack        fail setup/func/ss_100C_1v60: -0.10359 ns ... 5 of 18762 endpoints miss, by 0.2612 ns in all
   OPEN  electrical   fail slew/func/ss_100C_1v60: 10 pins over; worst clk_tap_engine_5_5/A 0.7925 ns (at most 0.75)
                      fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_state_bank.u_ram.g_macro[7].u_macro/dout0[2] 31.82 fF (at most 27.56)
   SIGNOFF PARTIAL ccic_ihp (not signed off): 7 passed
   own scripts: four_state, scan_shift, utilization, netlist_match, check_kit_files, check_timing_model PASS; insertion_delay FAIL
   insertion: clk slow func sinks 7975 ... min 2.349 mean 2.859 max 3.253 ns
   insertion: FAIL clk spread 0.904 ns over 0.600 ns at ss
   insertion: FAIL 10 clock-tree pins over the slew limit

.. list-table:: Stage by stage at ss (setup) and ff (hold), r1 against r2
   :header-rows: 1

   * - Point
     - r1
     - r2
   * - After the repair stage (ideal clocks)
     - +0.319 ns
     - +0.125 ns
   * - After the tree and its repair
     - +0.113 ns
     - +0.004 ns, hold +0.055 ns
   * - End of global routing
     - -0.465 ns
     - -0.010 ns, hold +0.051 ns
   * - Extracted, before the ECO
     - -0.477 ns
     - -0.064 ns, hold +0.022 ns
   * - ECO, before its route
     - -0.232 ns
     - +0.052 ns
   * - Final, sign-off
     - -0.335 ns, 43 endpoints
     - -0.104 ns, 5 endpoints, hold +0.053 ns
   * - Antenna nets after the ECO
     - 2
     - 0
   * - Pins over the slew limit at ss
     - 24
     - 10, all inputs of engine column 5's taps
   * - ``clk`` latest sink, spread
     - 3.937 ns, 1.668 ns
     - 3.253 ns, 0.904 ns
   * - ``ring_clk`` latest sink
     - 3.535 ns
     - 3.777 ns

Every part of the sign-off that r1 passed passes again, and the antenna
check fails only on the pending row that r1's two nets needed: r2 has no
antenna net. The five setup misses run from a lane's input pick registers
into its first stage (``u_engine.lanes[2].ports[0].copies[0].pick[8]`` to
``stage1_imag_rows[90]``). The ECO reached +0.052 ns before its route and
lost 0.15 ns to the route and its antenna rounds (116, then 8 nets). A
second ECO round on r2's final database (trial r2eco, 3 threads) changed 3
cells and 13 nets, routed them with 0 markers and no antenna net, and ended
at +0.053 ns at ss and +0.055 ns of hold at ff, extracted; 5450edf makes
the second round part of the default flow.

The tree's latest sink, 3.253 ns, is within the 3.5 ns limit, but its
spread is not. By branch, the extraction moved the west macro group 0.28 ns
earlier than the estimates and the east one 0.08 ns, while column 5 came
out 0.12 ns later; r2's global route, without ``-resistance_aware``, laid
the west channel repeater's net on 537 um of met1 and 630 um of met2 and the
east one's on 1,048 um of met1. The ten tap inputs over the slew limit are
on column 5's net, 0.79 ns at ss, a net that 162 um of met1 and 582 um of
met2 also slowed. The one capacitance miss is an SRAM output
(``g_macro[7]``, ``dout0[2]``) whose route to a buffer 34 um away ran
148 um. The ECO now buffers a driver over its capacitance limit that has no
stronger cell at its pin: the second round run again with it on r2's final
database (trial r2cap, 4 threads) put a buf_2 at ``dout0[2]``, routed 15
nets with 0 markers and no antenna net, and ended with no capacitance miss,
+0.053 ns at ss and +0.055 ns of hold at ff, extracted. The ten tap inputs
are the only electrical misses left on that result, since the ECO leaves the
tree's nets to the tree stage.

Run r3
------

r3 was meant as release 1.1: a clean clone of 060038b (the clock RC by area
on top of everything r2 lacked: the second ECO round, the ECO's capacitance
repair, the balancing capped at the latest pin, resistance-aware global
routing and the refitted clock RC) with an empty build folder, then ``make
signoff THREADS=8 VIEW_RUN=r3 SIGNOFF_RECORD=--record``, untouched. Stages
from synthesis to the views took 2 hours 15 minutes; the sky130 sign-off ran
alone for 40 minutes with only trial tr5 (6 threads) beside it, and the
whole make took 3 hours 28 minutes and exited with an error, since
``insertion_delay`` failed. The IHP reference passes its 7 checks (SIGNOFF
PARTIAL); the synthesized netlists of both kits are the same files as r2's
(same checksums), so the IHP reference page's tables from r2 stand. Of the
own scripts, four_state, scan_shift, utilization, netlist_match,
check_kit_files and check_timing_model pass, and insertion_delay fails:

.. code-block:: text

   insertion: clk slow func sinks 7975 (macros 8, 8 tied clock pins left out) min 2.431 mean 2.835 max 3.189 ns
   insertion: FAIL clk spread 0.758 ns over 0.600 ns at ss
   insertion: ring_clk slow func sinks 278 ... min 3.598 mean 3.676 max 3.786 ns
   insertion: slew slow func pins 13799 max 0.781 ns at clk_tap_engine_5_5/A, limit 0.750 ns, 6 over

.. code-block:: text

   SIGNOFF OPEN ccic (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  slack        fail setup/func/ss_100C_1v60: -0.05145 ns, u_engine.lanes[3].ports[1].copies[1].pick[3]$_DFF_PN1_/Q
                      to u_engine.lanes[3].lane_unit.stage1_imag_rows[130]$_DFF_P_/D; 1 of 18765 endpoints miss
   OPEN  electrical   fail slew/func/ss_100C_1v60: 6 pins over; worst clk_tap_engine_5_5/A 0.7843 ns (at most 0.75)
   PASS  antenna      1 of 1 items passed
   figures: ... power_mw=133.68 period_ns=12.304 setup_slack_ns=-0.05145 hold_slack_ns=0.049605

.. list-table:: Stage by stage at ss (setup) and ff (hold), r2 against r3
   :header-rows: 1

   * - Point
     - r2
     - r3
   * - After the repair stage (ideal clocks)
     - +0.125 ns
     - +0.125 ns
   * - After the tree and its repair
     - +0.004 ns, hold +0.055 ns
     - -0.083 ns, hold +0.051 ns
   * - End of global routing
     - -0.010 ns, hold +0.051 ns
     - -0.011 ns, hold +0.064 ns
   * - Extracted, before the ECO
     - -0.064 ns, hold +0.022 ns
     - -0.054 ns, hold +0.061 ns
   * - First ECO round, before its route
     - +0.052 ns
     - +0.066 ns
   * - Second ECO round: extracted, before its route
     -
     - -0.107 ns, then +0.051 ns
   * - Final, sign-off
     - -0.104 ns, 5 endpoints, hold +0.053 ns
     - -0.051 ns, 1 endpoint, hold +0.050 ns
   * - Antenna nets
     - 0
     - 0
   * - Pins over the slew limit at ss
     - 10, taps of column 5
     - 6, taps of column 5
   * - ``clk`` latest sink, spread
     - 3.253 ns, 0.904 ns
     - 3.189 ns, 0.758 ns (3.119 ns and 0.692 ns before the ECO)
   * - ``ring_clk`` latest sink
     - 3.777 ns
     - 3.786 ns

Setup and the spread share one cause. The one failing path is launched at
2.946 ns (engine column 4) and captured at 2.280 ns by a first-stage
register of lane 3 that the placer put in the west macro group, so 0.67 ns
of the period goes to skew; the west group is the earliest branch
(``clk_spine_west_1``'s registers 2.427 to 2.656 ns extracted, the engine's
columns 2.538 to 3.119 ns). On the balancing's area estimates the west
group's registers arrived at a mean of 2.725 ns, about 0.1 ns before the
engine's, and the extraction moved it another 0.185 ns earlier
(``scripts/tree_cells.sh`` on r3's routed database: west -0.187 ns at its
taps, east -0.073 ns, columns -0.09 to +0.09 ns). In tr4, on tr1's
placement, the same west group came out +0.041 ns against the same
estimates: the group's long nets vary from route to route by more than the
budget's margin.

Two causes were found in r3's tree stage and ECO, and 1558db2 addresses
both:

- The groups' taps and regions stopped one size step short of the engine's
  arrival, each at the 0.5 ns inner slew limit (0.53 to 0.92 ns one size
  smaller, on the estimates). The group drivers now balance up to 0.6 ns,
  still 0.15 ns inside the 0.75 ns limit; their nets extract with less
  capacitance than estimated. On r3's placement (trial c15, tree only, the
  limit raised for every level) the groups' means came to 2.79 ns against
  the engine's 2.83 to 2.90 ns on the area estimates.
- The six slew pins are tap inputs of column 5, whose net left detailed
  routing at 0.731 ns. The first ECO round's antenna repair, which checks
  with a 10% margin, put diodes at two of its taps (``ANTENNA_4062``,
  ``ANTENNA_4063``) and routed the net again (767 wire entries before, 1,393
  after) without the resistance-aware option (review row T17), and it came
  back at 0.78 ns. The tree stage now puts a diode at the input of every
  tree cell above the leaves (451 in trial tr5), so that no antenna repair
  has a reason to route a tree net again.

The ECO's route took back 0.10 to 0.17 ns of what its sizing gained in every
round measured (r2 round 1: +0.052 to -0.099 ns; r3 round 1: +0.066 to
-0.107 ns; r3 round 2: +0.051 to -0.050 ns).

Trials after r3
~~~~~~~~~~~~~~~

Each ran on r3's own databases, so that its figures compare with r3's.

tr5 ran the tree stage of 1558db2 (a diode at every tree cell's input above
the leaves, 0.6 ns of slew for the groups' drivers) on r3's placement, then
global and detailed routing (0 markers) and extraction, at 6 threads:

.. code-block:: text

   insertion: clk slow func sinks 7975 (macros 8, 8 tied clock pins left out) min 2.517 mean 2.884 max 3.183 ns
   insertion: FAIL clk spread 0.665 ns over 0.600 ns at ss
   insertion: slew slow func pins 13799 max 0.760 ns at clk_tap_engine_5_13/A, limit 0.750 ns, 17 over

The west group's earliest register moved from 2.427 ns (r3, before its
ECO) to 2.517 ns, but its extraction was again 0.18 ns faster than the area
estimates, and column 5's tap inputs came out at 0.760 ns before any ECO
(r3: 0.731 ns), with their net on met3 and met4 for 1,701 of its 1,970 um.
The diodes add 16 fF to that net. A middle column's driver, a clkbuf_16,
drives about 430 fF and already shows 0.44 ns of slew at its own pin
(column 4 in r3's worst setup path).
The column driver's load, not the route alone, is the cause, and the next
change splits it.

tr6 ran the tree stage with two drivers a column (the change that landed
after it), one for the taps south of the centre line and one for those north
of it (the branch level holds 22 drivers instead of 12; no level is added),
on r3's placement, then global and detailed routing and extraction at 8
threads. On the area estimates the balanced tree spreads 0.325 ns (2.503 to
2.828 ns, r3's tree: 2.554 to 2.983 ns), with the groups' means at 2.697
and 2.699 ns against the columns' 2.672 to 2.795 ns. Global routing ended
at -0.053 ns at ss and detailed routing with 0 markers. Extracted:

.. code-block:: text

   insertion: clk slow func sinks 7975 (macros 8, 8 tied clock pins left out) min 2.399 mean 2.727 max 2.966 ns
   insertion: ring_clk slow func sinks 278 ... min 3.568 mean 3.657 max 3.774 ns
   insertion: slew slow func pins 13701 max 0.603 ns at clk_column_9n/A, limit 0.750 ns, 0 over
   insertion: clk fast func sinks 7975 ... min 0.884 mean 1.010 max 1.096 ns
   levels: depth 3,    22 cells, arrival 1.281 to 1.673 ns (mean 1.558), own delay 0.392 to 0.636 ns
   levels: depth 6,  2256 cells, arrival 2.398 to 2.965 ns (mean 2.723), own delay 0.295 to 0.622 ns

The spread is 0.567 ns, within the 0.6 ns budget, on the placement where
r3 spread 0.692 ns before its ECO; the latest sink is 2.966 ns (r3:
3.119 ns), and no tree pin is over the slew limit (largest 0.603 ns, r3:
0.731 ns before its ECO and 0.784 ns after it), so ``insertion_delay``
passes on this routed database. The ECO, views and sign-off were not run on
it; the tree's nets are not touched by the ECO's sizing, and with the
diodes at their inputs its antenna repair has no reason to route them.

eco3 ran r3's second ECO round again from r3's first round (``8_eco.odb``
and its extraction) with a setup margin of 0.15 ns instead of 0.05 ns, at
4 threads: +0.146 ns before its route and +0.086 ns at ss extracted after
it (r3: -0.050 ns), hold +0.047 ns at ff, 0 markers and no antenna net.
Every ECO round measured so far lost 0.10 to 0.17 ns to its route, and the
default margin is now 0.15 ns.

Run r4
------

r4 is one untouched ``make signoff THREADS=8 VIEW_RUN=r4
SIGNOFF_RECORD=--record`` on a clean clone of 7482be6 (1558db2, 208544d
and 5ef8b90 on top of r3) with an empty build folder. Synthesis, placement
and repair gave the same databases as r3 (``4_repair.odb`` has r3's
checksum), and the tree stage, global and detailed routing gave trial tr6's
figures. The ECO's first round, with its 0.15 ns margin, took the
extracted -0.176 ns to +0.146 ns before its route and kept +0.146 ns after
it; the second round found nothing to repair. Trial tr7 and the start of the
release run shared the machine with it from 02:16 on.

.. code-block:: text

   eco: extracted, slow setup WNS -0.176 ns, TNS -0.30 ns, hold WNS 0.361 ns, TNS 0.00 ns
   eco: repaired, before routing, slow setup WNS 0.145 ns, TNS 0.00 ns, hold WNS 0.361 ns, TNS 0.00 ns
   finish: slow setup WNS 0.146 ns, TNS 0.00 ns, hold WNS 0.361 ns, TNS 0.00 ns (extracted)
   FAIL  slack        42 of 43 items passed, 688 s
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row ccic:slack:setup/func/ss_100C_1v60: remove the row
   FAIL  electrical   19 of 20 items passed, 686 s
           fail pending/*: nothing fails under the pending row ccic:electrical: remove the row
   SIGNOFF FAIL ccic (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   insertion: clk slow func sinks 7975 (macros 8, 8 tied clock pins left out) min 2.398 mean 2.726 max 2.962 ns
   insertion: clk spread 0.564 ns within 0.600 ns at ss
   insertion: slew slow func pins 13701 max 0.602 ns at clk_column_9n/A, limit 0.750 ns, 0 over

Every check of the sign-off passed its own limits: setup +0.146 ns at ss,
hold +0.070 ns at ff, no slew, capacitance or fanout over, 0 antenna nets,
DRC and LVS clean, static IR drop 1.52% (24.3 mV). The two failures are
the pending rows of r3's misses, which the sign-off fails once nothing
fails under them, so r4 is not signed off. The rows were taken out
(c22a916) for the next run. ``insertion_delay`` passes (spread 0.564 ns,
latest sink 2.962 ns), and so do the other own scripts that ran.

Engine registers off the group branches (trial tr7)
---------------------------------------------------

The review of the changes after r3 (design review, rows T23 to T33) timed
tr6 before any ECO: -0.176 ns at ss extracted, 3 endpoints, all into lane
3's first-stage registers that the placer put just inside the west macro
group's strip (33 engine registers within 200 um of the group's east edge,
32 of them within 100 um), and so on the west group's branch. On r3's
placement that branch extracts about 0.18 ns before its estimates (r3, tr5,
tr6), and the worst path, from ``u_engine.view_slot[6]`` in column 3s
(2.646 ns) into ``lanes[3].lane_unit.stage1_imag_rows[91]`` (2.214 ns), lost
0.43 ns to skew. r3's sign-off miss was the same case.

The tree stage now hangs an engine register or gate copy that lies in a
group's strip on the nearest engine column (a7e2b51); on r3's placement six
leaves move from the west group to column 0. tr7 ran that tree stage on
r3's placement through global and detailed routing and extraction at 6
threads (tr6 ran at 8), and was timed with one corner a session:

.. code-block:: text

   grt: final, slow setup WNS 0.023 ns, TNS 0.00 ns, hold WNS 0.443 ns, TNS 0.00 ns
   insertion: clk slow func sinks 7975 (macros 8, 8 tied clock pins left out) min 2.437 mean 2.707 max 2.939 ns
   insertion: clk spread 0.502 ns within 0.600 ns at ss
   insertion: slew slow func pins 13697 max 0.550 ns at clk_column_0n/A, limit 0.750 ns, 0 over
   levels: depth 3,    22 cells, arrival 1.290 to 1.620 ns (mean 1.545), own delay 0.400 to 0.613 ns
   levels: depth 6,  2256 cells, arrival 2.437 to 2.938 ns (mean 2.702), own delay 0.296 to 0.616 ns

.. list-table:: Routed and extracted, before any ECO, on r3's placement
   :header-rows: 1

   * - Figure
     - tr6
     - tr7
   * - End of global routing, ss
     - -0.053 ns
     - +0.023 ns
   * - Setup at ss, extracted
     - -0.176 ns, 3 endpoints
     - +0.045 ns
   * - Hold at ff, extracted
     - +0.071 ns
     - +0.062 ns
   * - ``clk`` latest sink, spread
     - 2.966 ns, 0.567 ns
     - 2.939 ns, 0.502 ns
   * - Largest tree slew at ss
     - 0.603 ns (``clk_column_9n/A``)
     - 0.550 ns (``clk_column_0n/A``)

The setup and hold figures of both trials come from the review's timing
session (Liberty views of the kit, the SDC of ``func``, propagated clocks,
on-chip variation), not from the sign-off. No ECO, views or sign-off ran on
tr7. The west group is still early against its estimates; it no longer
captures engine paths, and the groups are not balanced against a measured
offset.

Run r6, release 1.1
-------------------

r6 is one untouched ``make signoff THREADS=8 VIEW_RUN=r6
SIGNOFF_RECORD=--record`` on a clean clone of c22a916 (a7e2b51 and the
pending list without the rows of slack, electrical and insertion_delay)
with an empty build folder. Placement and repair gave r3's databases again;
the tree stage, global routing and the extraction before the ECO gave trial
tr7's figures, though tr7 routed at 6 threads. A run of r4's sign-off and
own scripts shared the machine with it until 05:36; the sky130 sign-off ran
alone.

.. list-table:: Stage by stage at ss (setup) and ff (hold), r4 against r6
   :header-rows: 1

   * - Point
     - r4
     - r6
   * - After the tree and its repair
     - -0.077 ns, hold +0.071 ns
     - -0.077 ns, hold +0.071 ns
   * - End of global routing
     - -0.053 ns
     - +0.023 ns
   * - Extracted, before the ECO
     - -0.176 ns, hold +0.071 ns
     - +0.045 ns, hold +0.062 ns
   * - First ECO round, before its route
     - +0.145 ns
     - +0.151 ns
   * - First ECO round, extracted
     - +0.146 ns
     - +0.126 ns, hold +0.061 ns
   * - Final, extracted
     - +0.146 ns, hold +0.071 ns
     - +0.128 ns, hold +0.061 ns
   * - Final, sign-off
     - +0.146 ns, hold +0.070 ns
     - +0.129 ns, hold +0.061 ns
   * - ``clk`` latest sink, spread
     - 2.962 ns, 0.564 ns
     - 2.943 ns, 0.501 ns
   * - Largest tree slew at ss
     - 0.602 ns
     - 0.550 ns (``clk_column_0n/A``)

Levels of ``clk`` on r6's final database at ss, extracted
(``scripts/tree_levels.sh``; every sink is six cells below the port):

.. code-block:: text

   levels: depth 1,     1 cells, arrival 0.379 to 0.379 ns (mean 0.379), own delay 0.260 to 0.260 ns
   levels: depth 2,     4 cells, arrival 0.782 to 0.991 ns (mean 0.888), own delay 0.373 to 0.584 ns
   levels: depth 3,    22 cells, arrival 1.291 to 1.624 ns (mean 1.547), own delay 0.400 to 0.614 ns
   levels: depth 4,    77 cells, arrival 1.775 to 2.137 ns (mean 2.019), own delay 0.353 to 0.598 ns
   levels: depth 5,   306 cells, arrival 2.038 to 2.436 ns (mean 2.287), own delay 0.177 to 0.412 ns
   levels: depth 6,  2256 cells, arrival 2.441 to 2.942 ns (mean 2.704), own delay 0.296 to 0.615 ns
   levels: sinks 6 deep,  7975 pins, arrival 2.441 to 2.943 ns (mean 2.710)

Against r1's tree (five to eight cells below the port, 2.269 to 3.937 ns),
every sink now has the same depth and the latest sink is 1.0 ns earlier.

.. code-block:: text

   SIGNOFF PASS ccic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=133.91 period_ns=12.304 setup_slack_ns=0.12889 hold_slack_ns=0.061469 timed_endpoints=38636
   insertion: clk slow func sinks 7975 (macros 8, 8 tied clock pins left out) min 2.441 mean 2.710 max 2.943 ns
   insertion: clk spread 0.501 ns within 0.600 ns at ss
   insertion: slew slow func pins 13697 max 0.550 ns at clk_column_0n/A, limit 0.750 ns, 0 over
   SIGNOFF PARTIAL ccic_ihp (not signed off): 7 passed; not run: gatesim, equiv, rtl, ...
   signoff: four_state PASS
   signoff: scan_shift PASS
   signoff: insertion_delay PASS
   signoff: utilization PASS
   signoff: netlist_match PASS
   signoff: check_kit_files PASS
   signoff: check_timing_model PASS

The sky130 sign-off passes every check, the IHP reference its 7, and all
seven own scripts pass, so ``make signoff`` exits with 0 after 4 hours 22
minutes. The worst setup path at ss (+0.129 ns) is a clock-gate enable from
``u_engine.ctrl.row[3]`` (column 5s) into a copy of lane 3's first-stage
gate, one of those now on column 0n, across the engine through a chain of
wire buffers; the worst hold at ff (+0.061 ns, both modes) is between two
register-file words. Both paths are in ``runs/release-1.1-paths.txt``.
The clock-pin slew at tt is 147 ps (r4: 140 ps) against 150 ps.

``signoff run signoff/ccic.toml --release`` was first started on r6's build
at 08:07, while the make's own scripts and the IHP run were still going. It
ended in ``SIGNOFF FAIL ccic: 29 passed; failed: rtl``: the kernel log shows
the rtl check's Yosys killed for lack of memory (12.8 GB resident), and the
check reports it as an error (``read_slang: yosys exited with -9``). Every
other bar passed, ``record`` (16 of 16) included.

The release run was then repeated on the same build (r6's clean clone of
c22a916, nothing rebuilt), alone on the machine, on 2026-12-27 from 09:25
to 10:16 (``signoff run signoff/ccic.toml --release -j 8 --out
build/signoff/release2``, 51 minutes, about 21 GB in use at its peak). It
passes every bar:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 359 s
   PASS  electrical   19 of 19 items passed, 492 s
   PASS  slack        42 of 42 items passed, 494 s
   PASS  corners      12 of 12 items passed, 498 s
   PASS  clocks       16 of 16 items passed, 778 s
   PASS  mutants      2 of 2 items passed, 1336 s
   PASS  rtl          7 of 7 items passed, 1478 s
   PASS  lvs          10 of 10 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 3037 s
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=133.91 period_ns=12.304 setup_slack_ns=0.12889
            hold_slack_ns=0.061469 timed_endpoints=38636 ...
   SIGNOFF PASS ccic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the make's sign-off of the same build, and its mutants
check lists the same survivors as the make's (four over all modules, one in
control logic): the direct state word's offset, the combiner's weight
sign, the saturation index of lanes 2 and 3, and register 8's write kind,
each argued equivalent or caught by the engine unit test and the lane proof
in ``doc/verification.rst`` (Coverage and mutants).

Not done
--------

- The macro groups are not balanced against an offset measured on the
  route (the second fix of review row T29): the west group still extracts
  about 0.18 ns before its estimates, which r6's spread of 0.501 ns
  absorbs on this placement only.
- The engine roots' nets reach 0.55 ns of slew in r6 (review row T30), over
  the tree's 0.5 ns aim though 0.2 ns under the limit, and no stage reports
  the tree nets' antenna ratio after detailed routing (T31).
- The clock-pin slew at tt is 147 ps in r6 against 150 ps (r4: 140 ps), a
  margin that a change of the leaf level would have to keep.
- The engine's placement from its data flow, the order of global routing's
  antenna repair and setup repair, and the causes of the last slew and
  antenna misses were worked on in trials of their own that did not land.
