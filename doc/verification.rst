Verification
============

The RTL is checked against the bit-exact reference model at two levels. The
top-level testbench ``tb/ccic_tb.sv`` drives the ports of ``ccic`` with the
cases that ``model/ccic_cases.py`` writes and compares every output bit for
bit. The engine's own test ``tests/engine/run.sh`` drives ``ccic_engine`` and
``ccic_combiner`` alone with random and directed carriers and also compares
the new state words and the busy bits in every cycle (``make engine-test``,
in CI). Its Verilator build stops on a port left unconnected, because an
unconnected ``issue_slot_copies`` was once tied low without an error and
made 1,173 of its 1,863 carriers fail. The sign-off command builds the
testbench with Verilator and runs it on the RTL of each kit.

Testbench runs
--------------

The sign-off allows twelve runs, and each entry of ``plusargs`` in
``designs/ccic.json`` starts one test with ``+test=NAME``. An entry can add a
second test after the first with ``+then=NAME``, and ``+cold_start`` puts a
cold start from a random state in front of the first test (see Resets and
first accesses). The ``window`` case is written by
``tests/window/make_case.py`` from the reference model, and must be written
again with it whenever the model changes (``--check`` compares).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``workload``
     - Two whole symbols and 20 carriers of a third, source never idle and
       sink never stalling; prints ``FIGURE symbol_cycles``, from carrier 0
       of the second symbol to carrier 0 of the third (limit 78,638)
   * - ``stalls`` (two seeds)
     - Random gaps at the input and backpressure at the output. Seed 2 then
       runs ``window_pause``.
   * - ``boundary``
     - Group 468 alone, then groups 0 and 2, twice; one carrier every 14
       cycles across the boundary; pauses before carriers 24 and 48
   * - ``ring``
     - Register reads and writes, unused addresses, frames for other nodes
       with their latency, partial and long frames, frames back to back.
       Starts with a cold start.
   * - ``core_reset`` (two seeds)
     - ``rst_n`` alone at its minimum length in mid-traffic, the port
       handshakes as it falls, a carrier in the first cycle of ``in_ready``,
       a restart in mid-symbol from the committed set with registers written
       but not committed. Seed 1 starts with a cold start and then runs
       ``status_transfer_reset``, seed 2 then runs ``config_transfer_reset``.
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-traffic, a frame right after the quiet
       time, a ring reset in mid-frame and in each ring cycle of a
       configuration transfer. Starts with a cold start.
   * - ``both_resets``
     - Both resets together at their minimum lengths from a running state.
       Starts with a cold start and then runs ``first_access``.
   * - ``errors``
     - Skipped, repeated and out-of-order indices, ``in_first`` in
       mid-symbol, indices above 5616, the ``ERRORS`` count; the eviction
       race of the protocol model, swept over 21 gaps
   * - ``config``
     - A set applied at ``in_first``, a re-initialisation, and a set
       programmed while ``rst_n`` is low
   * - ``limits``
     - The numeric limits: 40 dB interferer, x = 0 and estimates of at
       most one LSB until the diagonal clamps, h = 0, a dead branch,
       ``LAMBDA`` written as 0, saturated and tiny inputs, and the
       ``CLAMPS`` count

With the RTL of commit ee73d5a all twelve runs pass on the RTL of both kits
(``signoff run --only lock,design,bench``, 16 of 16 items for each kit). The twelve runs take 14.7 s of
simulation together, the longest (``workload``) 3.3 s. These figures come
from ``signoff run signoff/ccic.toml --only lock,design,bench`` and from the
same checks of ``signoff/ccic_ihp.toml`` on a copy of the project whose
``designs/ccic_ihp.json`` has the plusargs of ``designs/ccic.json``. The
IHP build in the repository still lists the earlier twelve runs, which all
pass.

