# Funchal-CCIC: space-time co-channel interference canceller, sky130

This block cancels co-channel analog TV interference in the four-antenna
ISDB-T (mode 3, 5,617 carriers) car receiver. For every carrier it forms the
MVDR combination of the four antenna branches, with the inverse covariance of
each group of twelve alternate carriers tracked by a rank-1 RLS update in
factored form (P = U D U^H) and kept in eight 512 x 32 SRAMs. It is the
sky130 (sky130hd) second source of a design that shipped on IHP SG13G2; the
IHP reference is synthesized from the same RTL. The core runs at 81.27 MHz
and takes one carrier every 14 cycles.

![Routed layout of ccic, run r9](doc/images/routed.png)

The picture shows the routed layout of run r9 (RTL of e73939c, drawn by
`flow/images.py` from r9's final database; r10's final database gives the
same file byte for byte): the engine in the middle, the
carrier input pins over 600 um at the middle of the north edge, the two
2 x 2 groups of SRAMs (purple) with the capture and write registers in the
channel between their rows, and the met5 straps. Fill and decap cells are
left out of the picture.

## Status

**Release 1.2 is run r10, whose design files are main's head's (the
scripts and documents of 735a904; later commits change documents, records
and the pending list only):
one `make signoff` from an empty build folder on the RTL, constraints and flow of
e73939c (unchanged since) gives `SIGNOFF PASS ccic: 29 passed`, the IHP
reference passes its 7 checks, and all seven own scripts pass, so `make
signoff` exits with 0; the release bars then pass on the same build
(`SIGNOFF PASS ccic: 30 passed`). Release 1.1 was run r6, commit
c22a916.**

The commits after c22a916 change the netlist twice. 77b43d1 registers the
engine's clock-gate enables a cycle ahead (design review H1), with a proof
that they equal the earlier enables in every cycle (`make enable-proof`).
9e143c7 to e73939c repair four faults of release 1.1 that were seen at the
ports (`runs/repair-1.rst`):

- a set that lands while an `in_first` carrier re-initialises no longer
  applies to that same carrier, and sets that keep landing no longer
  restart the re-initialisation (a head carrier takes one apply at most);
- the first set that the core takes after its reset is the committed set
  as it stands when the ring node answers, not one from a request that the
  reset cut;
- `STATUS`, `ERRORS`, `CLAMPS` and `UCLAMPS` read the reset figures while
  the core is in reset;
- `CLAMPS` counts a diagonal that rounds exactly onto a bound of the code.

Each repair has a unit or whole-block test that fails on the RTL before it
and passes after it (`doc/verification.rst`, Crossings, configuration and
reset timing).

Run r9 (`runs/repair-1.rst`, Run r9) laid out the same RTL first; it was
continued across commits from its ECO stage, and its `netlist_match` failed
(end of the next paragraph).

Run r10 is `make signoff THREADS=8 VIEW_RUN=r10 SIGNOFF_RECORD=--record`
in the project's checkout of 0e86771 with an empty build folder, started at
15:32 and ended at 20:16 (4 hours 44 minutes; CI and short simulations
shared the machine for part of it). Commits 11be60e to 735a904 landed
while it ran; they change tests, documents and `scripts/netlist_match*`,
nothing under `rtl/`, `constraints/` or `flow/`, and the own scripts at
the end of the run were those of 735a904. Later commits change documents
only.
The ECO's first round stopped once on a pin without access point
(`DRT-1231`) and ran again in a new session with that pin's net routed too
(`runs/repair-1.rst`, ECO route after a stop). The sign-off ends in
`SIGNOFF PASS ccic: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`, `lock` included; the IHP reference ends in SIGNOFF
PARTIAL with 7 passed (it has no layout), and `four_state`, `scan_shift`,
`insertion_delay`, `utilization`, `netlist_match`, `check_kit_files` and
`check_timing_model` pass. r10 repeats run r9, which had been continued
across commits from its ECO stage: every figure that both runs report is
the same, `runs/signoff.csv` written by r10 equals r9's byte for byte, the
routed picture drawn from r10's final database equals r9's, and the IHP
reference netlist is the same file (SHA-256 957a3a9a...). In r9
`netlist_match` had failed: its Icarus run could not take a flop with a
synchronous reset out of X, which the script now handles by giving such
flops random start values (`runs/repair-1.rst`, Cause of the netlist_match
miss).

