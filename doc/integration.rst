Integration notes
=================

The canceller is a flat hard block for the receiver's strip between the FFT
and channel estimator (north) and the frequency deinterleaver and demapper
(south). This page tells you what you need to place it, connect it, time it
and bring it up. The ports and registers are on the interface page, and the
outline, pins and power grid on the floorplan page.

The figures of the clock, input hold, power and IR drop sections come from
run r6 of release 1.1 (commit c22a916): its routed database, the hand-off
views written from it by ``make signoff``, and the sign-off run of the same
database, which ends in SIGNOFF PASS. The figures of the timing-model check further down come
from eco-4 (RTL f911408, flow 363587c), with close-1's and r1's results
given after them. ``make integration-figures``
prints them again from the views folder and the sign-off report, so you can
refresh the page from the closing run.

Connection
----------

.. list-table::
   :header-rows: 1

   * - Item
     - What you connect
   * - ``clk``
     - The 81.27 MHz core clock at the middle of the north edge
       (x = 2,831.07 um, met2; pin table). Balance your tree to the block's insertion
       delay below.
   * - ``ring_clk``, ``ring_*``
     - The register ring, entering on the west edge and leaving on the east
       edge. The ring clock is asynchronous to ``clk``.
   * - ``in_*``
     - The FFT and channel estimator, on the north edge over the engine
   * - ``out_*``
     - The deinterleaver, on the south edge under the engine
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - The scan controller; inputs on the west edge, outputs on the east
       edge. Chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``.
   * - ``VDD``, ``VSS``
     - The met5 straps of the block, fed at their west and east ends, where
       they meet the neighbours' grid. Signals use met1 to met4 only.

The position, layer and edge of every pin are in the pin table
(``flow/pin_table.rst``), which ``make pin-table`` writes from the final
database. ``flow/pin_order.cfg`` stays the source of the order.

Bring-up
--------

After power-up, hold ``rst_n`` low for at least 8 cycles of ``clk`` and
``ring_rst_n`` low for at least 8 cycles of ``ring_clk``, with both clocks
running. The two resets need no order: both may be released together at
their minimum lengths, since the core takes no configuration set while it
sees ``ring_rst_n`` low.
After ``ring_rst_n`` rises, keep ``ring_in_valid`` low for a quiet time of
4 cycles of ``ring_clk``. A frame that starts in the next cycle is taken.
These are the specification's limits (Interface, section Resets).

Program ``LAMBDA``, ``INIT_DIAG``, ``WEIGHT_MIN`` and ``OUT_SHIFT`` over the
ring and write ``COMMAND`` (bit 0) before or after ``rst_n`` rises. The core
takes the committed set, initialises the state of all 469 groups in about
480 cycles, and then raises ``in_ready``. Carriers can flow from then on, one
every 14 cycles at full rate.

To change the configuration while carriers flow, write the registers and
commit. The new set takes effect at the next carrier with ``in_first``.
Write bit 1 of ``COMMAND`` as well to start from the initial state at that
carrier. Read ``ERRORS``, ``CLAMPS`` and ``UCLAMPS`` to see input errors,
diagonal values that entered a bound of their code, and saturated
off-diagonal values.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
   * - ``in_*`` and ``in_ready``
     - 5.5 ns of the 12.304 ns period
   * - ``out_*`` and ``out_ready``
     - 4.9 ns
   * - ``ring_*``
     - 22 ns of the 50 ns period
   * - Scan ports
     - 40% of the period of their clock (25 MHz in shift)

Budgets count from the mean clock arrival at the block's registers. The
minimum delay outside is 0 ns after that arrival, on every interface.

Clock insertion delay
---------------------

Balance your clock tree to the mean arrival of ``clk`` at the block's
registers. The table gives the arrival midway between the early and the late
(5% derated) arrival, its spread over every register and SRAM clock pin, and
the latest late arrival, which is the figure that the floorplan page's
target of 3.5 ns at ss applies to. r6 meets it with 0.557 ns to spare. At
every corner the earliest pin is a first-stage register of lane 1
(``stage1_imag_rows[128]``), and the latest a lane input register
(``ports[0].copies[0].pick``).

.. list-table:: Insertion delay of ``clk``, r6 (ns)
   :header-rows: 1

   * - Corner
     - Mean
     - Min
     - Max
     - Latest, late
   * - ss, 1.60 V, 100 C
     - 2.581
     - 2.325
     - 2.803
     - 2.943
   * - tt, 1.80 V, 25 C
     - 1.435
     - 1.299
     - 1.556
     - 1.634
   * - ff, 1.95 V, -40 C
     - 0.956
     - 0.869
     - 1.038
     - 1.090