Earlier stimulus of limits_zero_x
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to commit dba910d, ``limits_zero_x`` ran at ``LAMBDA`` 0x6000 with x = 0
and the stimulus's own channel estimates in its first 10 symbols (seed 9,
30 dB, carriers 0 to 47, 20 symbols). It was changed to catch a mutant (see
Coverage and mutants). The earlier stimulus cannot come back as a case of
its own without a change to the testbench. The testbench loads a case only
under a name written in its source, and the ``limits`` run takes its nine
cases from the fixed list in ``test_limits``. The plusargs choose a test
and never a case, so a new folder in ``tests/cases`` would never be read.

``tests/model/limit_conditions.py`` runs the reference model on the earlier
stimulus and on every folder in ``tests/cases``, and fails unless the model
gives each folder's ``out.hex`` and ``counts.hex``. For each condition it
prints the number of updates that reach it and the first and last symbol,
counted from 0 at each ``in_first``. Written out by the case writer, the
earlier stimulus that it builds equals the case files from before commit
dba910d byte for byte. You should run it again whenever a case or the model
changes. The table shows its figures for the conditions that either stimulus
reaches. E is the exponent field of a code before the clamps (specification
page, Operations).

.. list-table:: Conditions of limits_zero_x, updates and symbols
   :header-rows: 1
   :widths: 40 20 20 20

   * - Condition
     - Earlier stimulus (0x6000)
     - ``limits_zero_x`` (0x6100)
     - Every other case
   * - A diagonal enters the top code with E of 64 before rounding
     - 16, symbol 5
     - 0
     - 0
   * - A diagonal enters the top code as rounding carries E from 63 to 64
     - 0
     - 16, symbol 5
     - 0
   * - A diagonal stays at the top code (E of 64 before rounding)
     - 842, symbols 5 to 10
     - 809, symbols 5 to 10
     - 0
   * - Rounding carries a diagonal's E from 61 to 62
     - 0
     - 16, symbol 5
     - 0
   * - ``CLAMPS`` at the end of the case
     - 16
     - 16
     - 0
   * - The weight is clamped to its top code (E of 64 to 81)
     - 390, symbols 2 to 10
     - 237, symbols 5 to 10
     - 0
   * - The weight is at its top code while every diagonal of its group is
       below the top code
     - 171, symbols 2 to 10
     - 26, symbols 5 to 10
     - 0
   * - Lambda of 0.75 in the core
     - ``LAMBDA`` written as 0x6000
     - no (0.758)
     - ``limits_lambda_zero``, with ``LAMBDA`` written as 0

The ``limits`` run plays ``limits_zero_x`` in full, and so does the
``ring_reset`` run with a ring reset in mid-traffic. Both runs therefore
reach every condition of its column. The one condition of the earlier
stimulus that no bench run reaches any more is a diagonal entering the top
code with E of 64 before rounding, which ``CLAMPS`` counts. The 809
updates that keep a diagonal at the top code still take that clamp, but
none of them is counted, because the code is already at its bound. No
current case combines a lambda of 0.75 with a clamped diagonal or weight.
These figures come from the model alone. The bench was not run for them,
because neither the testbench nor the case files changed.

Resets and first accesses
-------------------------