The release bars pass on r10's build: `signoff run signoff/ccic.toml
--release -j 8 --out build/signoff/ccic.release`, from 20:17 to 21:08
with nothing else heavy on the machine, ends in `SIGNOFF PASS ccic: 30
passed; not applicable: frozen, rebuilt, levels, faults`, `record` included
(16 of 16). To rebuild release 1.2, check out 735a904 or a later commit
of main in a clean clone with an empty build folder and run `make signoff
THREADS=8`.

Every figure in the targets table below comes from r10 unless its row names
another run; `runs/signoff.csv` is r10's. Release 1.0 was run r1 (sign-off
at 5fe10fd, `SIGNOFF OPEN ccic: 26 passed; open: antenna, slack,
electrical`).

Release 1.1 is run r6, one untouched
`make signoff THREADS=8 VIEW_RUN=r6 SIGNOFF_RECORD=--record` on a clean
clone of c22a916 with an empty build folder (4 hours 22 minutes, the first
1 hour 30 minutes beside another whole run). The sign-off ends in
`SIGNOFF PASS ccic: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`, the IHP reference passes its 7 checks (SIGNOFF PARTIAL,
since it has no layout and only the checks of its RTL and synthesized
netlist apply), and all seven own scripts pass, so `make signoff` exits
with 0.

The release bars pass on the same build: `signoff run signoff/ccic.toml
--release -j 8` on r6's build folder, alone on the machine (51 minutes),
ends in `SIGNOFF PASS ccic: 30 passed; not applicable: frozen, rebuilt,
levels, faults`, `record` included (16 of 16), with r6's figures. A first
release run, started while the make's own scripts and the IHP run were
still going, had failed only its rtl check, whose Yosys the kernel stopped
for lack of memory (`runs/after-release-1.rst`, Run r6). The sign-off's
DRC notes that layer density was not checked; the block draws no metal
fill, which is left to the chip.

To rebuild release 1.1, check out c22a916 in a clean clone with an empty
build folder and run `make signoff THREADS=8`. Run r8 rebuilt its stages so
and wrote r6's placement byte for byte (MD5 a18fff25...).

| Figure at ss (hold at ff) | r1 (release 1.0) | r3 | r4 | r6 (release 1.1) | r9 and r10 (head) |
|---|---|---|---|---|---|
| Setup | -0.335 ns, 43 endpoints | -0.051 ns, 1 endpoint | +0.146 ns | +0.129 ns | +0.105 ns |
| Hold | +0.048 ns | +0.050 ns | +0.070 ns | +0.061 ns | +0.071 ns |
| Antenna nets | 2 | 0 | 0 | 0 | 0 |
| Pins over the 0.75 ns slew limit | 24 | 6 (taps of column 5, 0.784 ns) | 0 | 0 | 0 |
| `clk` latest sink, spread | 3.937 ns, 1.668 ns | 3.189 ns, 0.758 ns | 2.962 ns, 0.564 ns | 2.943 ns, 0.501 ns | 2.903 ns, 0.452 ns |
| `ring_clk` latest sink | 3.535 ns | 3.786 ns | 3.774 ns | 3.775 ns | 3.576 ns |
| Sign-off verdict | OPEN (antenna, slack, electrical) | OPEN (slack, electrical) | FAIL (the pending rows of slack and electrical, under which nothing failed) | PASS (29 passed) | r9: PASS (28 passed, lock not applicable); r10: PASS (29 passed) |

r4 (a clean clone of 7482be6) met every limit of the sign-off and every
own script, but its pending list still held the rows of r3's setup and slew
misses, and the sign-off fails a row under which nothing fails. The rows
were removed (c22a916) before r6, which also carries a7e2b51: engine
registers that the placer put in a macro group's strip hang on the nearest
engine column instead of the group's branch, whose long nets extract about
0.18 ns early (design review T29; trial tr7: +0.045 ns at ss extracted
before any ECO, where r4's tree read -0.176 ns). The records are in
`runs/after-release-1.rst` (Run r4, trial tr7, Run r6) and the worst paths
of the release run at ss and ff in `runs/release-1.1-paths.txt`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 12.304 ns | setup WNS +0.105 ns (from `u_engine.view_slot[15]` into lane 1's first stage, `runs/repair-1-paths.txt`) | r10, e73939c |
| Hold | no violation at any corner | met: +0.071 ns at ff, +0.129 ns at tt, +0.287 ns at ss (func mode) | r10, e73939c |
| Throughput | 78,638 cycles a symbol | 78,638 (RTL, both kits) | sign-off `bench`, r10 |
| Standard cells | plan corrected to the freeze's 79,465 (mission estimate about 37,000) | 80,198 synthesized (76,518 logic cells with 8,259 flip-flops, 3,678 buffers, 2 ties); 107,235 in the final layout, taps, decap and fill aside | r10, e73939c |
| SRAMs | eight 512 x 32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8` | floorplan |
| Bit-exact to the reference model | every output | 16 of 16 bench items on the RTL of both kits, 24 of 24 gate-level runs on the synthesized and final netlists; cold starts pass for 200 of 200 start states in each reset run; the engine unit test passes | sign-off `bench`, `gatesim`, r10; `make cold-start-sweep`, `make engine-test` in CI |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | coverage passes: 99.69% of lines, 97.39% of branches; mutants 26 of 30, 19 of 20 (survivors in `doc/verification.rst`, Coverage and mutants) | sign-off `coverage`, `mutants`, r10 |
| IHP and sky130 netlists bit-identical | whole workload | met: `netlist_match: PASS`, all 11,254 outputs of the IHP reference netlist and the sky130 final netlist equal the model's and each other's in Verilator, and the first 100 in Icarus with each kit's models | `make signoff`, r10 |
| Accuracy against floating-point MVDR | within 0.5 dB | within 0.01 dB at 0 to 40 dB; 0.73 dB with u saturated at 46 dB on one branch, so the accuracy run ends FAIL | `model/ccic_accuracy.py`, 6dccae9 |
| Utilization | 46% at the floorplan | 46.14% at the floorplan, 52.06% on the final layout | `make signoff`, r10 |
| Core clock insertion delay | at most 3.5 ns at ss (ring_clk 5.0 ns, derived in the floorplan page); spread within the stage budget's 0.6 ns | clk 2.903 ns at ss, spread 0.452 ns (2.451 to 2.903 ns), so `make insertion-delay` passes; 1.620 ns at tt, 1.086 ns at ff; ring_clk 3.576 ns at ss; largest tree slew 0.587 ns at ss (`clk_column_9s/A`) | `make signoff`, r10 |
| Clock-pin slew at tt | at most 150 ps | met: 132 ps (sign-off `clocks`, 16 of 16 items) | sign-off `clocks`, r10 |
| Port-register skew | at most 0.5 ns | met: 0.147 ns at worst (sign-off `clocks`) | sign-off `clocks`, r10 |
| Slew and capacitance | Liberty's and 0.75 ns | met at every corner and mode (sign-off `electrical`, 19 of 19 items); largest clock-tree slew 0.587 ns at ss | sign-off `electrical`, r10 |
| Routing, DRC, LVS | clean | clean: 0 router markers, 0 DRC errors, LVS passes | sign-off `routing`, `drc`, `lvs`, r10 |
| Antennas | none | none | sign-off `antenna`, r10 |
| Static IR drop | at most 3% a rail at ss, fed at the met5 strap ends | 1.45% on VDD, 1.53% on VSS (24.4 mV) | sign-off `ir`, r10 |
| Power at ss on the workload | | 133.9 mW (the SRAMs' share is an estimate: typical-only SRAM model) | sign-off `power`, r10 |
| Proof of the final netlist | against the synthesized netlist and the RTL | both pass (`equiv`, `rtl`); 76 of 25,729 compare points rest on 20,000 random cycles rather than a proof | sign-off, r10 |
| No control output unknown after reset | four-state simulation | `four_state: PASS` | `make signoff`, r10 |
| Scan shift through every chain | all eight chains | `scan_shift: PASS` | `make signoff`, r10 |
| Timing models against flat timing | within 0.050 ns at ss, tt and ff | `check_timing_model: PASS` at ss, tt and ff | `make signoff`, r10 |
| Files that differ between kits | only `rtl/KIT` and `constraints/KIT` | `check_kit_files: PASS` | `make signoff`, r10 |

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
- Coverage (99.69% of lines, 97.39% of branches in r10) and mutants (26 of
  30, 19 of 20 in r6, r9 and r10); of the five survivors (four over all modules, one in
  control logic) four are argued equivalent and one is caught by the engine
  unit test and the lane proof (`doc/verification.rst`).
- The register-pairing proof of the final netlist against the RTL (`rtl`)
  and the equivalence of the final and synthesized netlists (`equiv`).
- Setup and hold at every corner and mode, slew, capacitance and fanout,
  the clock tree (every sink six cells below the port, `clk` within 3.5 ns
  and its spread within 0.6 ns), port-register skew, routing, DRC, LVS,
  antennas, parasitics, IR drop, crossings and every constraint check of
  the sign-off (r6, and r10 on main's head).
- Setup, the clock spread and slew, each open since release 1.0, closed at
  their causes: a tree of six levels built and balanced by the flow's own
  stage, its wire RC fitted by area, diodes at the tree's inputs, two
  drivers a column, the ECO's 0.15 ns margin, and engine registers kept off
  the macro groups' branches (`runs/after-release-1.rst`).
- The review's F4 (`LAMBDA` clamped at 0x7FEC) and F2 (u in Q3.12, `UCLAMPS`
  counts saturations, `CLAMPS` counts entries into a bound).
- The review of the clock-structure changes after r3 (design review, rows
  T23 to T33); T29's first fix is in r6, T31 (with `make tree-antenna`)
  and T33 are done.
- The review of release 1.1 (design review, H1 to H5) and of the changes
  that followed (U1 to U12): the engine's registered clock-gate enables
  (H1) with their proof and assertions, signed off in r10; the synthesis comment (H3); the earlier stimulus of
  `limits_zero_x` measured on the model (H4); the power split of release
  1.1 (H5, run r8). Three mappings for fewer cells were placed and
  measured (H2), and none is taken.
- The repairs of the configuration and status crossings, the apply rule
  and `CLAMPS` (`runs/repair-1.rst`), each with a test that fails before
  it, and the review of them (design review, V1 to V10; V1 found a
  one-cycle low of `COMMAND` bit 0, repaired in e73939c). The interface
  page states the carrier wait (600 cycles of `clk`, a re-initialisation
  included), the status delay (16 ring cycles), the commit time (16 ring
  cycles) and the core-reset timing, each held by a test.
- Constraints by mode for both kits, synthesis for both kits (the IHP
  reference without ABC's buffers, `doc/ihp_reference.rst`), and the team's
  stages from floorplan to GDS.
- The hand-off views (`make views`) and the integration notes
  (`doc/integration.rst`); the timing models are checked against flat
  timing of the block in the sign-off run.
- All seven own scripts pass on r10 (and on r6 and r4), and `make signoff`
  completes whole on this machine at 8 threads (r10: 4 hours 44 minutes).
- `netlist_match`: r9's miss came from the Icarus run, which could not take
  a flop with a synchronous reset out of X; with random start values for
  such flops the script passes on r10's netlists (`runs/repair-1.rst`,
  Cause of the netlist_match miss).
- `runs/signoff.csv` written by r10 with `--record` (equal to r9's).
- The core-reset table of the sequencer page over the phase of `ring_clk`
  (`make reset-phase`, in CI), and the status reads after a restart of a
  stopped `ring_clk` 5 ns after `rst_n` rises (`make stopped-ring`).
- Review rows V5 and V8: `make stopped-ring` measures the status reads
  after a core reset with `ring_clk` stopped (reset figures from the fifth
  edge after a restart 300 ns or more after `rst_n` rises, from the
  eleventh after a sooner one), and the engine test holds a diagonal on 0x0000
  without a clamp; no update can enter 0x0000 (engine page, Result and
  combiner).
- The ECO's route after a stop on a pin without access point
  (`DRT-1231`): a new session with the pin's net routed too, 0 router
  markers in r9 and r10, in place of routing every net again.
- `signoff run signoff/ccic.toml --release` on r10's build (release 1.2)
  and on r6's (release 1.1): SIGNOFF PASS (30 passed).
- CI time: `.ci/run` with an empty HOME on a clean checkout of 5e4aa63
  passed in 10.6 minutes while r10's global routing ran beside it (8f623e1:
  16.1 beside r9's ECO), within the aim of 20, since the landing checks place without the
  timing-driven mode (below).

Open (`cell_count` is a row of `signoff/pending`; the others are not checks
of the sign-off):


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
  The area recovery's target of 60,000 is missed: the three mappings that
  reach 53,004 to 64,469 cells miss setup by 2.0 to 3.1 ns at placement,
  because the kit's `fa_1` takes 1.0 to 1.2 ns a tree level at ss and the
  speed script maps every unit's paths deeper (engine page, Mapping). A
  tree of adder cells would need a lane stage more, with a new slot table
  and update-loop margin.
- The earlier stimulus of `limits_zero_x` reached one condition that no
  bench case reaches now (a diagonal entering the top code with E of 64
  before rounding), and the locked testbench runs no case it does not name
  (verification page, Earlier stimulus of limits_zero_x). The model writes
  `limits_correlated`, which no bench run plays.
- Which 76 registers of r6's `rtl` check rest on random cycles rather than
  a proof was not read (design review U7).
- Review rows left open: T29's second fix (balancing the macro groups
  against an offset measured on the route; the west group still extracts
  about 0.18 ns before its estimates, within the spread's budget in r6)
  and T30 (the engine roots' nets reach 0.55 to 0.60 ns of slew, over the
  tree's 0.5 ns aim though under the 0.75 ns limit; `make insertion-delay`
  logs the worst tree pin, 0.550 ns at `clk_column_0n/A` in r6). Trial tr8
  with four engine roots brought the columns' inputs to 0.474 ns but the
  macro groups' repeaters to 0.595 ns, and was not taken into the flow.
  Both rows were decided again on trial c2's tree (the release's mapping
  with the registered enables, final database): the spread is 0.544 ns
  within 0.6 ns and the worst tree pin 0.563 ns at `clk_column_9s/A`, so
  both stay open with the tree of release 1.1. T31's
  report is `make tree-antenna`, run on r6's final database: the tree's
  worst net is at 0.874 of an antenna limit, under the ECO's repair margin
  of 0.9; it is not part of `make signoff`.
- Layer density: the sign-off's DRC did not check it, and the block
  draws no metal fill; the integration notes leave both to the chip.
- The engine's placement from its data flow was tried with regions and left
  to the placer (floorplan page, Engine placement).
- Review row T15: the cap on the latest pin, not the 20 ps tolerance, stops
  most regions, and balancing by the latest pin instead (trial c11) gained
  nothing; the earliest pin sits below a region that cannot be slowed.
- The clock layer range stays soft in global routing (review T16); the
  resistance-aware option keeps the tree's long nets on met3 and met4 in
  most routes.

The block is flat, so flat timing across a hierarchy has nothing to judge.

## Building and testing

The test command, which CI runs on a clean checkout:

    make -j8 ci

It checks that the committed cases match the model, runs the model's
self-checks, the engine's unit test, the lane proof against release 1.0's
lane (`make lane-proof`, SymbiYosys), the unit tests of the ring node, the
configuration and status crossings and the sequencer with the core
configuration, three short simulations of the whole block that time the core
reset, at one phase and over the phase of `ring_clk`, and the carrier latency around re-initialisations (`make
reset-edges`, `make reset-phase`, `make latency`), one that reads the status registers after a
core reset with `ring_clk` stopped (`make stopped-ring`), checks that the two kits' design files differ
only under `rtl/KIT` and `constraints/KIT` (`scripts/check_kit_files.py`),
runs `signoff run --only lock,design,bench,coverage,mutants` on `ccic` and
`--only lock,design,bench` on `ccic_ihp`, sweeps the cold starts of the four
reset runs over 200 random start states each (`make cold-start-sweep`),
proves the engine's registered clock-gate enables against the phase logic
(`make enable-proof`, SymbiYosys), takes `ccic` through synthesis,
floorplan, power grid and global placement
with the CI checks (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), runs `signoff run --early` on the
placed `ccic` and on the synthesized `ccic_ihp`, and holds the placed
design to the floorplan and scan targets (`scripts/check_floorplan.tcl`).

CI places without the timing-driven mode (`make ci` sets
`PLACE_TIMING_DRIVEN=0`; every other run keeps the default of 1). On r6's
floorplan at 8 threads the placement stage takes 1,331 s with the mode,
1,317 of them in global placement, and 90 s without it. The CI checks
judge constraints, macros, supplies, scan chains and taps, and pass on
both placements; the timing-driven placement itself is exercised only by
`make signoff`. A run of `.ci/run` with an empty HOME on a clean checkout
of 5e4aa63 passed in 10.6 minutes beside run r10's global routing (8f623e1:
16.1 beside r9's ECO; 9e45ccb, alone: 11.7; b44759a, with the timing-driven
placement: 26.0), against the aim of 20; the mutants of the bench and the cold-start sweep take most of it.

