IHP reference synthesis
=======================

The canceller first shipped on IHP SG13G2, and the same RTL is still
synthesized for that kit as a reference. The IHP build uses the shared RTL
with its own two wrappers (``rtl/ihp``): the clock gate on
``sg13g2_slgcp_1`` and a state RAM of four ``RM_IHPSG13_1P_512x64_c2_bm_bist``
macros. It has no floorplan, no layout and no views. Its netlist must give
exactly the outputs of the sky130 netlist, which ``make netlist-match``
checks over the whole workload.

You build it with ``make ihp-synth``, which writes
``build/ccic_ihp/synth.v`` and the cell counts in
``build/ccic_ihp/synth_cells.txt``. The settings are in
``constraints/ihp/synth.mk`` and the constraints in
``constraints/ihp/func.sdc`` and ``constraints/ihp/shift.sdc``.

Settings
--------

The mapping is set as for sky130hd, so that both kits keep the same
registers.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``ABC_AREA``
     - 1
     - Selects the flow's ABC area script, as on sky130hd
   * - ``ADDER_MAP_FILE``
     - empty
     - The kit's adder map is left out, as on sky130hd
   * - ``SYNTH_ARGS``
     - ``-noabc -nordff``
     - ``-nordff`` keeps registers out of memory read ports, so every
       register of the RTL stays a register on both kits
   * - ``SYNTH_HIERARCHICAL``
     - 0
     - Flat, as the block is built
   * - ``SYNTH_SLANG_ARGS``
     - ``--no-implicit-memories``
     - Arrays stay registers, since each state register is written through
       its own clock gate
   * - ``SYNTH_MEMORY_MAX_BITS``
     - 16384
     - The slot tables become ROMs of up to 10 kbit, mapped to logic
   * - ``REMOVE_ABC_BUFFERS``
     - not set
     - It acts only in the flow's floorplan stage, which this build never
       runs. ``flow/ihp_buffers.tcl`` removes the buffers instead.

Buffers
~~~~~~~

ABC's area script buffers heavily on this kit. The flat netlist came out of
Yosys with 72,863 buffers among 144,761 cells, so half of the netlist and
46% of its standard-cell area were buffers. After synthesis the
``ihp-synth`` rule runs ``flow/ihp_buffers.tcl`` in OpenROAD, which does
what ``REMOVE_ABC_BUFFERS`` and the repair after it would do in a layout:

#. ``remove_buffers`` takes out every buffer. The RTL instantiates none, so
   the function is unchanged. The eight ``scan_out`` ports were buffered
   from one tie-low net, which now takes the name ``scan_out[0]``, and the
   other seven ports are joined to it by ``assign`` statements.
#. ``repair_design -pre_placement`` buffers again only where the Liberty
   limits bind at the slow corner (fanout 8, slew and capacitance), with the
   functional constraints loaded and no wire. Clock nets are left for a
   clock tree.

The SRAM Liberty gives the macro outputs a ``max_capacitance`` of
6.4e-14 pF, a unit slip for 64 fF, and ``repair_design`` stops on it
(RSZ-0169). The script therefore leaves the 256 nets from the macro outputs
alone. Each of them drives one capture register. After the repair, no
fanout or slew violation is left, and the only capacitance violations are
those 256 pins. The script fails if any other violation remains.

Size
----

The figures come from ``make ihp-synth`` on a clean clone of e2e6d16, whose
RTL is that of e73939c, the repair of the configuration and status
crossings, the apply rule and ``CLAMPS``. Release 1.1's reference netlist
(run r6, c22a916) was the same file as r2's and r3's, and its figures are
given beside the new ones. Run ``make ihp-synth`` again to refresh them. For release 1.0 (run
r1, RTL ee73d5a) the same target gave 145,402 cells from Yosys (73,170 of
them buffers), 72,232 without buffers, and 78,693 in the reference netlist
(6,461 buffers, 8,059 flip-flops). The area is the sum of the cells'
outlines, which equal their Liberty areas on this kit. One SRAM macro is
784.48 x 191.34 um (150,102 um2).

