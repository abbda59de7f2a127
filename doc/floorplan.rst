Floorplan and clocking
======================

The canceller is an east-west strip of about 5:1 on sky130hd. The engine sits
in the middle, between the carrier input pins above it and the carrier output
pins below it, which is the block's main data flow. The eight state SRAMs
stand in two groups of 2 x 2, one either side of the engine, and the ends of
the strip hold the register ring and the scan connections. The flow builds
the floorplan, the power grid and the placement from the synthesized netlist
with ``make floorplan``, ``make pdn`` and ``make place``.

Outline
-------

Utilization is counted as the placer and the sign-off count it: standard
cells, tap cells and macros over the core area. The floorplan starts at 46%.
The core height follows from the macros: two rows of SRAMs (416.54 um each)
and a channel of 260 um between them give 402 rows of 2.72 um. The width is
then solved for the utilization from the synthesized cell area, with a tap
cell (0.46 x 2.72 um) every 28 um of row counted on the rows that the macros
leave free. Taps then take a share t = 1.25 / (28 x 2.72) = 1.64% of the
area outside the macros, and for a utilization U and core height H

.. code-block:: text

   W = (A_cells + A_macros x (1 - t)) / ((U - t) x H)

.. list-table:: Outline from the synthesized netlist of f911408 (RTL freeze)
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells (79,465 after synthesis)
     - 0.513 mm2
   * - Macros, 8 x 683.10 x 416.54 um
     - 2.276 mm2
   * - Tap cells
     - 0.065 mm2
   * - Core, 5,674.10 x 1,093.44 um
     - 6.204 mm2
   * - Utilization
     - 46.0%
   * - Die, 5,698.94 x 1,120.64 um
     - 6.387 mm2

The die extends 12.42 um beyond the core on the west and east sides and
13.60 um on the north and south sides, which puts the core's corner on the
site and row grid. At least 10 um is needed on every side, because each
macro's unused port-1 pins lie on its outer edge, flush with the core edge.
The flow repeated this derivation at every synthesis (setting
``CORE_UTILIZATION``) until the RTL freeze. Since then ``CORE_WIDTH`` holds
the width of the frozen netlist's outline, so that later netlists keep it.

The chip keeps the block's place, so the outline stays when a netlist
shrinks. ``scripts/check_floorplan.tcl`` holds the core at 5,674.10 x
1,093.44 um and misses a netlist above 47%, and it reports a smaller
netlist's utilization rather than missing it. The macros take 2.276 of the
core's 6.204 mm2, so the utilization moves little with the cell count. The
table gives it for the netlists of the area recovery (run record *Area
recovery*).

.. list-table:: Utilization in the released outline at the floorplan
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area (mm2)
     - Utilization
   * - Frozen RTL (f911408)
     - 79,465
     - 0.513
     - 46.0%
   * - Release 1.1 (run r8, as r6)
     - 80,272
     - 0.524
     - 46.2%
   * - Registered enables (trial c2)
     - 80,336
     - 0.523
     - 46.2%
   * - Area script with adder cells (trial m1)
     - 64,469
     - 0.502
     - 45.8%
   * - Speed script with adder cells (trial m2)
     - 53,004
     - 0.513
     - 46.0%
   * - Speed script (trial m3)
     - 58,710
     - 0.517
     - 46.1%

An outline derived again at 46% from a smaller netlist would be a later
derivative of the block, since the chip would have to move it.

Macros
------

Port 0 of ``sky130_sram_2kbyte_1rw1r_32x512_8`` has its data, mask and low
address pins on one long edge and its clock, select, write enable and upper
address pins on a short edge. Each macro is turned so that its data edge
faces the channel between the rows and its control edge faces the engine.
The floorplan stage reads both edges from the LEF and chooses the
orientation, so a different macro view cannot silently turn a macro the
wrong way. Macro m holds bits 32m+31 to 32m of the state word.