``ring_clk`` reaches its 278 registers with its latest late arrival at a mean
of 3.657 ns at ss (3.562 to 3.775 ns), 2.020 ns at tt and 1.328 ns at ff
(``make insertion-delay``), within the 5.0 ns that the floorplan page derives
from the ring interface.

Input hold
----------

With ideal edges at the data inputs, data that changes exactly at the early
mean clock arrival gives the hold slack below in the timing models. Where it
is negative, your launch path (clock-to-output and wire) must take at least
the amount in the last column after your own clock arrival, if your tree is
balanced to the block's mean. In r6 every slack is positive, so none needs
it.

.. list-table:: Input hold slack with ideal edges, r6 models (ns)
   :header-rows: 1

   * - Inputs
     - ss
     - tt
     - ff
     - You must give
   * - North (``in_*``)
     - 0.574
     - 0.262
     - 0.128
     - nothing
   * - South (``out_ready``)
     - 1.619
     - 0.857
     - 0.532
     - nothing
   * - Ring (``ring_in_*``)
     - 4.021
     - 2.160
     - 1.379
     - nothing
   * - Scan inputs (``scan_in``)
     - 0.674
     - 0.302
     - 0.176
     - nothing

The first views of eco-4 reported a hold WNS of -0.093 ns at ff (-0.096 ns
at ss). That session read the constraints before the parasitics, so the
budgets took their reference register from unannotated timing, and it had
no clock driver.

Power and IR drop
-----------------

The sign-off run of r6 gives 133.9 mW at ss on the workload (mode
``func``). The eight SRAMs take 66.1 mW of it, 49.4%, counted from what
their typical-only Liberty view and the sign-off configuration (6 mW a
macro) state, so the total and the share are estimates. The clock tree
takes 17.6 mW and leakage 0.72 mW.

The static IR drop is 1.45% on ``VDD`` (23.1 mV) and 1.52% on ``VSS``
(24.3 mV), against a limit of 3%, both in the middle of the strip (x of
about 2,860 to 2,880 um), farthest from the feeds. It rests on the SRAM power above and is an estimate as
well. The analysis feeds each net at both ends of its seven met5 straps, at
x = 4.0 um and x = 5,694.94 um:

.. list-table:: Feed points on met5 (y of the strap centres, um)
   :header-rows: 1

   * - Net
     - Straps
   * - ``VDD``
     - 126.75, 282.95, 439.15, 595.35, 751.55, 907.75, 1,063.95
   * - ``VSS``
     - 48.65, 204.85, 361.05, 517.25, 673.45, 829.65, 985.85

You must connect every strap at both ends. A grid fed from one side only was
not analysed.

Hand-off views
--------------

``make views`` writes everything you take into one folder, by default
``build/ccic/views``, from the final database, and ``make
integration-figures`` adds the figures of this page once the sign-off run of
that database is done. ``FLOW_BUILD`` and
``VIEW_DIR`` can be given on the command line to read another build or
write elsewhere, and ``VIEW_RUN`` names the run in the generated files. To
write the views of a build as it stands, without the flow's stages, use
``make -f flow/views.mk``; with ``-j3`` it took about 4 minutes on eco-4.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - How it is made
   * - ``ccic.gds``
     - Layout
     - Copy of ``final.gds``, which ``make gds`` streams from the final DEF
       with the kit's cell and SRAM layouts
   * - ``ccic.lef``
     - Abstract: signal pins on met2 (north and south) and met3 (west and
       east), obstructions over the whole block on li1 to met4, ``VDD`` and
       ``VSS`` as the met5 straps
     - ``write_abstract_lef -bloat_occupied_layers``, with the well and met5
       covers taken out by ``flow/views.tcl``
   * - ``ccic.v``
     - Netlist, without fill, decap and tap cells
     - Copy of ``final.v`` (``make finish``)
   * - ``ccic_max.spef``, ``ccic_nom.spef``, ``ccic_min.spef``
     - Parasitics at the kit's max, nominal and min extraction rules, for ss,
       tt and ff
     - Copies of the finishing stage's OpenRCX extraction
   * - ``ccic_ss_100C_1v60.lib``, ``ccic_tt_025C_1v80.lib``,
       ``ccic_ff_n40C_1v95.lib``
     - Timing model of the functional mode at each corner
     - ``write_timing_model``, one corner a session, corrected as described
       below
   * - ``ccic_func_<corner>.sdc``, ``ccic_shift_<corner>.sdc``
     - Stand-alone constraints of each mode at each corner
     - Written from ``constraints/sky130/func.sdc`` and ``shift.sdc`` with
       measured port delays
   * - ``ccic_pins.rst``
     - Pin table
     - From the database's pins. ``make pin-table`` copies it to
       ``flow/pin_table.rst``.
   * - ``integration_figures.txt``
     - The figures of this page
     - ``make integration-figures`` (``scripts/integration_figures.sh``),
       after the sign-off run of the same database