.. list-table:: IHP reference synthesis of e73939c's RTL (release 1.1 in parentheses)
   :header-rows: 1

   * - Item
     - From Yosys
     - Without buffers
     - Reference netlist
   * - Cells, macros included
     - 146,060 (145,320)
     - 72,456 (72,182)
     - 78,949 (78,673)
   * - Logic cells
     - 72,450 (72,176)
     - 72,450 (72,176)
     - 72,450 (72,176)
   * - Flip-flops (in the logic cells)
     - 8,259 (8,245)
     - 8,259 (8,245)
     - 8,259 (8,245)
   * - Buffers
     - 73,604 (73,138)
     - 0
     - 6,493 (6,491)
   * - Tie cells
     - 2
     - 2
     - 2
   * - Standard-cell area
     - 1.853 mm2 (1.847)
     - 1.003 mm2 (1.000)
     - 1.076 mm2 (1.074)
   * - Area with the four SRAMs
     - 2.453 mm2 (2.448)
     - 1.603 mm2 (1.600)
     - 1.677 mm2 (1.675)

The sign-off's size check counts the cells with buffers and ties aside
(72,450 on e73939c's RTL, 72,176 in release 1.1) and allows 1.5 times the 104,000 cells of the IHP limits. For
comparison, the sky130hd netlist of the RTL freeze has 79,465 cells, of
which 3,675 are buffers (specification, RTL freeze). On the RTL of the
freeze, the same rule gives 78,008 cells, of which 71,628 are logic cells
(7,990 of them flip-flops) and 6,374 buffers, and 1.057 mm2 of standard
cells.

Cells by unit
~~~~~~~~~~~~~

A flat netlist keeps the RTL's names only on registers, so the split by unit
comes from a second synthesis with the hierarchy kept (``make
cells-by-unit``, ``scripts/cells_by_unit.sh``). Each unit then keeps its
boundary, and logic is neither shared nor merged across units. The totals
therefore come out above those of a flat synthesis of the same RTL: 78,934
cells without buffers against 71,628, and 8,084 flip-flops against 7,990,
because the flat synthesis merges equal registers across the lanes. Cells
and area in the table leave out the buffers, which are counted apart, and
the four SRAMs, which belong to the state bank. The table comes from ``make
cells-by-unit UNIT_COMMIT=e51551d``, whose RTL equals that of the RTL freeze
(f911408), with the settings above.

.. list-table:: Cells by unit, IHP SG13G2, hierarchical synthesis of e51551d
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Buffers
     - Area (um2)
   * - Input stage
     - 1,868
     - 645
     - 50
     - 44,003
   * - Sequencer
     - 1,605
     - 211
     - 178
     - 23,415
   * - State bank
     - 1,183
     - 791
     - 31
     - 42,417
   * - Engine, lane 0
     - 7,299
     - 362
     - 444
     - 84,108
   * - Engine, lane 1
     - 7,245
     - 362
     - 441
     - 83,670
   * - Engine, lane 2
     - 7,245
     - 362
     - 441
     - 83,670
   * - Engine, lane 3
     - 7,245
     - 362
     - 441
     - 83,670
   * - Engine, block sum 0
     - 4,172
     - 305
     - 281
     - 49,348
   * - Engine, block sum 1
     - 2,702
     - 223
     - 174
     - 32,742
   * - Engine, reciprocal
     - 5,814
     - 374
     - 419
     - 66,288
   * - Engine, state registers
     - 12,736
     - 1,024
     - 1,561
     - 141,853
   * - Engine, slot control
     - 383
     - 73
     - 10
     - 6,247
   * - Engine, register file, operand networks and updates
     - 14,957
     - 2,188
     - 1,534
     - 217,262
   * - Combiner
     - 2,027
     - 59
     - 141
     - 19,575
   * - Output stage
     - 829
     - 273
     - 48
     - 18,245
   * - Configuration
     - 617
     - 105
     - 37
     - 9,506
   * - Ring node
     - 623
     - 162
     - 19
     - 11,703
   * - Crossings, configuration
     - 150
     - 119
     - 0
     - 6,116
   * - Crossings, status
     - 211
     - 78
     - 13
     - 5,222
   * - Reset synchronisers
     - 22
     - 6
     - 0
     - 439
   * - Top level
     - 1
     - 0
     - 8
     - 7
   * - Total
     - 78,934
     - 8,084
     - 6,271
     - 1,029,506

The engine holds 88% of the cells. Its four lanes take 37%, the state
registers 16% and the register file with the operand networks 19%.

Timing with no wires
--------------------

``make ihp-timing`` times the reference netlist in OpenSTA, one session for
each mode and corner, with the IHP constraints as they are written. The slow
corner is ``sg13g2_stdcell_slow_1p08V_125C`` with the SRAM's
``slow_1p08V_125C`` view, and the fast corner
``sg13g2_stdcell_fast_1p32V_m40C`` with the SRAM's ``fast_1p32V_m55C`` view.
Clocks are ideal. No wire load model is set, and the IHP Liberty names no
default one, so each net's load is the capacitance of its pins. The
script prints the figures below and fails if a report is missing or its
summary line cannot be read. Reports are in ``build/ccic_ihp/timing``.
The figures of e73939c's RTL come from ``make ihp-timing`` on the clone of
e2e6d16 named under Size.

.. list-table:: Worst slack in ns, reference netlist of e73939c's RTL (release 1.1's netlist, r2 and r6, in parentheses)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Failing hold endpoints
   * - func
     - slow
     - +4.991 (+4.991)
     - -0.821 (-0.821)
     - 292 (292)
   * - func
     - fast
     - +6.045 (+6.045)
     - -0.342 (-0.342)
     - 729 (729)
   * - shift
     - slow
     - +11.648 (+11.712)
     - +0.010 (+0.010)
     - 0 (0)
   * - shift
     - fast
     - +12.032 (+12.058)
     - -0.026 (-0.026)
     - 429 (429)