Each reset must stay low for 8 cycles of its own clock with the clock
running (interface page, Resets). The pin passes a two-stage synchroniser and
one more flip-flop, so the logic is in reset from the fourth edge after the
pin falls until the third edge after it rises, and every test below holds
the pin low for exactly 8 cycles. The tests are the following.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Test
     - Run
     - What it checks
   * - Core reset in a configuration transfer (``config_transfer_reset``)
     - ``core_reset``, seed 2
     - ``rst_n`` falls 0 to 40 core cycles after a commit frame, in three
       passes that each start the commit in another third of the ``clk``
       period (123 resets). Each commit carries the set that the core did
       not run before (alternately set B of ``reinit`` and the reset
       values). After each reset, ``STATUS``, ``ERRORS`` and ``CLAMPS`` read 0
       during initialisation, ``in_ready`` rises only after it, ``COMMAND``
       bit 0 clears, the first carrier is taken as ``in_ready`` rises, and 24
       carriers leave bit-exact with the committed set.
   * - Core reset in a status transfer (``status_transfer_reset``)
     - ``core_reset``, seed 1
     - ``rst_n`` falls 0 to 40 core cycles after a read that first shows a
       new ``ERRORS`` count, in three passes (123 resets). After each reset
       ``STATUS`` and the counters read 0, not the old count, during
       initialisation. Then 13 carriers with one input error leave bit-exact
       and ``ERRORS`` returns to 1 through the next snapshot.
   * - Both resets from a random state (``+cold_start``)
     - ``ring``, ``core_reset`` seed 1, ``ring_reset``, ``both_resets``
     - Both pins low from time zero and released after exactly 8 cycles of
       each clock, from four random start states. The first frame after the
       quiet time reads ``IDENT`` and the four configuration registers at
       their reset values, ``COMMAND`` bit 0 clears, the first carrier is
       taken as ``in_ready`` rises, and the ``short`` case leaves bit-exact
       with the right ``ERRORS``, ``CLAMPS``, ``UCLAMPS`` and ``STATUS``.
   * - First carrier (``first_access``)
     - ``both_resets``
     - After a core reset, a carrier offered only once ``in_ready`` has risen
       is taken at the end of the first cycle of ``in_ready``. A carrier
       offered from the first cycle after ``rst_n`` rises is held through the
       initialisation and taken at the first edge with ``in_ready`` high, in
       every reset of ``core_reset`` and of the two sweeps.
   * - First output (``first_access``)
     - ``both_resets``
     - The sink holds ``out_ready`` low until ``out_valid`` rises and then
       takes the first output at the end of its first valid cycle, with the
       model's value.
   * - First ring frame (``first_access``)
     - ``both_resets``
     - A write frame that starts in ring cycle 1, 2, 3, 4 or 5 after
       ``ring_rst_n`` rises, after a ring reset of 8 cycles. The frame must
       leave whole or not at all, the register must change exactly when it
       left, nothing else may leave, and the frame in cycle 5, the first
       after the quiet time, must be taken. Frames in cycles 1 to 3 are
       dropped and frames in cycles 4 and 5 are taken.

The interface page does not say what becomes of a frame inside the quiet
time, because the source must not send one. The test therefore accepts
either outcome for cycles 1 to 4 and checks only that the frame is not split
and writes nothing else.

The testbench cannot see the handshakes, so the reach of both sweeps was
measured with a probe build of the same testbench that logs the crossings in
every cycle (outside the repository). An undisturbed configuration transfer
takes 20 to 29 core cycles from the ring's request to the ring's view of the
acknowledge falling, and the sweep put the first cycle of the core's logic
reset in every core cycle from 0 to 37 after the request rose, each at least
twice, and 13 times before it. A status snapshot takes 23 to 24 core cycles
(15 to 34 right after a reset), and the sweep hit every cycle from 0 to 24
after the core's request rose at least twice.

The random start state comes from Verilator's option
``+verilator+rand+reset+2`` on a testbench built with ``--x-initial unique``,
as the sign-off builds it. Every variable without an initial value then
starts random: every flip-flop and latch of the RTL, the synchroniser
stages, the latches of the kit's clock-gate model, every word of the SRAM
models, and the testbench's own uninitialised variables. Each of the four
runs draws its state from its own ``+verilator+seed``. Nothing is forced or
deposited from the testbench, because the sign-off rejects a testbench that
refers inside ``dut``. The RTL's assertions are held off with
``$assertoff`` until the synchronised reset reaches the core logic, because
until then they see the random state.

Cold start with both resets at their minimum lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cold start of the ``ring`` run (start state ``+verilator+seed+4``) failed
on the RTL of commit 664685b to 2460d6e, with the first ten outputs wrong:

.. code-block:: text

   ERROR 6711.8 ns: short output 0: got first 1 index 0 weight 0000 carrier 0000000,
                    expected first 1 index 0 weight d05c carrier 005ca9c