.. list-table:: Macro placement (lower-left corner, um)
   :header-rows: 1

   * - Macro
     - Group, row
     - Orientation
     - Location
   * - ``g_macro[0]``
     - west, north
     - MY
     - 162.42, 690.50
   * - ``g_macro[1]``
     - west, north
     - MY
     - 905.52, 690.50
   * - ``g_macro[2]``
     - west, south
     - R180
     - 162.42, 13.60
   * - ``g_macro[3]``
     - west, south
     - R180
     - 905.52, 13.60
   * - ``g_macro[4]``
     - east, north
     - R0
     - 4,114.46, 690.50
   * - ``g_macro[5]``
     - east, north
     - R0
     - 4,857.56, 690.50
   * - ``g_macro[6]``
     - east, south
     - MX
     - 4,114.46, 13.60
   * - ``g_macro[7]``
     - east, south
     - MX
     - 4,857.56, 13.60

Each row is flush with the north or south core edge, because rows narrower
than 14 um beside a macro get no tap cell. The columns of a group are 60 um
apart, and each group leaves 150 um of the strip's end free for the ring node
and the scan connections. The engine spans x = 1,588.62 to 4,114.46 um.
Every location is on the 5 nm manufacturing grid.

The channel of each group holds the capture and write registers of its
macros. The read pins allow 27.6 fF, about 150 um of wire, so the capture
registers must stay beside the pins. The timing-driven placer left them next
to the engine, up to 1,500 um from their pins, so the placement stage takes
out the buffers that it put on the macros' data nets and moves each capture
and write register 10 um into the channel from its pin, before legalization.
The channel's two mouths carry soft
placement blockages 30 um wide, which keep the placer from packing logic
where the channel's wires leave it. Each macro has a halo of 5 um in which no
row is left.

Pins
----

The pins are placed from the hand-written file ``flow/pin_order.cfg``. Each
section of it names an edge and a span, and its ports are spread evenly over
that span in the order written. North and south pins are on met2, west and
east pins on met3.

.. list-table:: Pin placement
   :header-rows: 1

   * - Edge
     - Span
     - Ports
   * - North
     - 600 um at the engine's middle
     - ``in_branch``, ``in_first``, ``in_valid``, ``clk``, ``rst_n``,
       ``in_ready``, ``in_estimate``, ``in_index``
   * - South
     - engine
     - ``out_valid``, ``out_ready``, ``out_first``, ``out_index``,
       ``out_weight``, ``out_carrier``
   * - West
     - whole edge
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``test_mode``, ``scan_en``, ``scan_in``
   * - East
     - whole edge
     - ``ring_out_valid``, ``ring_out_data``, ``scan_out``

``clk`` and ``rst_n`` fall within 3% of the die width of the middle of the
north edge. The carrier input is kept to 600 um there, with ``in_valid``
beside the clock, because the input stage writes each carrier through two
clock gates whose enable is ``in_valid`` and ``in_ready``. Spread over the
engine's 2.5 mm (eco-4), the entry registers followed their pins, their gate
copies were spread as far, and the enable needed 13 buffers to reach all 52
copies, which missed setup at ss by 0.226 ns. With the narrow span the
entries and their copies stay together (trial t1: +0.477 ns after the tree's
repair, no input-stage path among the worst). Signals route on met1 to met4 only, and met5 carries only ``VDD``
and ``VSS``.

Engine placement
----------------

The engine is placed by the timing-driven global placer, with no region or
group. It already puts the four lanes around the register file and the state
registers. Fencing the units closer together shortened the lanes' wires, but
the engine then no longer routed on met1 to met4, and the slack at the repair
stage did not improve.

A unit's registers are found by instance name. Its logic gates are found by
connectivity, and each belongs to the unit whose registers it feeds or, where
it feeds several units, to the unit that drives it. The table gives the units
in r1's placed database (``3_place.odb``, with the buffers that its
timing-driven placement kept). The engine spans x = 1,588.62 to 4,110.32 um.

