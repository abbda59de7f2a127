# Funchal-CCIC: space-time co-channel interference canceller, sky130

This block cancels co-channel analog TV interference in the four-antenna
ISDB-T (mode 3, 5,617 carriers) car receiver. For every carrier it forms the
MVDR combination of the four antenna branches, with the inverse covariance of
each group of twelve alternate carriers tracked by a rank-1 RLS update in
factored form (P = U D U^H) and kept in eight 512 x 32 SRAMs. It is the
sky130 (sky130hd) second source of a design that shipped on IHP SG13G2; the
IHP reference is synthesized from the same RTL. The core runs at 81.27 MHz
and takes one carrier every 14 cycles.

![Placement of ccic, run place-4](doc/images/placement.png)

The picture shows run place-4 (commit d1d29dd): the engine in the middle,
the two 2 x 2 groups of SRAMs with the capture registers in the channel
between their rows, and the met5 straps in red.

## Targets and results

Figures come from the runs named in the last column; `runs/index.rst` lists
every run. The design is **not signed off**: routing, the clock tree and the
sign-off run have not been reached.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 12.304 ns, placed WNS no worse than -0.6 ns | WNS -0.131 ns, TNS -1.45 ns (placed, ideal clocks) | place-4, d1d29dd |
| Throughput | 78,638 cycles a symbol | 78,638 (RTL, both kits) | bench `workload`, d1d29dd |
| Standard cells | about 37,000 (ceiling 74,000) | 78,960 (75,259 logic) | synthesis of place-4, d1d29dd |
| SRAMs | eight 512 x 32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8` | floorplan, 6fa447b |
| Bit-exact to the reference model | every output | every case, RTL of both kits | bench, d1d29dd |
| Accuracy against floating-point MVDR | within 0.5 dB, 0 to 40 dB | within 0.02 dB | `model/ccic_accuracy.py`, 74c72b4 |
| Starting utilization | 46% | 46% at the floorplan, 49% placed | place-4, d1d29dd |
| Port budgets, uncertainty, derates | the specification's | set in the SDC; `signoff --early` passes on the placed design | CI trial, c797fac |
| Clock insertion delay | at most 3.5 ns at ss | not measured (no clock tree yet) | |
| Hold at ff | no violation | +0.010 ns (ideal clocks) | place-4, d1d29dd |
| Static IR drop | at most 3% a rail | not measured | |
| No control output unknown after reset | four-state simulation | `four_state: PASS`, `in_ready` rises 507 cycles after `rst_n` | `make four-state`, netlist of d1d29dd |
| Scan shift through every chain, 0 in every synchroniser stage | all eight chains | `scan_shift: PASS` (1103 x 6, 1104, 262 flops) | `make scan-shift`, place-4 database |
| IHP and sky130 netlists bit-identical | whole workload | not measured (the RTL of both kits is) | |
| IHP reference synthesis | | 139,050 cells (69,244 logic, 69,800 buffers) | ihp-synth-1, 6fa447b |
| Files that differ between kits | only `rtl/KIT` and `constraints/KIT` | 5 kit files each, 22 shared (design files) | `scripts/check_kit_files.py`, CI |

## What is closed and what is open

Closed:

- The specification, interface, reference model and test cases, the Murphi
  models of the sequencer protocol and the engine pipeline (both pass).
- The full-size RTL of every unit, and the testbench's twelve runs on the RTL
  of both kits, bit-exact against the model.
- Constraints by mode for both kits, synthesis for both kits, the team's
  floorplan, power-grid and placement stages with scan chains.

Open (the misses that have a figure or a missing script are rows of
`signoff/pending`):

- Placed timing meets the -0.6 ns bar at -0.131 ns (place-4) but is not yet
  met; the worst paths start at the sequencer's `issue_slot` fan-out.
- The cell count is 2.1 times the planned 37,000 (`runs/synthesis-first.rst`).
- Clock tree, routing, GDS, the whole sign-off run, IR drop, the gate-level
  comparison of the
  IHP and sky130 netlists, and the hand-off views are not built yet.
- The canceller trains P on carriers that contain the wanted signal, so with
  imperfect channel estimates it loses against plain maximal-ratio combining
  when the interference is weak (`doc/accuracy.rst`).
- Off-diagonal values saturate at +-4 without being counted.
- The placement stage leaves the RTL's tie-low nets of `scan_out` in the
  database, so a netlist written from it drives each `scan_out` bit twice.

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

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make ihp-synth` | ORFS synthesis for each kit, `build/ccic/synth.v`, `build/ccic_ihp/synth.v` |
| `make floorplan pdn place` | the team's stages, `build/ccic/1_floorplan.odb` to `4_repair.odb` |
| `make images` | floorplan and placement pictures |
| `make cases` | the test cases from `model/ccic_cases.py` |
| `make engine-test` | the engine's own bit-exact unit test |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make scan-shift` | the scan shift simulation through the eight chains of the placed design |
| `make four-state` | the four-state Icarus simulation of the synthesized netlist after reset |

A stage reruns only when the content of its inputs or settings changes.
Make `build` a link to a folder outside the checkout if you want the results
kept across checkouts.

## Tools

The project needs the installed tools: `signoff` (the project's sign-off,
version 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in slang front end, Verilator 5, KLayout, Python 3 with NumPy, the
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
last updated after commit ec5ad9f; its CI figures come from a clean-checkout run of c797fac (29 minutes).