Until ``ring_rst_n`` reaches the ring logic, three ``ring_clk`` edges after
the pin falls (about 130 ns here), the ring side of the configuration
crossing runs from its random state. In that start state it raised
``request`` at 80 ns with a random payload; ``rst_n`` at its minimum length
released the core's logic at 141 ns, and the core took the payload as its
first set and never asked for the committed one. The ring reset cleared the
request only at 178 ns.

Since commit ee73d5a the core samples the ring reset pin on ``clk`` and takes
no set while it sees the pin low; it acknowledges such a request without
taking it and keeps asking (Interface, section Resets). The change is in
``ccic_config_cdc`` and ``ccic``, and the crossing's unit test
(``make unit-test``) connects the same synchroniser.

``tests/resets/cold_start_sweep.sh`` runs one bench run's cold start over
many start states (``+verilator+seed+1`` to ``+verilator+seed+200``) with the
bench binary that the sign-off's bench check builds, and fails if any start
state fails or ends without a verdict. ``make cold-start-sweep`` runs it for
the ``ring``, ``core_reset``, ``ring_reset`` and ``both_resets`` runs, and CI
runs it. With the bench binary of close-1 (RTL bbec171) the ``ring`` sweep
fails 16 of 200 start states (4, 25, 30, 35, 42, 51, 58, 73, 95, 113, 118,
119, 137, 145, 147 and 148). With the RTL of ee73d5a all 200 pass for each of
the four runs. When both resets fall while a commit is crossing, the core
could before take the set that was crossing although the ring reset had
returned the committed set to its reset values; the same rule now keeps it
from taking it, but that case has not been simulated on its own.

On the synthesized and final netlists of the release run r1 (RTL ee73d5a),
the sign-off's gate-level check passes 24 of 24 runs, the four cold starts
of each netlist among them; on close-1's netlists all four cold starts had
failed.

Crossings, configuration and reset timing
-----------------------------------------

The top-level testbench stays fixed, so the rules of the two crossings and
of the configuration apply are held by unit tests (``make unit-test``) and
by two short simulations of the whole block, all in CI.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - What it holds
   * - ``tests/unit/config_cdc_tb.sv``
     - Every set taken is one that was committed, whole. After each core
       reset the first set taken is the last one committed, for a commit
       from 8 ring cycles before ``rst_n`` falls to 8 into the reset followed
       by a second commit in the reset, and for a commit 0 to 11 ring cycles
       before ``rst_n`` rises. A commit reaches the running core, and
       ``COMMAND`` bit 0 falls, within 16 ring cycles of its data word, alone
       or 3 to 11 ring cycles behind another (10 at most in simulation).
       Ring and core resets in each cycle of a transfer.
   * - ``tests/unit/status_cdc_tb.sv``
     - Every figure on the ring side is one that the core held within the
       last 16 ring cycles, through a core reset of 2,800 cycles, 48 core
       resets of minimum length in each cycle of a handshake, and 12 ring
       resets, after each of which the figures of its fall are allowed for
       20 ring cycles. The test also passes at a limit of 8 ring cycles.
   * - ``tests/unit/sequencer_config_tb.sv``
     - ``ccic_sequencer`` with ``ccic_core_config``, the input stage, engine
       and state bank modelled. An ``in_first`` carrier is processed with the
       set and initial state of one set when another set lands during its
       re-initialisation, and with one re-initialisation when four sets with
       bit 1 land during it. A set without bit 1 still applies at the
       ``in_first`` carrier, an ``in_first`` carrier with an index above 5616
       takes one apply, and a core reset during a re-initialisation is
       followed by the first set and then the pending one.
   * - ``tests/resets/reset_edges.sh`` (``make reset-edges``)
     - The whole block: the edges of the core-reset table on the Sequencer
       page, and the set that the core applies first, after a reset with no
       transfer open, after commits landing 0.5 to 8.5 ring cycles before
       ``rst_n`` rises, and after a commit just before ``rst_n`` falls
       followed by one during the reset.
   * - ``tests/resets/reset_phase.sh`` (``make reset-phase``)
     - The whole block: the ranges of the core-reset table on the Sequencer
       page over the phase of ``ring_clk``, 64 releases of ``rst_n`` one
       cycle of ``clk`` apart with nothing committed, and 64 with a commit
       whose data word lands 28 to 160 ns before ``rst_n`` rises; the first
       set taken, and one write of every group.
   * - ``tests/resets/latency.sh`` (``make latency``)
     - The whole block, carriers at full rate, ``out_ready`` high: take wait
       and take-to-leave latency within 600 cycles around one
       re-initialisation, with a set landing during it, and with three
       fetch misses ahead of the ``in_first`` carrier, and within 1,100
       cycles behind two ``in_first`` carriers in a row that both
       re-initialise (1,066 measured).
   * - ``tests/resets/stopped_ring.sh`` (``make stopped-ring``)
     - The whole block, with ``ring_clk`` stopped in each of the six states
       of the status handshake's ring side while ``rst_n`` is pulsed, and
       restarted 1 us after ``rst_n`` rises: every status read with its
       header on edge 5 or later returns the reset figures, and the last
       read of the old figures has its header on edge 4 (360 reads);
       restarted 5 ns after the rise: the same from edge 11, the last old
       read on edge 10 (360 reads).

