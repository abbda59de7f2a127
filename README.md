# Funchal-CCIC: space-time co-channel interference canceller, sky130

This block cancels co-channel analog TV interference in the four-antenna
ISDB-T (mode 3, 5,617 carriers) car receiver. For every carrier it forms the
MVDR combination of the four antenna branches, with the inverse covariance of
each group of twelve alternate carriers tracked by a rank-1 RLS update in
factored form (P = U D U^H) and kept in eight 512 x 32 SRAMs. It is the
sky130 (sky130hd) second source of a design that shipped on IHP SG13G2; the
IHP reference is synthesized from the same RTL. The core runs at 81.27 MHz
and takes one carrier every 14 cycles.

![Routed layout of ccic, release 1.0 (run r1)](doc/images/routed.png)

The picture shows the routed layout of release 1.0 (run r1, commit 5fe10fd,
RTL ee73d5a): the engine in the middle, the carrier input pins over 600 um
at the middle of the north edge, the two 2 x 2 groups of SRAMs (purple) with
the capture and write registers in the channel between their rows, and the
met5 straps in red. Fill and decap cells are left out of the picture.

## Release 1.0

Release 1.0 is the result of run r1: a clean clone of ee73d5a with an empty
build folder, brought forward to 5fe10fd as the flow's fixes landed
(each stage ran once on its final inputs, apart from global routing,
detailed routing and the first ECO round, which ran again after the fixes
listed in `runs/closure.rst`), and then `make signoff THREADS=8
VIEW_RUN=r1 SIGNOFF_RECORD=--record`. Every figure below comes from r1 unless
its row names another run.

**The block is not signed off.** The sign-off of r1 ends in
`SIGNOFF OPEN ccic (not signed off): 26 passed; open: antenna, slack, electrical`. The IHP reference's run (`lock,design,bench,coverage,mutants,size,goals`) passes all 7 of its checks (SIGNOFF PARTIAL, since the reference has no layout). Of the own scripts, `insertion_delay` fails and the other six pass, so `make signoff` exits with an error. Every miss stands under a row of
`signoff/pending` with its figure and cause, and `signoff run
signoff/ccic.toml --release` was not run, since items are open.

## Since release 1.0

Release 1.1 has not been made. The work towards it has landed in parts, and
run r2 took most of it through one untouched `make signoff` (a clean clone
of f352f3c with an empty build folder, `THREADS=8 VIEW_RUN=r2
SIGNOFF_RECORD=--record`). The targets table below is still release 1.0's;
r2's figures are here and in `runs/after-release-1.rst`, whose other
sections and `runs/parasitics.rst` hold the trials. `runs/signoff.csv` is
renewed from r2.

r2 ends in `SIGNOFF FAIL ccic (not signed off): 26 passed; failed: antenna;
open: slack, electrical`. Its sky130 sign-off was stopped by the kernel's
out-of-memory handler while trials ran beside it and was run again alone on
the same build with the same command. The antenna check fails only because
the pending row that r1's two nets needed now has nothing under it: r2 has
no antenna net. The IHP reference passes its 7 checks (SIGNOFF PARTIAL), and
of the own scripts only `insertion_delay` fails.

| Figure at ss (hold at ff) | r1 | r2 |
|---|---|---|
| Setup | -0.335 ns, 43 endpoints | -0.104 ns, 5 endpoints (a lane's input picks into its first stage) |
| Hold | +0.048 ns | +0.053 ns |
| Antenna nets | 2 | 0 |
| Pins over the 0.75 ns slew limit | 24 | 10 (the taps of engine column 5, 0.79 ns) |
| Capacitance | met | one SRAM output, 31.8 fF against 27.6 fF |
| `clk` latest sink, spread | 3.937 ns, 1.668 ns | 3.253 ns, 0.904 ns |
| `ring_clk` latest sink | 3.535 ns | 3.777 ns |

Landed in r2 (f352f3c): the flow's own tree of `clk` (90146cc, six cells to
every sink), the slow corner's placement wire RC fitted to r1 (42ae088), the
lane's third stage within the stage budget at the same latency (dba910d,
with the lane proof in CI), and the new order of global routing and the ECO
(cf03751). Landed after r2, from its results and the trials beside it:

- A second ECO round is in the default flow (5450edf). On r2's final
  database it changed 3 cells and 13 nets and ended at +0.053 ns at ss and
  +0.055 ns of hold at ff, extracted (trial r2eco).
- The ECO buffers a driver over its capacitance limit that has no stronger
  cell, such as an SRAM output, at its pin; on r2's final database (trial
  r2cap) the capacitance miss is gone and the timing is that of r2eco.