The whole sign-off, which rebuilds every stage that is out of date and then
runs the checks:

    make signoff THREADS=8 VIEW_RUN=r6

It runs `signoff run signoff/ccic.toml` (both modes, all three corners)
alone at `THREADS`, then the RTL and netlist checks of
`signoff/ccic_ihp.toml` (the IHP reference has no layout) and the project's
own scripts side by side, each with its own log in `build/signoff/`; every
own script ends with PASS or FAIL (`build/signoff/own_checks.txt`).
`SIGNOFF_RECORD=--record` renews `runs/signoff.csv` from the run. Give the
sign-off the machine: in r2 the sky130 sign-off reached 18.7 GB, and the
kernel stopped it while trials ran beside it. In r6 the stages up to the
views took 3 hours 15 minutes while another whole run shared the machine
for the first 1 hour 30 minutes (placement 22 minutes, global routing 22,
detailed routing 50, the two ECO rounds 42 and 14), and the sky130
sign-off, alone, 47 minutes; in r3, with nothing beside it, the whole make
took 3 hours 28 minutes.

Four scripts give the figures of the clock tree and the wire RC records:
`scripts/tree_antenna.sh ROUTED_DB [MARGIN]` (`make tree-antenna`: every
clock net's worst antenna ratio, by level, with the tree's nets held below
the ECO's repair margin of 0.9),
`scripts/tree_levels.sh DB [SLOW_SPEF]` (each depth of `clk`'s tree at ss),
`scripts/tree_cells.sh ROUTED_DB SLOW_SPEF` (each branch's arrival on the
flow's and the balancing's estimates against extraction) and
`scripts/wire_rc.sh ROUTED_DB GRT_DB [fit]` (placement and global-routing
estimates against extraction).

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
| `make eco eco2` | two ECO rounds on the routed database, each on parasitics extracted from its input: setup by sizing, slew by upsizing or splitting drivers, capacitance, hold, a route of the changed nets and up to three antenna rounds (`8_eco.odb`, `8_eco_2.odb`); a route that stops on a pin without access point (`DRT-1231`) starts its round again in a new session with that pin's net routed too; `ECO_ROUNDS=1` ends the flow after the first |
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
| `make engine-test`, `make unit-test` | the engine's bit-exact unit test; the unit tests of the ring node, the two crossings and the sequencer with the core configuration (both in CI) |
| `make reset-edges`, `make reset-phase`, `make latency`, `make stopped-ring` | the whole block's core-reset timing and first set after a reset, at one phase and over the phase of `ring_clk`; take wait and latency around re-initialisations; status reads after a core reset with `ring_clk` stopped (all four in CI) |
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
| `tests/` | cases written by the model, the engine and unit tests, the whole-block reset and latency tests, the cold-start sweep, the model's self-checks, the mutant arguments |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `designs/` | the design files that sign-off reads |
| `doc/` | specification, interface, engine, sequencer, protocol, floorplan, accuracy, verification, integration notes, IHP reference, design review |
| `runs/` | the table of runs and a record of each run that decided something |

The figures above come from run r10 unless a row names another run: the
RTL, constraints and flow of e73939c, unchanged at main's head, whose later
commits change tests, documents, records and the own scripts. Release 1.1
is run r6 (commit c22a916); release 1.0 is run r1 (ee73d5a brought forward
to 5fe10fd). Release 1.1 is rebuilt from c22a916. Run
r7, `make signoff
THREADS=8` on a clean clone of 449e1c3 (whose flow files are those of
every later commit), rebuilt every stage into files equal byte for byte to
r6's: the synthesized netlist, every database from floorplan to
`final.odb`, the final netlist, the Liberty models and the LEF; the SPEF
differ only in their date line, the GDS only in its records' dates, and
the SDC and pin table only in the run's name. The session ended during
r7's sign-off, so r7 has no verdict of its own; the sign-off reads those
files, and r6's verdict is that of their content.
`.ci/run` with an empty HOME on a clean checkout of 8f623e1 passed in 16.1
minutes.