The engine's unit test holds ``CLAMPS`` to the model on diagonals that round
exactly onto 0xFFFF without a clamp, beside diagonals already there, and on
diagonals that then stay at the top code for 88 updates, which must not
count again, and on a diagonal that code() keeps on 0x0000 without a
clamp, which must not count either. No update moves a diagonal onto 0x0000
(engine page, Result and combiner), so the bottom bound has no entry to test.
``tests/model/test_model.py`` checks the rule in the model.
No case of the top-level testbench rounds a diagonal exactly onto a bound,
so the bench does not reach this rule.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Result
   * - Lines
     - 90%
     - 98.93% (1,198 of 1,211)
   * - Branches
     - 90%
     - 94.94% (375 of 395)
   * - Mutants, all modules
     - 85%
     - 28 of 30 (93.3%)
   * - Mutants, control logic
     - 70%
     - 19 of 20 (95%)

These come from ``signoff run signoff/ccic.toml -j 8 --only
lock,design,bench,coverage,mutants`` on the RTL of commit ee73d5a, with every
run as committed, and the sign-off run of the release run r1 gave the same
figures. The three survivors are the three equivalent mutants below,
and the earlier survivor ``in_window`` is caught by
``test=stalls,seed=2,then=window_pause``. The sign-off also proved two
mutants equivalent and set 12 aside by its rules for the RAM and scan mode.

The three mutants that had no test after the earlier runs were each made by
hand in a copy of the RTL and run through all twelve runs. One is now caught
and two are equivalent, like the fourth survivor.

- ``in_window`` in the sequencer (``ccic_sequencer.sv`` line 275), held
  high for register 1, is caught by ``window_pause`` (``stalls``, seed 2).
  Register 1 is then never taken as an idle register outside the window, so
  once it holds a group that has left the window the pool keeps only three
  of the four window groups. Demand fetch hides this while carriers keep
  coming, but not after a pause. The ``window`` case plays pairs 0 and 1 in
  order and then starts each pair p = 2, 3 and 4 with carrier 24p + 1, whose
  group 2p + 1 is the last group of the window of the carrier before it. The
  test pauses before carriers 24, 49, 73 and 97 for 44 to 57 cycles, a whole
  slot of phases, and requires the same shortest latency for all four,
  because after a pause every group of the window is held (Sequencer
  protocol page, Pool). On the RTL all four leave at best 33 cycles after
  they are taken. On the copy carriers 49, 73 and 97 need a demand fetch and
  leave at best 43 cycles after, and the run ends with ``BENCH FAIL:
  window: shortest latency after a pause is 43 cycles for carrier 49, 33 for
  carrier 24``. The other runs pass on the copy, apart from the cold start
  of the ``ring`` run, which failed on the RTL as well before commit ee73d5a. An assertion on the fetch
  cycle through hierarchical references cannot stand in the testbench,
  because the sign-off's design check rejects a testbench that refers inside
  ``dut`` or binds into it, and the mutants are simulated on a flattened
  netlist without the RTL's assertions.