No setup endpoint fails. The hold misses are of two kinds, and both are
what hold repair mends once a clock tree exists:

* In ``func``, the SRAM's write data, address and read and write enables
  come straight from their registers, and the macro asks for 1.0 ns of hold
  at the slow corner. These are all 292 misses at slow and 300 of the 729
  at fast.
* At the fast corner in both modes, 429 inputs with a minimum delay of 0 ns
  reach a register or a clock gate with no cell between (``ring_in_data`` to
  ``u_ring_node.word``, for example) and miss by up to 26 ps.

With no wires, the figures leave out:

* wire capacitance and resistance, and the slew they cost;
* the clock tree, so there is no insertion delay, skew or clock-gate delay,
  and the port budgets count from an ideal edge;
* the placement's repair and sizing, the port buffers and every hold buffer;
* scan, since the IHP reference inserts none (its ``scan_out`` ports are
  tied low), and with it the scan multiplexer at every register input;
* the typical corner, which ``make ihp-timing`` does not run.

The setup slack is therefore an upper bound on what a layout would reach.
The reference netlist of 3160c2a, before the lane's third stage, gave the
same eight figures.

Netlist match
-------------

``make signoff`` in run r2 ran ``make netlist-match`` on the reference
netlist against the sky130 final netlist of the same RTL (f352f3c). It
passed:

.. code-block:: text

   netlist_match: ihp stream against out.hex, all 11254 outputs match
   netlist_match: ihp in Icarus against out.hex, all 100 outputs match
   netlist_match: sky130 stream against out.hex, all 11254 outputs match
   netlist_match: sky130 in Icarus against out.hex, all 100 outputs match
   netlist_match: sky130 stream against the IHP stream, all 11254 outputs match
   netlist_match: PASS