.. list-table:: Engine units in the placement of r1
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Area
     - x of 10% to 90% of its cells
   * - Lane 0
     - ``u_engine.lanes[0]``
     - 9,077
     - 62,964 um2
     - 2,058 to 2,639 um
   * - Lane 1
     - ``u_engine.lanes[1]``
     - 9,817
     - 67,440 um2
     - 1,670 to 2,968 um
   * - Lane 2
     - ``u_engine.lanes[2]``
     - 9,689
     - 66,680 um2
     - 3,022 to 3,905 um
   * - Lane 3
     - ``u_engine.lanes[3]``
     - 10,069
     - 69,314 um2
     - 2,429 to 2,855 um
   * - Register file
     - ``u_engine.register_file``
     - 9,072
     - 77,914 um2
     - 2,450 to 3,423 um
   * - State registers and their read selects
     - ``u_engine.state``, ``u_engine.view_slot``, ``u_engine.view_direct``,
       ``u_sequencer.issue_slot_copies``
     - 11,649
     - 90,048 um2
     - 2,074 to 3,526 um
   * - Factor units 2 and 3
     - ``u_engine.updates[2].factor``, ``u_engine.updates[3].factor``
     - 5,557
     - 28,983 um2
     - 2,506 to 3,323 um
   * - Block sums 0 and 1
     - ``u_engine.sums``
     - 7,804
     - 56,691 um2
     - 2,661 to 3,367 um
   * - Reciprocal
     - ``u_engine.recip``
     - 5,746
     - 35,500 um2
     - 2,892 to 3,156 um
   * - Engine control
     - other ``u_engine`` registers
     - 1,016
     - 10,092 um2
     - 3,170 to 3,789 um

Counted as registers whose logic reaches a register of the other unit, the
register file sends 366 to 620 bits to each lane, 754 to the block sums and 92
to the reciprocal. The state registers send 136 to 344 bits to each lane and
all 1,024 to the SRAMs' write registers at both ends of the strip, and r1
spread them over 1.45 mm. Each lane returns 90 to 93 bits to the register
file. Lanes 1 and 3 write 57 bits into the state registers, and lanes 2 and 3
write 91 into their factor units, which write 41 each into the state
registers.

Trials on r1's synthesized netlist fenced the engine with regions
(``odb::dbRegion_create``, ``dbGroup_create``). Trial place-1 gave each unit
a region of its own, and the slot table's decode, which all units share, then
crossed the engine several times (-2.186 ns at ss after repair). Trials
place-2 and place-4 gave each lane a region, two either side of one shared
region for the other units, with the input stage left free above it and the
combiner below it. With regions the placer cannot keep its timing-driven
buffering, because a cell that the resizer adds joins no group and is pushed
out of every region, so place-4 ran ``repair_design`` and ``repair_timing``
once in the placement stage instead. Note also that global placement counts
every placement blockage against each region's room.

.. list-table:: Engine placement, repair stage with ideal clocks
   :header-rows: 1

   * - Figure
     - r1, no regions
     - place-2
     - place-4
   * - Setup WNS and TNS at ss
     - +0.319 ns, 0
     - -0.565 ns, -48.61 ns
     - +0.069 ns, 0
   * - Hold WNS at ff
     - +0.062 ns
     - +0.064 ns
     - +0.064 ns
   * - Lane stage 2 to the state registers, data path and repeaters
     - 10.884 ns, 19
     - 11.454 ns, 3
     - 11.354 ns, 4
   * - Utilization
     - 49.67%
     - 50.13%
     - 50.13%
   * - Global route of a copy, overflow and wirelength
     - 0, 6.20 m
     - not run
     - 40,971, 10.36 m
   * - Setup WNS at ss on global-route parasitics
     - -1.031 ns
     - not run
     - -5.438 ns

In place-4 the engine took 1,353 um of the strip, and global routing
overflowed across all of it. With its wires cut to four repeaters, the stage
from a lane's stage-2 registers into the state registers still takes about
10.3 ns at ss after the register's clock-to-output, in r1 and in place-4
alike, against the 9.7 ns of the stage budget below. That stage needs a
change in the lane's third stage in the RTL, not a tighter placement.

Power grid
----------

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - met1
     - rails along the rows
     - 0.48 um
     - 2.72 um
   * - met4
     - vertical straps over the standard-cell areas
     - 1.60 um
     - 27.14 um
   * - met5
     - horizontal straps over the whole strip, 7 a net
     - 8.00 um
     - 156.20 um

The macros' own met4 supply pins (``vccd1`` and ``vssd1``) join the met5
straps that cross them through a macro grid, and every cell's supply pins are
joined to ``VDD`` and ``VSS`` by global connection. The block is fed only
where its met5 straps meet the west and east die edges. The sign-off's
drop analysis uses exactly those feed points.