- ``ccic_combiner.sv`` line 80, bit 6 of ``stored`` stuck at 1 in
  ``stored < 10'sd0``, is equivalent. ``stored`` is a signed 10-bit value,
  and its comparison with zero reads bit 9 alone. ``tests/mutants/weight_sign.sh
  BIT`` writes a copy of the combiner with that bit stuck and proves it equal
  to the combiner with Yosys (``equiv_make``, ``equiv_simple``,
  ``equiv_induct``). All 104 equivalence points are proved for bits 0 to 8,
  and for bit 9 the script finds 16 unproven points and fails, as it must. The
  sign-off's proof runs on the whole design and times out, which is why the
  mutant was drawn as a survivor. A copy of the RTL with bit 6 stuck passes
  every run but the cold start of the ``ring`` run, which failed on the RTL
  as well before commit ee73d5a.
- ``ccic_engine.sv`` line 229, the kind term of register 8's write enable
  stuck at 1, is equivalent on the slot table. Register 8 is written by lane
  1 alone, and every valid entry of lane 1 with destination 8 is of kind
  ``KIND_REGISTER``. Its diagonal results (rows 5, 10, 11, 19, 24 and 25) go
  to destinations 0, 2 and 3. A lane's output tag is the control word of the
  valid table row that entered it, carried with its valid bit, and the row
  counter never leaves 0 to 27, so the kind term never decides the write.
  ``tests/mutants/register_kind.py 8`` decodes ``rtl/ccic_slot_pkg.sv`` and
  checks this. It passes for every register that a lane writes, and fails on
  a copy of the package with lane 1's diagonal in row 5 sent to destination 8.
  A copy of the RTL with the term stuck for register 8 passes every run but
  the cold start of the ``ring`` run (a run made before commit ee73d5a). Run the script again whenever the slot
  table is generated again.
- ``ccic_status_cdc.sv`` line 81, bit 0 of ``core_settle`` stuck at 1, lets
  the ring side take a snapshot one or two ``ring_clk`` cycles after it sees
  the core leave its reset, instead of three. Within the minimum length of
  ``rst_n`` a request cut by the reset has fallen on the ring side by about
  211 ns after the fall of ``rst_n``, and the mutant's earliest take is two
  ring cycles before the 348 ns of the RTL, at about 248 ns (design review,
  V4). The core
  side sends its first new snapshot 31 cycles after the reset, so no port
  shows the change. ``tests/unit/status_cdc_tb.sv`` drives the ring side's
  view of the core reset itself, at 24 phases of a running handshake, and
  fails 9 times on a copy with the bit stuck. The bench cannot reach it.
- ``ccic_state_regs.sv`` line 72: bit 4 of the constant offset of part 1 of
  the direct state word inverted, so that the part reads the upper half of u
  pair 1 and the lower half of u pair 2. A view takes a part from the direct
  word only while its bit of ``view_direct`` is set, and that bit and the
  lanes' operand picks are registered from the same ``next_row`` in the same
  cycle (reset loads the row 0 values into both). The bit is therefore set in
  row 0 for phase 0 and in row 14 for phase 1, and in those rows the slot
  table picks only u pairs 0, 2, 4 and 5 of the issuing phase. No block-sum or
  reciprocal port has a state source. Parts 1, 3, 6 and 7 of the direct word
  meet a pick of zero whenever a view passes them, so no change in them can
  reach an output. The runs do not pass by chance, because the two half-words
  differ in 11,036 of the 12,727 direct cycles of ``workload``. A copy of the
  RTL with those four parts inverted passes all twelve runs, and one with part
  0 inverted fails every run. The sign-off's proof times out on the link
  between ``view_direct`` and the picks, which is why the mutant is drawn as a
  survivor. The argument must be redone whenever the slot table changes which
  state fields rows 0 and 14 read. It was not repeated for the new runs.