- The tree's balancing stops a driver before any pin below it ends after
  its level's latest, and regions are clustered within 300 um (4449b40):
  on tr1's placement the spread on estimates went from 0.46 to 0.39 ns.
- Global routing is resistance-aware (222aa97): the tree's long nets now
  keep to met3 and met4, where r2's ran up to 1,048 um on met1. Routed
  trial tr2 (r1's RTL) then reads a spread of 0.739 ns, no tree pin over the
  slew limit and a latest sink of 3.105 ns, with both macro groups about
  0.3 ns early against the estimates.
- The clock wire RC at ss is fitted again on tr2's route (44c379d), 0.33
  instead of 0.48 ohm/um; on it the stage balances the macro groups with the
  engine columns on estimates (spread 0.393 ns). Routed trial tr3 (the same
  placement, 8 threads) then reads a spread of 0.623 ns on extraction,
  0.023 ns over the budget, a latest sink of 3.118 ns and no tree pin over
  the slew limit; the groups are still 0.15 to 0.19 ns early.
- Review rows T12 to T22 (`doc/design_review.rst`) cover the last two
  changes; their fixes are in 333f29d.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 12.304 ns | setup WNS -0.335 ns, 43 of 18,297 endpoints, 6.64 ns in all, lanes and sequencer into the engine's state registers | r1, 5fe10fd |
| Hold | no violation at any corner | met: +0.048 ns at ff, +0.112 ns at tt, +0.259 ns at ss, both modes | r1, 5fe10fd |
| Throughput | 78,638 cycles a symbol | 78,638 (RTL, both kits) | sign-off `bench`, r1 |
| Standard cells | plan corrected to the freeze's 79,465 (mission estimate about 37,000) | 79,965 synthesized (76,199 logic, 8,059 flip-flops); 104,147 placed, taps, decap and fill aside | r1 (RTL ee73d5a) |
| SRAMs | eight 512 x 32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8` | floorplan |
| Bit-exact to the reference model | every output | 16 of 16 bench items on the RTL of both kits, 24 of 24 gate-level runs on the synthesized and final netlists; cold starts pass for 200 of 200 start states in each reset run; engine unit test passes on 1,915 carriers | sign-off `bench`, `gatesim`, r1; `make cold-start-sweep`, ee73d5a; `make engine-test`, 6dccae9 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | lines 98.93%, branches 94.94%; 28 of 30, 19 of 20 (the three survivors shown equivalent in `doc/verification.rst`) | sign-off `coverage`, `mutants`, r1 |
| IHP and sky130 netlists bit-identical | whole workload | `netlist_match: PASS`, all 11,254 outputs, IHP synthesized against sky130 final | `make signoff`, r1 |
| Accuracy against floating-point MVDR | within 0.5 dB | within 0.01 dB at 0 to 40 dB; 0.73 dB with u saturated at 46 dB on one branch, so the accuracy run ends FAIL | `model/ccic_accuracy.py`, 6dccae9 |
| Utilization | 46% at the floorplan | 46.08% at the floorplan, 51.46% on the final layout | `make signoff`, r1 |
| Core clock insertion delay | at most 3.5 ns at ss (ring_clk 5.0 ns, derived in the floorplan page) | clk 3.937 ns at ss (spread 2.269 to 3.937 ns, mean 3.530 ns), 2.182 ns at tt, 1.412 ns at ff; ring_clk 3.535 ns at ss; clock-tree slew at most 0.541 ns at ss | `make signoff`, r1 |
| Clock-pin slew at tt | at most 150 ps | 149 ps | sign-off `clocks`, r1 |
| Port-register skew | at most 0.5 ns | 0.401 ns at ss, 0.205 ns at tt, 0.134 ns at ff | sign-off `clocks`, r1 |
| Slew and capacitance | Liberty's and 0.75 ns | 24 pins over the slew limit at ss (close-1: 182), worst 0.952 ns; 0 at tt and ff; capacitance and fanout met | sign-off `electrical`, r1 |
| Routing, DRC, LVS | clean | clean: 0 router markers, 0 DRC errors, LVS passes | sign-off `routing`, `drc`, `lvs`, r1 |
| Antennas | none | 2 nets on met1 (close-1: 4) | sign-off `antenna`, r1 |
| Static IR drop | at most 3% a rail at ss, fed at the met5 strap ends | 1.51% on VDD, 1.60% on VSS (25.6 mV) | sign-off `ir`, r1 |
| Power at ss on the workload | | 137.2 mW, of which the SRAMs 66.1 mW (an estimate: typical-only SRAM model) | sign-off `power`, r1 |
| Proof of the final netlist | against the synthesized netlist and the RTL | both pass (`equiv`, `rtl`); 76 of 25,130 register compare points rest on 20,000 random cycles rather than a proof | sign-off, r1 |
| No control output unknown after reset | four-state simulation | `four_state: PASS` | `make signoff`, r1 |
| Scan shift through every chain | all eight chains | `scan_shift: PASS` | `make signoff`, r1 |
| Timing models against flat timing | within 0.050 ns at ss, tt and ff | `check_timing_model: PASS`; largest judged differences -0.014 ns at ss, +0.012 ns at tt, +0.006 ns at ff | `make signoff`, r1 |
| Files that differ between kits | only `rtl/KIT` and `constraints/KIT` | 22 shared files, 5 kit files each (`check_kit_files: PASS`) | `make signoff`, r1 |

## What is closed and what is open

Closed:

- The specification, interface, reference model and test cases, the Murphi
  models of the sequencer protocol and the engine pipeline (both pass).
- The full-size RTL of every unit, and the testbench's twelve runs on the
  RTL of both kits and on the synthesized and final netlists, bit-exact
  against the model. The reset sweeps over the configuration and status
  transfers, the cold starts from random register states and the first
  accesses after each reset are in the runs (`doc/verification.rst`).
- Reset order: the core takes no configuration set while it sees
  `ring_rst_n` low, so both resets may be released together at their
  minimum lengths (ee73d5a). The ring run's cold start, which failed for 16
  of 200 start states, passes for all 200, as do the other three reset runs.
- Coverage (98.93% of lines, 94.94% of branches) and mutants (28 of 30, 19
  of 20); the three survivors are shown equivalent.
- The register-pairing proof of the final netlist against the RTL (`rtl`)
  and the equivalence of the final and synthesized netlists (`equiv`).
- Hold at every corner and mode, port-register skew, routing, DRC, LVS,
  parasitics, IR drop, crossings and every constraint check of the
  sign-off.
- The review's F4 (`LAMBDA` clamped at 0x7FEC) and F2 (u in Q3.12, `UCLAMPS`
  counts saturations, `CLAMPS` counts entries into a bound).
- Constraints by mode for both kits, synthesis for both kits (the IHP
  reference without ABC's buffers, `doc/ihp_reference.rst`), and the team's
  stages from floorplan to GDS.
- The hand-off views (`make views`) and the integration notes
  (`doc/integration.rst`); the timing models are checked against flat
  timing of the block in the sign-off run.
- The project's own scripts `four_state`, `scan_shift`, `utilization`,
  `netlist_match`, `check_kit_files` and `check_timing_model` pass on r1
  and on r2 (`insertion_delay` fails, below), and `make signoff` completes
  whole on this machine at 8 threads when nothing else runs beside it.
- `runs/signoff.csv` renewed from r2 with `--record`.

Open (each a row of `signoff/pending`):

- Setup at ss misses by 0.104 ns on 5 endpoints in r2 (r1: 0.335 ns on 43),
  on paths from a lane's input pick registers into its first stage. The
  ECO reached +0.052 ns before its route and lost 0.15 ns to the route and
  its antenna rounds; a second round on r2's result reaches +0.053 ns
  extracted (trial r2eco) and is now in the default flow (5450edf), but no
  sign-off has run on it.
- Clock spread: `clk` reaches 3.253 ns at ss in r2, within the 3.5 ns
  limit (r1: 3.937 ns), but spreads over 0.904 ns against the stage
  budget's 0.6 ns, so `make insertion-delay` fails. The macro groups come
  out early on extraction because the tree's long nets ran on met1 (r2) or,
  once the global route kept them on met3 and met4, because the clock wire
  RC was fitted to r1's met1 routes (trial tr2: 0.739 ns). With both fixed
  (222aa97, 44c379d), routed trial tr3 reads 0.623 ns, still 0.023 ns over. `ring_clk` reaches 3.777 ns against its 5.0 ns.
- Slew at ss: 10 pins over 0.75 ns in r2, the tap inputs of engine column 5
  (0.79 ns), whose net also ran on met1 and met2; 0 at tt and ff. tr2, with
  the resistance-aware route, has no tree pin over the limit.
- Capacitance: one SRAM output over its limit in r2 (31.8 fF against
  27.6 fF); the ECO now buffers such a pin.
- Antennas: r2 has none; the pending row for r1's two nets is removed.
- Accuracy: the canceller trains P on carriers that contain the wanted
  signal, so it is worse than maximal-ratio combining at 0, 20 and 30 dB
  (output error -7.62, -7.61 and -7.72 dB against -24.09, -23.06 and
  -18.42 dB) and better only on the carriers that a 40 dB interferer hits
  (-8.41 against +0.09 dB). The weight is about (1 - lambda) g / (1 + g) for
  an output SINR g, its scale follows `LAMBDA`, and it starts 20 to 34 dB
  above its steady value after an initialisation, so it serves only as a
  relative figure within one `LAMBDA`. With two dead branches and the
  interferer 26 dB stronger on one branch than another, u saturates in
  Q3.12 and the canceller loses 0.73 dB against floating point, over the
  0.5 dB allowed (`doc/accuracy.rst`, review rows F1 to F4).
- The cell count is 2.2 times the mission's estimate of 37,000; the plan is
  corrected to the freeze's count (`doc/specification.rst`, RTL freeze).
- CI took 21.2 minutes on a clean checkout of 82d20a4 (7ba7450: 23.2),
  against the aim of 20; synthesis and global placement take most of it.
- Release 1.1 has not been made, and `signoff run signoff/ccic.toml
  --release` has not been run. r2 is not a release: it lacks every change
  after f352f3c listed above.
- The engine's placement from its data flow was tried with regions and left
  to the placer (floorplan page, Engine placement).
- Review row T15: the cap on the latest pin, not the 20 ps tolerance, stops
  most regions, and balancing by the latest pin instead (trial c11) gained
  nothing; the earliest pin sits below a region that cannot be slowed.

The block is flat, so flat timing across a hierarchy has nothing to judge.

## Building and testing

The test command, which CI runs on a clean checkout:

    make -j8 ci

It checks that the committed cases match the model, runs the model's
self-checks, the engine's unit test, the lane proof against release 1.0's
lane (`make lane-proof`, SymbiYosys) and the unit tests of the ring node and
the configuration crossing, checks that the two kits' design files differ
only under `rtl/KIT` and `constraints/KIT` (`scripts/check_kit_files.py`),
runs `signoff run --only lock,design,bench,coverage,mutants` on `ccic` and
`--only lock,design,bench` on `ccic_ihp`, sweeps the cold starts of the four
reset runs over 200 random start states each (`make cold-start-sweep`),
takes `ccic` through synthesis, floorplan, power grid and global placement
with the CI checks (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), runs `signoff run --early` on the
placed `ccic` and on the synthesized `ccic_ihp`, and holds the placed design
to the floorplan and scan targets (`scripts/check_floorplan.tcl`). A run of
`.ci/run` with an empty HOME on a clean checkout of 82d20a4 passed in 21.2
minutes (1,273 s; 7ba7450 took 23.2), against the aim of 20; synthesis and
global placement take most of it, and the bench, mutants, unit tests, lane
proof and cold-start sweep run beside them.

The whole sign-off, which rebuilds every stage that is out of date and then
runs the checks:

    make signoff THREADS=8 VIEW_RUN=r1

It runs `signoff run signoff/ccic.toml` (both modes, all three corners)
alone at `THREADS`, then the RTL and netlist checks of
`signoff/ccic_ihp.toml` (the IHP reference has no layout) and the project's
own scripts side by side, each with its own log in `build/signoff/`; every
own script ends with PASS or FAIL (`build/signoff/own_checks.txt`).
`SIGNOFF_RECORD=--record` renews `runs/signoff.csv` from the run. Give the
sign-off the machine: in r2 the sky130 sign-off reached 18.7 GB, and the
kernel stopped it while trials ran beside it. In r1 the stages took about two hours when run straight
(placement 16 minutes, detailed routing 32, the ECO round 33, global routing
20), and the sign-off 55 minutes (the sky130 run 38 of them); with the
restarts after the flow's fixes, r1 took about four and a half hours from
the clone to the end of its sign-off.

Two scripts give the figures of the clock tree and the wire RC records:
`scripts/tree_levels.sh DB [SLOW_SPEF]` (each depth of `clk`'s tree at ss)
and `scripts/wire_rc.sh ROUTED_DB GRT_DB [fit]` (placement and
global-routing estimates against extraction).

## Hand-off views

`make views` (part of `make signoff`) writes into `build/ccic/views/`, from
the final database: the GDS, the abstract LEF (pins and obstructions on met1
to met4, power on met5), the final netlist, SPEF at the max, nominal and min
rules, a Liberty timing model at ss, tt and ff (each written in a session
with only its own corner loaded, from constraints without driving cells),
and a stand-alone SDC for each mode at each corner with the port delays
measured on the layout. The pin table (`flow/pin_table.rst`, written by
`make pin-table` from the final database) stands next to the team-written
pin order in `flow/pin_order.cfg`, which stays the source. `make
check-timing-model` (also run by `make signoff`) compares the Liberty models
with flat timing of the block at ss, tt and ff within 0.050 ns. The
integration notes (`doc/integration.rst`) give the clock insertion delay,
input hold, power, IR drop, feed points and the resets for the integrator.

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make ihp-synth` | synthesis for each kit, `build/ccic/synth.v`, `build/ccic_ihp/synth.v` (the IHP netlist without ABC's buffers) |
| `make floorplan pdn place repair` | the team's stages, `build/ccic/1_floorplan.odb` to `4_repair.odb` |
| `make cts` | the whole tree of `clk` (spine, gate copies, taps, regions and leaves, balanced by `flow/clock_balance.tcl`), the tree builder's tree of `ring_clk`, repair with propagated clocks, `5_cts.odb` |
| `make grt droute` | global routing with two setup repairs, hold repair and antennas (`6_grt.odb`), fill and detailed routing (`7_route.odb`) |
| `make eco eco2` | two ECO rounds on the routed database, each on parasitics extracted from its input: setup by sizing, slew by upsizing or splitting drivers, capacitance, hold, a route of the changed nets and up to three antenna rounds (`8_eco.odb`, `8_eco_2.odb`); `ECO_ROUNDS=1` ends the flow after the first |
| `make finish gds` | the final database, netlist and SPEF at three extraction rules, the GDS |
| `make views` | the hand-off views in `build/ccic/views/` |
| `make check-timing-model` | the Liberty models against flat timing of the block, at ss, tt and ff |
| `make integration-figures` | the integration notes' figures from the views and the sign-off report |
| `make pin-table` | `flow/pin_table.rst` from the final database |
| `make images` | floorplan, placement and routed pictures |
| `make four-state`, `make scan-shift` | the four-state simulation after reset, the scan shift through the eight chains |
| `make netlist-match` | the workload on the IHP and sky130 netlists, bit for bit |
| `make insertion-delay` | clock insertion delay and clock-path slew at each corner and mode |
| `make utilization` | utilization at the floorplan and on the final layout |
| `make ihp-timing` | setup and hold of the IHP netlist at slow and fast, both modes, without wires |
| `make cells-by-unit`, `make cell-breakdown` | cells by unit from hierarchical synthesis; placed cells by origin |
| `make cases` | the test cases from the model |
| `make engine-test`, `make unit-test` | the engine's bit-exact unit test; the unit tests of the ring node and the configuration crossing (both in CI) |
| `make cold-start-sweep` | the cold starts of the four reset runs over 200 start states each (in CI) |
| `make model` | the Murphi models (outside CI, about five minutes) |

A stage reruns only when the content of its inputs or settings changes.
Make `build` a link to a folder outside the checkout if you want the results
kept across checkouts.

## Tools

The project needs the installed tools: `signoff` (the project's sign-off,
version 1.6d; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Yosys with its
built-in slang front end, Verilator 5, Icarus Verilog (`four-state`,
`netlist-match`), KLayout, Python 3 with NumPy, the sky130A and ihp-sg13g2
kits (`$PDK_ROOT`), SymbiYosys (`sby`) with ABC for `make lane-proof`,
and rumur for `make model`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL shared by both kits; `rtl/sky130/` and `rtl/ihp/` hold the RAM and clock-gate wrappers |
| `constraints/` | SDC for `func` and `shift` and the synthesis settings, one folder for each kit |
| `flow/` | the stages after synthesis, the pin order and the generated pin table, the make rules |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact model, stimulus, case writer, slot-table generator, accuracy runs, Murphi models |
| `tests/` | cases written by the model, the engine and unit tests, the cold-start sweep, the model's self-checks, the mutant arguments |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `designs/` | the design files that sign-off reads |
| `doc/` | specification, interface, engine, sequencer, protocol, floorplan, accuracy, verification, integration notes, IHP reference, design review |
| `runs/` | the table of runs and a record of each run that decided something |

The figures above come from run r1 (release 1.0): a clean clone of ee73d5a
with an empty build folder, brought forward to 5fe10fd before its sign-off.
Later commits change documents, records, the pending list's reasons and the
pin table's heading only. `.ci/run` on a clean checkout of 75ecbd2 passed in
21.5 minutes.