The static drop must stay within 3% of the supply at ss (48 mV at 1.60 V),
with every SRAM at 6 mW. Of that, 30 mV is given to met5 and the rest to
met4, the vias and the rails. Each half of the strip carries its four SRAMs
(3.75 mA each, 1.3 to 2.1 mm from the feed, about 25 mA mm) and half the
engine (about 12.5 mA at 2.7 mm for an engine of 40 mW, about 34 mA mm).
With met5 at 0.0285 ohm per square, the met5 width for each net is

.. code-block:: text

   W = 0.0285 ohm x 59 mA mm / 30 mV = 56 um

which seven straps of 8 um provide. The engine's share was an estimate. On
the routed layout of eco-4 the sign-off measured 135.5 mW in all (66.1 mW of
it in the SRAMs) with the strip 2.85 mm from feed to middle, and a static
drop of 1.58% (25.4 mV), within the 3%.

Clock tree
----------

``clk`` enters at the middle of the north edge and drops to the strip's
centre line. The clock tree stage (``make cts``) builds the whole tree of
``clk`` itself, and every register and macro clock pin is exactly six cells
below the port. The tree builder makes only the tree of ``ring_clk``.

.. list-table:: Levels of ``clk``
   :header-rows: 1

   * - Level
     - Cells
     - Cell
     - Place
   * - 1, entry
     - ``clk_spine_entry``
     - clkinv_16
     - beside the port, so that the port's own net stays short
   * - 2, roots
     - ``clk_spine_west``, ``clk_spine_east``; ``clk_spine_engine_0``,
       ``clk_spine_engine_1``
     - clkinv_16; clkbuf_16
     - centre of the strip
   * - 3, branches
     - ``clk_spine_west_1``, ``clk_spine_east_1``; ``clk_column_0s`` to
       ``clk_column_9s`` and ``clk_column_0n`` to ``clk_column_9n``
     - clkinv_16; clkbuf_16
     - middle of each macro group's channel; middle of each tenth of the
       engine's width, 5 um south and north of the centre line
   * - 4, taps
     - ``clk_tap_*``
     - clkbuf_16
     - centre of at most 6 regions within 400 um of one branch
   * - 5, regions
     - ``clk_region_*``
     - clkinv_8
     - centre of at most 10 leaves within 300 um of one branch
   * - 6, leaves
     - ``clk_leaf_*`` or a clock-gate copy
     - clkbuf_8 or sdlclkp_4
     - centre of at most 16 free registers, or 8 gated registers, within
       50 um; one leaf buffer beside each macro clock pin