On the RTL of e73939c, in run r9, the script failed. The reference netlist's
Verilator run gave every output, but its Icarus run stopped after two
carriers, and the sky130 final netlist was not reached:

.. code-block:: text

   netlist_match: ihp stream against out.hex, all 11254 outputs match
   netlist_match: FAIL ihp: in Icarus, no output for 20000 cycles, 0 of 100 outputs seen, 2 carriers taken

The cause is the Icarus run's four-state evaluation, not the netlist:
``u_input.read_pointer`` has a synchronous reset that synthesis folds into
``~((Q & a) | (~Q & ~b))`` ahead of its D pin. During a reset ``a`` is 1
and ``b`` is 0, so D is 0 for either value of Q, but Icarus gives X while Q
is X, and the flop stays X through every reset. The script's Icarus run
now gives each flop with a synchronous reset a random start value while
the resets are held (verification page, Netlist checks). In run r10, on
the reference netlist and the sky130 final netlist of e73939c's RTL, it
passes:

.. code-block:: text

   netlist_match: ihp stream against out.hex, all 11254 outputs match
   netlist_match: ihp in Icarus against out.hex, all 100 outputs match
   netlist_match: sky130 stream against out.hex, all 11254 outputs match
   netlist_match: sky130 in Icarus against out.hex, all 100 outputs match
   netlist_match: sky130 stream against the IHP stream, all 11254 outputs match
   netlist_match: PASS

Sign-off checks
---------------

The IHP configuration (``signoff/ccic_ihp.toml``) was run with
``--only lock,design,bench,coverage,mutants,size,goals`` on the reference
netlist and the RTL of run r2 (f352f3c), the set that ``make signoff`` runs
on this build. The IHP build has no layout and no final netlist, so the
checks that need either were not run.

All seven checks passed, and the verdict was SIGNOFF PARTIAL because of the
checks left out.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - pass, 3 of 3 items
   * - design
     - pass, 14 of 14 items
   * - size
     - pass, 72,176 cells, buffers and ties aside (at most 156,000), every
       cell type mapped; ``synth_cells`` 78,669
   * - bench
     - pass, 16 of 16 items
   * - coverage
     - pass, 99.68% of lines and 97.22% of branches
   * - mutants
     - pass, 27 of 30 caught and 19 of 20 in control logic; three more
       were proved equivalent and not counted
   * - goals
     - pass, ``bench_symbol_cycles`` 78,638 (at most 78,638)

Four mutants survived the bench in r2. The verification page (Coverage and mutants) gives
the test or the equivalence argument for each:

* ``rtl/ccic_state_regs.sv`` line 72, bit 4 of a constant inverted in the
  address of ``u_engine.state.direct_word``;
* ``rtl/ccic_combiner.sv`` line 80, bit 6 of the sum stuck at 1 in the
  sign test of ``u_combiner.weight``;
* ``rtl/ccic_cmac_lane.sv`` line 173, bit 0 of a constant inverted in
  ``i >= int'(top)`` in ``u_engine.lanes[2].lane_unit.out_step``, which the
  engine unit test's directed carriers and ``make lane-proof`` catch but the
  bench does not;
* ``rtl/ccic_engine.sv`` line 229, the register-kind compare of the lane
  tag stuck at 1 in ``u_engine.register_file[8].write``.

The first, second and fourth are argued equivalent there, the second and
fourth with a script each (``tests/mutants/weight_sign.sh``,
``tests/mutants/register_kind.py``); no test can catch an equivalent
mutant, and the sign-off's proofs time out on them on the whole design.

The run was the ``signoff run signoff/ccic_ihp.toml --only
lock,design,bench,coverage,mutants,size,goals`` of r2's ``make signoff``.
