# Funchal-CCIC: space-time co-channel interference canceller, sky130

This block cancels co-channel analog TV interference in the four-antenna
ISDB-T (mode 3, 5,617 carriers) car receiver. For every carrier it forms the
MVDR combination of the four antenna branches, with the inverse covariance of
each group of twelve alternate carriers tracked by a rank-1 RLS update in
factored form (P = U D U^H) and kept in eight 512 x 32 SRAMs. It is the
sky130 (sky130hd) second source of a design that shipped on IHP SG13G2; the
IHP reference is synthesized from the same RTL. The core runs at 81.27 MHz
and takes one carrier every 14 cycles.

![Routed layout of ccic, run eco-1](doc/images/routed.png)

The picture shows the routed layout of run eco-1 (commit ff2450b): the
engine in the middle with most of the met2 (green) and met3 (orange)
wiring, the two 2 x 2 groups of SRAMs (purple, their met4 pins and
obstructions) with the capture and write registers in the channel between
their rows, and the met5 straps in red. Fill and decap cells are left out of
the picture.

## Targets and results

Figures come from the runs named in the last column; `runs/index.rst` lists
every run. The design is **not signed off**: the first whole sign-off run
(`make signoff` on eco-1) ends in SIGNOFF FAIL, with every miss listed in
`signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 12.304 ns | setup WNS -3.47 ns, 1,088 of 17,595 endpoints, TNS -509.7 ns (sign-off, extracted) | eco-1, ff2450b |
| Hold | no violation at any corner | met at every corner and mode (sign-off); +0.044 ns at ff in the flow | eco-1, ff2450b |
| Throughput | 78,638 cycles a symbol | 78,638 (RTL, both kits) | bench `workload`, c819112 |
| Standard cells | about 37,000 planned; sign-off allows 1.5 x 74,000 synthesized | 79,804 synthesized (76,021 logic); 113,526 placed, fill, decap and taps aside | synth-2, c819112; eco-1 |
| SRAMs | eight 512 x 32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8` | floorplan |
| Bit-exact to the reference model | every output | every case, RTL of both kits | bench, c819112 |
| IHP and sky130 netlists bit-identical | whole workload | `netlist_match: PASS`, 11,254 carriers, IHP synthesized against sky130 final | `make netlist-match`, eco-1 |
| Accuracy against floating-point MVDR | within 0.5 dB, 0 to 40 dB | within 0.02 dB | `model/ccic_accuracy.py`, 74c72b4 |
| Utilization | 46% at the floorplan | 46.00% at the floorplan, 51.29% on the final layout | `make utilization`, eco-1 |
| Clock insertion delay | at most 3.5 ns at ss | 3.956 ns at ss, 2.284 ns at tt, 1.580 ns at ff; clock-tree slew at most 0.509 ns | `make insertion-delay`, eco-1 |
| Clock-pin slew at tt | at most 150 ps | 285 ps, 730 of 7,998 pins over | sign-off, eco-1 |
| Routing | no router marker, open or short, met1 to met4 | passes (sign-off `routing`) | eco-1, ff2450b |
| Antennas | none | 138 nets on met3 | sign-off, eco-1 |
| DRC | the kit's deck clean | passes (sign-off `drc`, density not checked) | eco-1, ff2450b |
| LVS | clean | passes (sign-off `lvs`) | eco-1, ff2450b |
| Static IR drop | at most 3% a rail at ss, fed at the met5 strap ends | 1.48% (23.7 mV) | sign-off `ir`, eco-1 |
| Power at ss on the workload | | 130.0 mW, of which the SRAMs 66.1 mW (6 mW each as specified, plus Liberty) | sign-off `power`, eco-1 |
| Proof of the final netlist | against the synthesized netlist and the RTL | equal to the synthesized netlist; against the RTL 658 registers differ | sign-off `equiv`, `rtl`, eco-1 |
| No control output unknown after reset | four-state simulation | `four_state: PASS` on the final netlist | `make four-state` on `final.v`, eco-1 |
| Scan shift through every chain, 0 in every synchroniser stage | all eight chains | `scan_shift: PASS` on the final database (1105 x 6, 1106, 262 flops) | `scan_shift.sh final.odb`, eco-1 |
| Files that differ between kits | only `rtl/KIT` and `constraints/KIT` | 5 kit files each, 22 shared | `scripts/check_kit_files.py`, eco-1 |

## What is closed and what is open

Closed:

- The specification, interface, reference model and test cases, the Murphi
  models of the sequencer protocol and the engine pipeline (both pass).
- The full-size RTL of every unit, and the testbench's twelve runs on the RTL
  of both kits, bit-exact against the model; coverage 97.9% of lines and
  93.9% of branches, mutants 28 of 30 and 18 of 20.
- Constraints by mode for both kits, synthesis for both kits, and the team's
  stages from floorplan to GDS: power grid, placement with scan chains, the
  designed clock spine, global and detailed routing, ECO and finishing.
- The project's own scripts: scan shift, four-state, insertion delay and
  clock-path slew, utilization, the workload on both netlists, and the kit
  file check.