An inverter drives a wire in about half a buffer's delay, but its input
loads its driver two to five times as much as a buffer's. Inverters
therefore drive the nets whose loads are few or small: the entry, the group
roots and repeaters, and the region drivers, whose leaves are small buffers
and clock gates. A path through the engine passes two of them and a path
into a macro group four, and the stage stops with an error if any clock pin
of ``clk`` sees an odd number (seen with buffers as region drivers: "cts:
9645 clock pins of clk see an odd number of inverters"). Each sink belongs to the
branch of its part of the strip (the channel of its macro group, or its tenth
of the engine). An engine register or gate copy that the placer put in a
macro group's strip hangs on the nearest engine column instead: the groups'
long nets extract about 0.18 ns earlier than their estimates on r3's
placement, and every setup miss of r3 and trial tr6 was a path from the
engine into the 28 to 33 lane registers just inside the west group's strip. Below a branch the tree is built from the sinks up, with
clusters of a fixed size at each level, so that every tap and region drives
about as much as the others of its level. The spine's nets keep the default width and
spacing: with twice both (close-1) the detailed router left five of them open.

A clock gate takes the place of a leaf buffer, so gated and free registers
are at the same depth and hang on the region buffer of their place. Before
the tree is built, every clock gate of ``clk`` is cloned: its registers are
split by halving the longer side of their bounding box until a part holds at
most 8 registers within 50 um, and each part gets its own copy of the gate
(sdlclkp_4), placed in the middle of the part. The copies share the enable
and the test enable, so the function is unchanged. With 16 registers within
80 um, 730 register clock pins saw more than the 150 ps of slew that the
specification allows at tt; with 8 within 50 um none did (runs eco-1 and
eco-4).

The tree is then balanced at ss on placement estimates, from the roots down
(``flow/clock_balance.tcl``). At each level, a driver whose clock pins
arrive earlier on average than those of the level's latest driver is made
smaller, one driver at a time with its nets estimated again, until its
mean is within 20 ps of the latest. After clkbuf_2 a clock delay cell of
the same drive (clkdlybuf4s15_2 to clkdlybuf4s50_2) takes its place, and
after clkinv_1 the low-power inverters clkinvlp_4 and clkinvlp_2. A driver
is not made smaller once any clock pin below it would end after the
level's latest pin, or once its net's slew at any pin would exceed 0.5 ns
(0.22 ns for leaf buffers; 0.6 ns for the taps, regions and channel
repeaters of the macro groups, whose nets extract with less capacitance
than the engine's and whose drivers stopped at 0.5 ns one size step short
of the engine's arrival in run r3) at ss. The slew at tt is about 0.63 of that at
ss, and the specification allows 150 ps at clock pins at tt. A smaller clock
gate is no slower at these loads, so gate copies keep their size and a gated
register's arrival is set by its region. Regions and leaves get a second
pass, because a smaller cell loads its parent less. Regions are clustered
within 300 um rather than 150 um, since in the sparse macro groups the
smaller regions held a single gate copy that even the smallest inverter
could not slow to the others. The constraints are read again after
balancing, so that the port budgets of the repair that follows count from
the balanced tree's mean arrival. The stage log gives the arrival at every
level after balancing (``cts: level``) and each level's balancing
(``cts: balanced``).

Because the balancing sees placement estimates, it relies on the tree's
long nets being routed where the estimates assume. Global routing is
therefore resistance-aware, so that these nets get met3 and met4 first: the
clock layer range alone left an engine root's net on 1,031 um of met1 in a
global route of r2's tree.

Each engine column has two drivers on the centre line, one for the taps
south of it and one for those north of it, so that the branch level holds
22 drivers and no level is added. With one driver a column, the middle
columns' clkbuf_16 drove 16 taps over the core's height, about 430 fF, and
their far taps saw 0.73 to 0.79 ns of slew at ss on extraction (runs r2 and
r3, trial tr5); with two, trial tr6 on r3's placement gave at most
0.603 ns anywhere in the tree and a spread of 0.567 ns.

Every tree cell above the leaves gets a diode at its input when the tree is
built (412 in trial tr6). The region nets, whose loads are leaf buffers and
gate copies, get none; global routing's repair put 24 diodes on 15 of them
and on one engine root's net in tr6, and routed those nets again with the
resistance-aware option. In run r3 the ECO's antenna repair, which
checks with a 10% margin, put diodes on engine column 5's net and routed it
again without the resistance-aware option, and its tap inputs went from
0.731 to 0.78 ns of slew. With a diode at each input, no tree net of tr6
was above 0.874 of an antenna limit after detailed routing
(``clk_region_engine_1n_0``, met3), so the ECO's repair, which acts above
0.9, had none to route again; this holds by that margin, not by
construction. ``make tree-antenna`` (``scripts/tree_antenna.sh ROUTED_DB
[MARGIN]``) reports each level's worst ratio on a routed database and fails
when a tree net reaches the margin (0.9 by default), when a clock net has
no wires, or when a report cannot be read. On r6's final database it gives
0.874 for the same net, 10 of the 306 region nets above half, and at most
0.384 on the spine and group nets, 0.255 on the columns, 0.104 on the taps
and 0.393 on the leaves.

The balancing also estimates the tree's own nets with a clock wire RC for
their area: 0.216 ohm/um and 0.168 fF/um in the macro groups, 0.758 ohm/um
and 0.2075 fF/um in the engine, and the flow's clock RC (0.33 ohm/um,
0.200 fF/um) on the spine. On routed trial tr3 the extracted wire
capacitance of the tree nets was 0.84 of the estimate in the macro groups
and 1.04 in the engine, whose signal wiring on met3 and met4 runs beside
the clock wires, so that with one clock RC the groups came out 0.15 to
0.19 ns early and the middle columns late. The fit and its check are in
the run record (After release 1.0, Clock RC by area). Every other estimate
of the flow keeps one clock RC.

``make insertion-delay`` measures the delay at every register and macro clock
pin, at each corner and in each mode, in a session with one corner loaded,
and the slew at every pin of the tree against the SDC's limit. It also fails
when the spread of ``clk`` at ss exceeds the 0.6 ns of clock variation in the
stage budget (Timing budget). The measured figures and the runs that gave
them are in the run records.

``ring_clk`` serves the ring node and the ring side of the two crossings, and
the tree builder makes its whole tree. Its registers are not all at the west
end: the payload registers of the configuration crossing sit beside the core
logic that reads them, about 3.4 mm east of the port, and the ring's output
registers lean towards the east edge. In eco-4 the port's net took four
repeaters (2.1 ns at ss) before the tree began, and the latest register
(``u_config_cdc.payload[36]``) was reached at 3.800 ns.

The requirements set a limit only for the core clock, which must balance with
both neighbours. The ring clock's limit follows from the ring interface. The
ring runs at 20 MHz, and each ring port has 22 ns of its 50 ns period outside
the block, counted from the mean arrival of ``ring_clk`` that the views give.
A neighbour on the ring that does not balance its ring clock to the block
loses the difference from that budget. The insertion delay of ``ring_clk`` is
therefore held to a tenth of its period, 5.0 ns at ss, which leaves such a
neighbour at least 17 ns of its 22 ns. ``make insertion-delay`` judges
``ring_clk`` against 5.0 ns and ``clk`` against 3.5 ns.

Scan chains
-----------

Every flip-flop becomes a scan flip-flop before global placement. The flow
then stitches eight chains by location: chains 0 to 6 on ``clk``, in bands of
equal count from south to north, each walked from west to east, and chain 7
on ``ring_clk``. The ``clk`` chains differ in length by at most one register,
and no chain ends on the first stage of a synchroniser. OpenROAD cannot stitch
by location before global placement, so the chains are connected right after
it, ahead of legalization.

Timing budget
-------------

The budget of a register-to-register stage at ss, 1.60 V, 100 C is given
below. The SRAM timing rests on a typical-only Liberty view with a 10% derate,
so every figure that depends on it is an estimate at the slow corner.

.. list-table:: Stage budget at ss
   :header-rows: 1

   * - Item
     - Time
   * - Period of ``clk``
     - 12.304 ns
   * - Setup uncertainty
     - -0.37 ns
   * - Clock variation between taps
     - -0.3 ns
   * - Skew between gated and free branches
     - -0.3 ns
   * - Scan flip-flop clock-to-output and setup, loaded
     - -1.2 ns
   * - Logic and wires, after the 5% late derate
     - 9.7 ns

Clock-gate enables get about 8.9 ns, because the gate's setup is 0.43 ns and
the gate sits about 0.9 ns up the tree. A full adder costs about 1.2 ns at ss.

.. list-table:: Port and macro budgets
   :header-rows: 1

   * - Path
     - Budget
   * - North inputs (``in_*``) and ``in_ready``
     - 5.5 ns outside
   * - South outputs (``out_*``) and ``out_ready``
     - 4.9 ns outside
   * - Ring ports
     - 22 ns outside, of the 50 ns period
   * - Test ports
     - 40% of the period of their clock
   * - SRAM read data to capture register
     - about 4.7 ns (half a cycle less the macro's 0.5 ns, the uncertainty
       and the capture setup)
   * - SRAM address and controls
     - a full cycle
   * - Crossings between ``clk`` and ``ring_clk``, and the reset pins
     - at most 12.3 ns, hold not checked

Port delays count from the mean clock arrival at the registers. The SRAM
address and mask pins allow 0.04 ns of transition in Liberty, which no cell
meets at ss. The flow reads a copy of the view without that limit, and the
constraints hold every pin to 0.75 ns instead.

Placement must come within 5% of the period (worst slack no worse than
-0.6 ns at ss in ``func``, with scan, clock gates, derates and uncertainty in)
before routing starts.