The third lane stage was changed after release run r1 (specification page,
Changes after the freeze). On the working tree of that change (trial rtl-s3)
the same command gives 99.68% of lines, 97.22% of branches, 26 of 30 mutants
over all modules (86.7%) and 19 of 20 in control logic. Three of the 30
mutants fall in the new code of the lane. The bench first caught none of
them, and ``limits_zero_x`` was changed to catch one, the upper bound of
code() for a rounding carry read as 33 (``ccic_cmac_lane.sv`` line 151).
That mutant codes a diagonal that rounds into the exponent just below the top
code as 0xFFFF. At lambda 0.75 the idle diagonals of the case never round
that way, and with the stimulus's estimates the weight saturates long before
the diagonals near the top, so no output showed it. The case now runs at
lambda 0.758, where they do, with estimates of at most one LSB while x = 0,
and it still counts 16 entries into the top code. The other two survivors
read the loop index 6 as 7 (lane 2) and 15 as 14 (lane 3) in fixed()'s
saturation check ``i >= int'(top)`` (line 173), which moves the saturation
bound by one bit when E, the sum of the operand exponents plus 17 (engine
page, Units), is 15 or 7. The lane proof fails on both.

- Index 6 is equivalent in the engine. Both operands of a factor product are
  normalised, so the larger part of the sum needs at least 29 bits and the
  shift is at most 4. Where fixed() shifts right, E is then at most -9 and
  the check starts at bit 31. Where it shifts left, bits 0 to 12 of the sum
  are cleared first. A cleared bit 6 equals a positive sign, and with a
  negative sign the cleared bits 7 to 12 already saturate the step.
- Index 15 changes the step when E is 7 and a part of the sum lies in
  [2^15, 2^16) or [-2^16, -2^15), which the engine can produce but no case
  of the bench does. Four directed carriers of the engine unit test
  (``bit 15 step``) reach that step in the real and the imaginary part of
  u13 (lane 2) and u23 (lane 3). ``tests/engine/make_vectors.py`` works out
  the lane sums of every factor product from the model, and stops unless
  every lane that writes u reaches the step in both parts (seen to stop with
  the small part of x2 set to 0 in one carrier). A copy of the RTL with
  index 15 read as 14 in one part of lane 3 passes the engine test with the
  earlier vectors and fails it with the new ones, because u23 then saturates
  to the opposite bound in that part. This holds for either part and for the
  same change in lane 2, while the RTL passes (1,919 carriers, 1,856 state
  words). The lane proof also fails on this mutant. The sign-off judges
  mutants with the testbench of ``ccic`` alone, so the mutant still counts
  as a survivor there whenever it is drawn.

Other checks
------------

The two Murphi models (``make model``) check the sequencer protocol and the
engine's read and write of the state, and each fails on nine deliberately
broken rules (see the Sequencer protocol page). ``tests/model/test_model.py``
checks the model itself and fails on a wrong group formula or a truncating
diagonal code.

``tests/enable/run.sh`` (``make enable-proof``, in CI) proves with SBY
(``abc pdr``, unbounded) the engine's seven enable assertions: each unit's
registered clock-gate enable equals its valid bit combined with
``phase_live``, in every cycle after a first cycle in reset, with every
control input and the reset free. The slot control's assertions of the
issue rules are left out of the proof, so it holds for any sequence of
issues, errors, loads and resets, off the grid too. Copies with
``issue_live`` ignoring ``issue_error``, without the end-row clear of
``context_next``, with the enables reset to zero and with the issue part
taken from ``row`` instead of ``next_row`` each fail, and the script fails
unless they do. The bench and the engine's unit test run the same
assertions in simulation. The issue part in rows other than 0 and 14 is
read only by an issue off the grid, which the sequencer never makes, so a
mutant there passes every bench run and only this proof catches it.