Open (each miss is a row of `signoff/pending`, with its figure and cause):

- Setup at ss misses by 3.47 ns after the ECO, whose second route undid its
  repair; before that route the ECO had reached -0.040 ns on routed
  estimates. The ECO must repair after its route (`runs/routing-first.rst`).
- Slew and capacitance limits (1,161 pins at ss), the clock-pin slew at tt
  (285 ps against 150), antennas (138 nets) and the insertion delay (3.956 ns
  against 3.5) miss.
- The sign-off's proof of the final netlist against the RTL finds 658
  registers of lanes 2 and 3 whose next states differ; the bench on the
  final netlist and the workload on both netlists pass, and the cause is not
  found yet.
- The cell count is 2.2 times the planned 37,000 (`runs/synthesis-first.rst`).
- The RTL is not frozen: the full pass calls for changes to the engine's
  longest paths (the combiner's output shift from `cfg_out_shift`, the
  reciprocal's digit stages and the factor update).
- The hand-off views (LEF, Liberty for each corner, SDC) are not written.
- The canceller trains P on carriers that contain the wanted signal, so with
  imperfect channel estimates it loses against plain maximal-ratio combining
  when the interference is weak (`doc/accuracy.rst`).
- Off-diagonal values saturate at +-4 without being counted.
- Four mutants survive with no test yet, one of them new in the direct state
  read (`doc/verification.rst`).

The block is flat, so flat timing across a hierarchy has nothing to judge.

## Building and testing

The test command, which CI runs on a clean checkout:

    make -j3 ci

It checks that the committed cases match the model, runs the model's
self-checks, checks that the two kits' design files differ only under
`rtl/KIT` and `constraints/KIT` (`scripts/check_kit_files.py`), runs `signoff run --only lock,design,bench,coverage,mutants`
on `ccic` and `--only lock,design,bench` on `ccic_ihp`, takes `ccic` through
synthesis, floorplan, power grid and global placement with the CI checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), runs `signoff run --early` on the placed `ccic` and on
the synthesized `ccic_ihp`, and holds the placed design to the floorplan and
scan targets (`scripts/check_floorplan.tcl`).

The whole sign-off, which rebuilds every stage that is out of date and takes
about three hours from a clean checkout on eight cores:

    make signoff

It runs `signoff run signoff/ccic.toml` (both modes, all three corners), the
RTL and netlist checks of `signoff/ccic_ihp.toml` (the IHP reference has no
layout), and the project's own scripts, each of which ends with PASS or FAIL
(`build/signoff/own_checks.txt`). For the figures above, the sign-off
command and each of the project's scripts were run one by one, with the same
commands, on the build of eco-1; the stages to GDS took about two hours and
the sign-off run 41 minutes.

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make ihp-synth` | ORFS synthesis for each kit, `build/ccic/synth.v`, `build/ccic_ihp/synth.v` |
| `make floorplan pdn place repair` | the team's stages, `build/ccic/1_floorplan.odb` to `4_repair.odb` |
| `make cts` | the clock spine, gate cloning and local trees, repair with propagated clocks, `5_cts.odb` |
| `make grt droute` | global routing with repair and antennas (`6_grt.odb`), fill and detailed routing (`7_route.odb`) |
| `make eco finish gds` | repair on extracted parasitics and a new route (`8_eco.odb`), the final database, DEF, netlist and SPEF, the GDS |
| `make images` | floorplan, placement and routed pictures |
| `make four-state` | the four-state Icarus simulation of the synthesized netlist after reset |
| `make scan-shift` | the scan shift simulation through the eight chains of the placed design |
| `make netlist-match` | the workload on the IHP and sky130 final netlists, bit for bit |
| `make insertion-delay` | clock insertion delay and clock-path slew at each corner and mode |
| `make utilization` | utilization at the floorplan and on the final layout |
| `make cases` | the test cases from `model/ccic_cases.py` |
| `make engine-test` | the engine's own bit-exact unit test |
| `make model` | the Murphi models (outside CI, about five minutes) |

A stage reruns only when the content of its inputs or settings changes.
Make `build` a link to a folder outside the checkout if you want the results
kept across checkouts.

## Tools

The project needs the installed tools: `signoff` (the project's sign-off,
version 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in slang front end, Verilator 5, Icarus Verilog (`four-state`, `netlist-match`), KLayout, Python 3 with NumPy, the
sky130A and ihp-sg13g2 kits (`$PDK_ROOT`), and rumur for `make model`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL shared by both kits; `rtl/sky130/` and `rtl/ihp/` hold the RAM and clock-gate wrappers |
| `constraints/` | SDC for `func` and `shift` and the synthesis settings, one folder for each kit |
| `flow/` | the stages after synthesis, the pin order, the make rules |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact model, stimulus, case writer, slot-table generator, Murphi models |
| `tests/` | cases written by the model, the engine and unit tests, the model's self-checks |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `designs/` | the design files that sign-off reads |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

The figures above are from the commits named in the table; this README was
last updated after the sign-off run of eco-1 (commit ff2450b); its CI figures come from a clean-checkout run of b2ad323 (25 minutes).
