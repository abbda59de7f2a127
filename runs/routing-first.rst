First routed layout
===================

The first pass to GDS ran the netlist of c819112 through every stage with
eight threads, on commits ddbc8ef to 1ef322a of the flow. Slack is at ss in
``func``; hold at ff.

Placement and clock tree
------------------------

place-6 used a placement density of 0.50 instead of 0.60, buffers at every
port and a ``test_mode`` net free for repair. Its repair stage read -0.385 ns
against -0.114 ns for place-5 at 0.60, on the same factor-update paths
(``u_engine.updates[*].factor.pending_value`` to the state registers),
because the engine's cells spread further apart.

The first clock tree on it (cts-2) repaired paths from the ``test_mode`` port
through the reset bypass, which the flow then timed, and ended at -1.378 ns
with every one of its worst paths starting at ``test_mode``. ``test_mode`` is
static within every mode, so the flow now leaves its paths untimed while it
repairs the net (cts-3).

.. code-block:: text

   cts: after repair, slow setup WNS -0.655 ns, TNS -279.77 ns, hold WNS 0.210 ns
   cts: after repair, fast setup WNS 3.924 ns, TNS 0.00 ns, hold WNS 0.041 ns

Global routing
--------------

grt-1 routed cts-3 with adjustments of 0.35, 0.30, 0.10 and 0.10 on met1 to
met4 in 1,011 s, without overflow (met1 36%, met2 27%, met3 28%, met4 10%).
Setup on the routed estimates was 1.4 ns worse than on placement estimates,
and the stage's repair recovered part of it.

.. code-block:: text

   grt: after global routing, slow setup WNS -2.074 ns, TNS -2095.36 ns
   grt: after repair, slow setup WNS -1.345 ns, TNS -611.98 ns, hold WNS 0.318 ns
   grt: final, fast setup WNS 3.807 ns, hold WNS 0.013 ns

The worst paths are engine logic of 40 to 50 gates, whose wires grew with the
spread: ``u_core_config.cfg_out_shift`` through the combiner's output shift
into ``u_combiner.comb_carrier``, the reciprocal's digit stages, and the
factor update. The ring inputs reach the ring node through a chain of ten
buffers, since the ring registers are not at the west end of the strip.

Detailed routing was started from grt-1 although setup was not nearly met,
to measure the rest of the pass; the misses are listed below.

Detailed routing
----------------

droute-1 (1ef322a) placed decap and fill cells and routed met1 to met4 in
2,025 s. The router's markers fell from 69,023 after the first pass to 0
after the ninth.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 69023.
   [INFO DRT-0199]   Number of violations = 38623.
   [INFO DRT-0199]   Number of violations = 328.
   [INFO DRT-0199]   Number of violations = 0.
   droute: 0 router markers after detailed routing

ECO
---

On parasitics that OpenRCX extracted from droute-1 at nominal:

.. code-block:: text

   eco: routed, slow setup WNS -1.012 ns, TNS -296.44 ns, hold WNS 0.270 ns
   eco: routed, fast setup WNS 3.866 ns, TNS 0.00 ns, hold WNS -0.002 ns
   eco: 873 electrical violations before the ECO

Of the slew violations, 428 were antenna diodes on nets that their diodes
loaded. The first ECO round repaired setup to -0.040 ns and hold with 14
buffers, and then stopped in legalization (DPL-0036) because every unchanged
cell was locked and 332 new or resized cells found no site within reach.
Without the locks, legalization left 73 cells unplaced, all of them decap
cells, which ``remove_fillers`` had not removed. A reroute of only the
changed nets then stopped on pins of untouched neighbours (DRT-1231), so
the stage now removes the fill and decap cells by name, legalizes freely and
routes the whole block again from a fresh global route (eco-1, 68dd733).

.. code-block:: text

   eco: 1302 new, resized or moved cells
   eco: wires of 94831 nets removed
   eco: 0 router markers after detailed routing
   eco: done in 2179 s

Final timing
------------

On the OpenRCX parasitics of the final database (nominal rules, both
corners), in the finishing stage:

.. code-block:: text

   finish: slow setup WNS -3.238 ns, TNS -347.60 ns, hold WNS 0.304 ns (extracted)
   finish: fast setup WNS 3.882 ns, TNS 0.00 ns, hold WNS 0.044 ns (extracted)

The repair that the ECO made on routed estimates did not survive the new
route. Its worst path, from ``u_engine.lanes[1].lane_unit.stage2_shift[1]``
to the state registers, loses 1.87 ns in one o21ai_4 whose new wire carries
0.224 pF:

.. code-block:: text

   2    0.224    2.343    1.874   16.273 ^ _088208_/Y (sky130_fd_sc_hd__o21ai_4)
   5    0.231    0.433    0.944   17.220 ^ place30187/X (sky130_fd_sc_hd__buf_12)

The ECO must therefore repair after its route, not before: a second round on
the extracted parasitics of eco-1, whose reroute keeps the nets of untouched
cells, is the next step. The worst hold path at ff, between two fields of the
engine's state registers on the scan path (SCD), has +0.044 ns.

.. list-table:: The pass at each stage (ss setup, ff hold)
   :header-rows: 1

   * - Stage
     - Parasitics
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - cts-3
     - placement estimates
     - -0.655
     - -279.77
     - +0.041
   * - grt-1
     - routed estimates
     - -1.344
     - -678.23
     - +0.013
   * - droute-1
     - extracted
     - -1.012
     - -296.44
     - -0.002
   * - eco-1, before its route
     - routed estimates
     - -0.040
     -
     -
   * - final (eco-1)
     - extracted
     - -3.238
     - -347.60
     - +0.044

Sign-off run of eco-1
---------------------

``signoff run signoff/ccic.toml`` on the final database of eco-1 (commit
ff2450b), eight jobs. The worst setup path at ss and the worst hold path at
ff, from its timing reports:

.. code-block:: text

   Startpoint: u_engine.lanes[1].lane_unit.stage2_shift[0]$_SDFF_PP0_
   Endpoint: u_engine.state.register[3].field_store[8].stored[4]$_DFF_P_
        2  230.5970    2.4107    1.9193   16.5794 ^ _088208_/Y (sky130_fd_sc_hd__o21ai_4)
        5  234.9938    0.4302    0.9493   17.5287 ^ place30187/X (sky130_fd_sc_hd__buf_12)
                                          18.4800   data arrival time
                                          -3.4725   slack (VIOLATED)

   Startpoint: in_estimate[51] (input port clocked by clk)
   Endpoint: u_input.entry[147]$_DFF_P_
                                -0.0415    1.3131   library hold time
                                           0.0283   slack (MET)


.. list-table:: Checks of the sign-off run of eco-1
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, bench, equiv, crossings, grid,
       coverage, macros, placement, parasitics, corners, power (130.0 mW),
       gatesim, constrained, exceptions, sdc, ir (1.48%, 23.7 mV), routing,
       mutants, lvs, drc (2,438 s), goals
   * - fail
     - slack (setup at ss, -3.4725 ns), electrical (slew and capacitance),
       clocks (clock-pin slew at tt, 285.3 ps), antenna (138 nets), rtl (658
       registers whose next states differ in the proof), record (no row in
       runs/signoff.csv yet)
   * - not applicable
     - frozen, rebuilt, levels, faults

The project's own scripts on the same build: ``four_state: PASS`` on
``final.v``, ``scan_shift: PASS`` on ``final.odb`` (after the tracer learned
the delay-buffer cells, ac08e93), ``netlist_match: PASS`` (IHP synthesized
against sky130 final, 11,254 carriers), ``insertion_delay: FAIL`` (3.956 ns
at ss), utilization 46.00% and 51.29%, ``check_kit_files: PASS``. They were
run one by one with the commands that ``make signoff`` uses, not through
``make signoff`` itself.

Placement density 0.60 against 0.50
-----------------------------------

The same flow from a placement density of 0.60 (place-7, in a build folder of
its own) gave -0.206 ns after repair and -0.459 ns after the clock tree,
better than place-6, but -2.416 ns on routed estimates before the global
routing stage's repair, against -2.074 ns for place-6, also without overflow.
The run was stopped there to free the cores for the ECO of droute-1, so its
repaired figure is not known.