``tests/lane/run.sh`` (``make lane-proof``, in CI) proves with SBY (``abc
bmc3``) that the lane gives the same result as the lane of release 1.0, and
that its fixed(b p, 12) and code() equal those that the engine of release
1.0 computed from that result. The release lane is the file of commit
3e8f3ca, kept as ``tests/lane/ccic_cmac_lane_release.sv`` with its module
renamed, and the check carries that engine's ``factor_delta`` and diagonal
code() as functions. Both lanes take the same inputs, so the proof covers
the normalised result itself, with its zero below e = -127 and its exponent
of 0x7F above 127. As before, fixed() and code() are also checked against
their definitions applied to the lane's own result.

The clock gate of the proof loads every stage in every cycle, which reaches
every value that a gated stage can hold. Every register starts free, so each
lane starts from its own first-stage value, and the two lanes hold results
of the same inputs from the third cycle on. Nothing in the lane feeds back,
so from then on its outputs are one function of the inputs two cycles
earlier, and step 2 of the check sees every value of those inputs. A
bounded check of depth 3 is therefore complete. Depth 2 was enough while
only the lane's own result was compared. An unbounded run of the same check
with ``abc pdr`` also passes, in 78 s, but the script does not run it.

The script then proves three broken copies of the lane and fails unless each
of them fails.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Copy
     - Change
     - Fails on
   * - fixed()'s saturation bound a bit high
     - ``i >= int'(top)`` to ``i > int'(top)``
     - the definition of fixed(), step 1
   * - code()'s upper bound a code low
     - ``clamp(exponent_sum, 33)`` to ``clamp(exponent_sum - 10'sd1, 33)``
     - the definition of code(), step 1
   * - the zero bound of the exponent a step high, so that e = -127 reads
       as zero
     - ``exponent_sum + 10'sd128`` to ``exponent_sum + 10'sd127`` in
       ``stage2_under_bound``
     - the release lane's result, step 2

The proof as it stood before the release lane was added passes the third
copy. With the lane of commit dba910d the proof and the three copies take
54 s together.

Netlist checks
--------------

.. list-table:: Own checks on netlists
   :header-rows: 1

   * - Command
     - What it runs
   * - ``make four-state``
     - Icarus with the kit's cell models, every flop starting unknown: no
       control output is unknown after reset, and ``in_ready`` rises
   * - ``make scan-shift``
     - a pattern shifted through each of the eight chains of a placed
       database, with a 0 in every reset-synchroniser stage
   * - ``make netlist-match``
     - the sustained workload (11,254 carriers, about 158,900 cycles) on the
       IHP reference netlist and on the sky130 final netlist; both output
       streams must equal ``tests/cases/workload/out.hex`` and each other
   * - ``make insertion-delay``
     - clock insertion delay at every sink and clock-path slew, at each
       corner and in each mode

``make netlist-match`` runs both netlists in Verilator, two-state and with
zero delay, with cell models that Yosys writes from each kit's typical
Liberty, hand-written models of the clock gates and tap cells, and
cycle-level models of both SRAMs that follow the kit models' timing (the
sky130 macro's data turns unknown after the next rising edge). Registers
without reset and the RAMs start random. Icarus is too slow for the whole
workload (about 45 cycles a second), so the first 100 carriers of each
netlist also run in Icarus with the kit's own models and four-state values,
which checks the Verilator models against the kit's. Unknown values are only
checked in that part. There, flops without a synchronous reset start
unknown, and each flop that Yosys names as one with a synchronous reset
(``$_SDFF...``) gets a random start value on its D net while both resets are
held at the start (``scripts/netlist_match/sync_reset_start.py``). Synthesis
folds such a reset into the logic ahead of the flop, and a four-state
simulator cannot always resolve that logic while the flop is unknown: in
the IHP netlist of e73939c's RTL, ``u_input.read_pointer`` takes
``~((Q & a) | (~Q & ~b))`` with ``a`` = 1 and ``b`` = 0 during the reset,
which is 0 for either value of Q but unknown in Icarus, so the flop stayed
unknown, an unknown ``in_ready`` followed two carriers later, and the run
stalled. The start values model the flop's power-up state; the netlist's own
reset logic must still take it to its reset value.

The bench itself on the synthesized and final netlists is the sign-off's
``gatesim`` check.