The abstract keeps the li1 obstruction, because every cell of the block uses
li1 and a top that routes on li1 must not cross it. The met5 cover that the
writer adds is taken out, since it would hide the strap pins from your
router.

The GDS holds the standard-cell fill and decap cells but no metal fill. The
sign-off's DRC of r6 passes with the note that layer density was not
checked, so the block's density has not been judged: run the kit's density
rules and metal fill over the block's area at the chip level.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The repository's constraints take their port budgets from a procedure of the
sign-off tool, which picks a register near the mean clock arrival as the
reference of every port delay. The views folder instead has one SDC for each
mode and corner, with the delays as numbers, so it reads nothing outside the
folder. The numbers differ by corner (the insertion delay of ``clk`` goes
from 1.235 ns at ff to 3.369 ns at ss), and one SDC can state only one value
for a port, so there is a file for each corner. Read the one of your corner
in a session with only that corner loaded.

Each port delay is the budget plus the mean arrival of its clock at the
registers (the SRAMs left out): the late arrival for ``-max`` and the early
one for ``-min``, which is how OpenSTA applies the reference register of the
repository's constraints. An output delay is the budget less that arrival.
The measured means are listed in a comment of each file. The clocks are
propagated without a condition, since the numbers hold only for the built
tree. Every other line is the repository's, comments included.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with only its own corner loaded, because
with several corners loaded the fast model gets the slow corner's
clock-to-output and hides hold misses at the top. The session reads the
corner's stand-alone constraints without their ``set_driving_cell`` lines, so
your own drivers are not counted twice, but each input keeps the slew that
those drivers give. The clock latency inside the block is part of every arc.

``write_timing_model`` sets the constraints' derates aside and keeps only the
latest clock-to-output of each output, so its models read up to 0.62 ns
better than the block on input setup at ss and 0.29 ns better on the south
outputs' hold at ff. ``flow/views.tcl`` corrects both. Each input check takes
the margin of the flat block with its derates, from the input's worst path
to the registers of the arc's clock. Each clocked output gets a second arc
with its earliest clock-to-output, shifted from the first; it carries an
``sdf_cond`` of its own only because OpenSTA keeps one of two arcs that are
otherwise alike. The delay arcs stay nominal, since your session derates
them. The reset inputs keep the writer's values, because their bound is a
``set_max_delay`` without clock latency, which a model can only give as a
setup arc against the clock.

``make check-timing-model`` times the block flat with its SPEF and the
repository's constraints, flat with the stand-alone constraints, and as its
model in a wrapper with the stand-alone constraints as the neighbours, one
corner a session, and compares the worst slack at each interface. The
stand-alone constraints must agree within 0.020 ns, which allows for the
reference register lying off the mean (10.6 ps on the ring at ss). The model
must agree within 0.050 ns on setup at ss, hold at ff and both at tt. That
tolerance holds what a model with single-valued checks cannot follow, such as
a driver whose slew differs from the constraints' ``buf_2``, and it is below
the smallest error that the uncorrected models showed (0.064 ns on the north
inputs' hold at ff).

.. list-table:: Largest judged difference, model against flat, eco-4 (ns)
   :header-rows: 1

   * - Corner
     - Checks
     - Uncorrected model
     - Corrected model
     - Result
   * - ss
     - setup
     - +0.621 (ring inputs)
     - -0.030 (ring inputs)
     - PASS
   * - tt
     - setup and hold
     - +0.413 (south outputs, hold)
     - -0.008 (ring inputs, setup)
     - PASS
   * - ff
     - hold
     - +0.292 (south outputs)
     - +0.001 (ring outputs)
     - PASS

On close-1's views the check passed again at every corner (run by
``scripts/check_timing_model.sh`` on the views that ``make signoff`` wrote):
the largest judged differences were -0.010 ns at ss (south inputs, setup),
+0.008 ns at tt and +0.006 ns at ff (south inputs, hold).

A positive difference means that the model reads better than the block. The
check fails on a missing file, a session that crashes or stops early, and a
report line it cannot read. Given the ff model in place of the ss one, it
failed at ss with the model 2.05 ns better than the block on the north
inputs' setup.

The check covers the functional mode only, like the models. The shift-mode
constraints were compared with the repository's once, by hand, at ss only,
and agreed within 0.011 ns. The check judges no resets and no setup at ff
or hold at ss. It took 2 to 5 minutes on eco-4.

The IHP reference is a synthesis of the same RTL with the IHP wrappers and
constraints (``make ihp-synth``). It has no layout and no views.
