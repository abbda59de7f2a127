Design review
=============

The plan was reviewed before design work began, and each fault below was
shown with a failing case. Rows R1 to R20 come from the review of the plan,
rows S1 to S5 from a second review of the specification and rows F1 to F4
from a review of the arithmetic after the RTL freeze. The fix column
says how the design now stands, and the last column names the testbench run,
model, sign-off check or project script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 33 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Carriers 5616 (group 468) and 0 (group 0) are both even. With
       registers bound to group parity, carrier 0 waits a slot, or 468's
       update lands where group 0 is read, or 468 is written back stale. A
       prefetch by pairs has 8 cycles for groups 0 and 1 and can address
       word 469.
     - high
     - Slot phase by issue order. A pool of four state registers, the
       register named with every issue, written back only after its last
       update. Group sequence 466/467, 468 alone, 0/1.
     - ``sequencer.m``, ``pipeline.m``, ``boundary``, ``workload``
   * - R2
     - A lane counted as a quarter of the real multiplies needs 68 to 74
       slots a carrier against 56, so over 95,000 cycles a symbol.
     - high
     - A lane is four real 16 x 16 multipliers behind an operand network.
       The slot table places every product of a carrier in 14 cycles.
     - slot table check (``model/ccic_slots.py``), ``workload``
   * - R3
     - The next carrier's P x holds every lane at its offsets 0 to 3, so
       P' lands late, and writing it early would spoil this carrier's
       h^H P h.
     - medium
     - The slot table covers both carriers in flight over 28 cycles. Every
       state read of a carrier comes before its own write, and the last
       write is at offset 27, seen by the next carrier of the group.
     - slot table check, ``pipeline.m``, sequencer assertion on pending
       updates
   * - R4
     - y needs a second reciprocal, and the only one folds in 1/lambda.
       The update needs 1/lambda, which was not configured.
     - medium
     - The reciprocal unit takes alpha 1 to 4 and h^H P h. The core derives
       1/lambda from the committed LAMBDA.
     - ``workload``, ``config``, ``limits``
   * - R5
     - A symbol figure over carriers 0 to 5615 never sees the step from
       5616 to 0, so a lost slot at every boundary passes.
     - high
     - The workload runs two symbols and the start of a third, and the
       figure spans the second boundary.
     - ``workload`` (``FIGURE symbol_cycles``), ``boundary``
   * - R6
     - After a core reset alone the source offers carrier 3000 while a
       pair-order prefetch waits for groups 0 and 1. Index 8191 maps onto a
       real word.
     - high
     - Fetch on demand for both waiting carriers ahead of the prediction.
       An index above 5616 makes no state access, leaves as zero and is
       counted.
     - ``sequencer.m``, ``core_reset``, ``errors``
   * - R7
     - Initialisation uses the default diagonal before the ring can write
       it. A core reset returns the core to defaults. A lambda that lands in
       mid-carrier mixes old and new values.
     - medium
     - The core takes a committed set whole, on a commit and on its own
       request, and applies it before the next ``in_first`` carrier with the
       engine empty. Initialisation waits for the first set.
     - ``config``, ``ring``, ``core_reset``
   * - R8
     - The synchronisers' flops are on the scan chains, so shifting a 0
       through them resets the domain.
     - high
     - ``test_mode`` bypasses the synchronisers, and the reset pins are
       inactive in ``shift``.
     - ``make scan-shift``: a 0 through every synchroniser stage resets
       no chain
   * - R9
     - A ring reset in mid-transfer clears the payload after the core has
       seen the request, and the core loads lambda 0.
     - medium
     - The payload is held from request to acknowledge and is not cleared
       by a ring reset. The core keeps its copy.
     - ``ring_reset``, ``both_resets``, ``crossings``
   * - R10
     - Met5 straps sized for the engine alone. The SRAMs roughly double the
       static drop.
     - high
     - About 56 um of met5 per net, derived with every SRAM at 6 mW.
     - ``ir`` (feeds at the west and east ends of met5)
   * - R11
     - The SRAM address and mask pins allow 0.04 ns of transition, which no
       cell meets at ss, and repair stops on 72 pins.
     - medium
     - Mask tied high. A run-time Liberty copy without the limit, a maximum
       transition in the SDC, and each pin listed with its reason.
     - ``electrical``
   * - R12
     - Utilisation left out the taps that its own definition counts (47%,
       not 46%).
     - medium
     - Taps in the derivation. Trial core 5,460 x 1,093 um, refitted at RTL
       freeze.
     - floorplan check (``scripts/check_floorplan.tcl``)
   * - R13
     - P rounded to 16 bits goes indefinite at 30 and 40 dB, d reaches the
       reciprocal at or below zero, r underflows, h = 0 divides by zero and a
       dead branch grows without bound.
     - high
     - The factored state of S1 with block-floating values. LAMBDA clamped,
       diagonal codes clamped and counted in ``CLAMPS``, zero output when
       h^H P h is zero or below ``WEIGHT_MIN``.
     - ``limits``, accuracy runs of the reference model
   * - R14
     - After a ring reset the node misses words, takes a data word as a
       header and can write any register. The same after a reset in
       mid-frame.
     - medium
     - A quiet time of 4 ring cycles. A partial frame is dropped whole, and
       the node waits for a gap in ``ring_in_valid``.
     - ``ring_reset``, ``ring``
   * - R15
     - An asynchronous reset drops ``in_ready``, ``out_valid`` and
       ``ring_out_valid`` in mid-cycle.
     - medium
     - The outputs fall on a clock edge (see S2).
     - ``core_reset``, ``ring_reset``, ``both_resets``
   * - R16
     - The sky130 SRAM model drives unknown data after each edge and the
       IHP model holds, so a late capture passes on one kit. Icarus cannot
       compile the sky130 model as shipped.
     - medium
     - Capture registers inside each kit wrapper. The four-state run uses a
       corrected run-time copy outside the repository.
     - ``bench`` on both wrappers, ``make four-state`` (the corrected copy
       is made at run time); ``gatesim`` not yet run
   * - R17
     - A loaded scan flop, clock OCV and gated-branch skew leave 9.7 ns of
       logic a stage, and a complex product with its add took 8.8 ns.
     - medium
     - Booth multipliers with the carry-save cut placed by hand, and the
       combining add in the accumulate stage.
     - ``timing``
   * - R18
     - With the tree builder's buffer spacing the half-spine alone costs
       most of the 3.5 ns insertion delay.
     - medium
     - A hand-built spine of clkbuf_16 segments 800 to 1,200 um apart, and
       no ``clk`` register at the ends of the strip.
     - insertion-delay script, every corner
   * - R19
     - Tied-off port-1 pins lie on the core edge, and a macro row was
       placed 0.53 um outside the core.
     - medium
     - A die margin of at least 10 um. Macros placed on the grid inside the
       core by script.
     - floorplan check, ``macros``
   * - R20
     - The cell ceiling of 74,000 lets synthesis reach three times the
       planned size.
     - medium
     - None. Synthesis settings alone move the count by half, so the
       ceiling stays. The cell count of every synthesis holds the planned
       37,000.
     - cell count (``flow/cell_count.sh``), ``size``
   * - S1
     - No stored format of the plan (shared exponent, 16-bit P) keeps P
       positive at 40 dB. x^H P x came out as -4 where the true value is
       +2.6.
     - high
     - P is stored as U D U^H with a floating-point diagonal and updated in
       Bierman form (specification, Arithmetic).
     - ``limits``, accuracy runs
   * - S2
     - Handshake outputs outlive an asynchronous reset, so a transfer is
       lost or corrupted.
     - high
     - Both resets are asserted through their synchronisers as well. The
       handshake outputs fall first and the logic is reset one cycle later
       (interface page, Resets).
     - ``core_reset``, ``ring_reset``, ``both_resets``
   * - S3
     - After a core reset in mid-symbol, carriers ran without the loaded
       configuration.
     - medium
     - The first set after a core reset applies at once, before the
       initialisation and before ``in_ready`` rises.
     - ``core_reset`` (restart at carrier 3001 with no ``in_first``, case
       ``midsymbol``), ``config``
   * - S4
     - A core reset loaded configuration that had not been committed.
     - medium
     - A committed copy, changed whole only by ``COMMAND``, serves every
       transfer to the core.
     - ``core_reset`` (registers written without a commit before the
       reset), ``config``
   * - S5
     - A re-initialisation by ring command left the groups in the pool with
       their old state.
     - high
     - It acts before the next ``in_first`` carrier. Pending updates land,
       the pool is invalidated without write-back, then every word is
       initialised.
     - ``sequencer.m``, ``config``
   * - F1
     - The state is trained on carriers that hold the wanted signal, and a
       group spans 24 carriers over which the channel turns by up to about
       1 rad. With the channel estimate 30 dB below the channel the MVDR
       cancels part of the wanted signal. Output error -7.62, -7.61 and
       -7.72 dB at 0, 20 and 30 dB against -24.09, -23.06 and -18.42 dB for
       maximal-ratio combining, and the floating-point MVDR does the same.
     - high
     - None in this release, a listed miss. Training on the interference
       alone needs a decision or a known pilot before the update, which the
       input does not carry and the 28-cycle loop cannot take. The
       specification and the accuracy page give the figures.
     - accuracy run (maximal-ratio column)
   * - F2
     - u_ij was Q2.13 in [-4, 4). With branches 2 and 3 dead, h = (10, 10j)
       and the interferer 20 dB above the noise on branch 0 and 40 dB on
       branch 1, u_01 near -4.95 saturated and the output SINR fell 0.88 dB
       below the floating-point MVDR, with no count. A signature spread over
       20 dB saturated u for one of six seeds and lost 0.83 dB at 30 dB and
       4.27 dB at 40 dB. A dead branch clamped its diagonal after about
       1,930 updates and then filled ``CLAMPS`` within 12 symbols.
     - high
     - u_ij is Q3.12 in [-8, 8), which fits the 256-bit state word and the
       slot table. ``UCLAMPS`` (0x0B) counts the off-diagonal values that
       saturate, and ``CLAMPS`` counts a diagonal only when its code enters
       a bound. The cases above no longer saturate and follow the
       floating-point MVDR within 0.01 dB. With the interferer 26 dB
       stronger on branch 1 than on branch 0, u_01 still saturates at -8
       and the loss is 0.73 dB, a listed miss.
     - ``limits`` (``limits_factor_range``, ``limits_zero_x``), engine unit
       test, model self-checks, accuracy run
   * - F3
     - The weight is code(h^H P h), about (1 - lambda) g / (1 + g) for an
       output SINR g and bounded by 1 - lambda. At the default lambda it
       rises by 4 dB while g rises by 12 dB, its scale moves with
       ``LAMBDA``, and after an initialisation it is 20 to 34 dB above its
       steady value for the first symbols.
     - high
     - None in this release, a listed miss. The specification states what
       the weight is, its relation to the output SINR, its scale in
       ``LAMBDA`` and its settling, with the figures of the accuracy run.
     - accuracy run (weight against the floating-point output SINR)
   * - F4
     - recip(lambda) is (floor(2^30 / LAMBDA) >> 1) * 2^-14. At ``LAMBDA``
       0x7FFF it is exactly 1, so nothing is forgotten, and near the top the
       growth of a diagonal is rounded away by code(). When an interferer
       stops, the block keeps its null for ever.
     - medium
     - ``LAMBDA`` is clamped to 32,748 (0x7FEC), the highest code at which
       an update with no signal on a branch raises every diagonal code below
       the top for every denominator. The register reads back as written.
     - ``limits`` (``limits_lambda_top``, ``LAMBDA`` written one code above
       the clamp), model self-check of the bound, accuracy run (recovery
       after the interferer stops)

Review of the clock tree and the lane's third stage
---------------------------------------------------

Two changes after release 1.0 alter the architecture: the tree of ``clk``
that the clock tree stage now builds itself, six cells deep to every sink,
and the lane's third stage, which now computes fixed(b p, 12) and code()
itself from bounds that stage 2 prepares. They were reviewed against the
requirements and the specification pages, by reading the tree stage as
committed in 22082f0 (inverting group repeaters and region drivers, buffered
column drivers), and the lane change as it stands uncommitted on 3e8f3ca
(trial rtl-s3, placed through the clock tree stage). The tree databases
of trials t9, t12 and tC, each on r1's repaired placement, were timed again
with the flow's constraints and present wire RC (placement estimates, before
the stage's repair). tC is the tree of 22082f0. Rows T1 to T11 are the tree,
rows E1 to E6 the lane. A row whose case holds says so in the severity
column.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - T1
     - Clock-pin slew at tt. Balancing keeps nets to register clock pins
       within 0.28 ns at ss, which is meant to keep 150 ps at tt. The kit's
       tables give about 0.63 of the ss slew at tt for the leaf cells (at
       30 fF, clkbuf_2 0.265 to 0.170 ns, sdlclkp_2 0.265 to 0.164 ns,
       clkdlybuf4s15_2 0.269 to 0.170 ns), so 0.28 ns at ss is about
       0.175 ns at tt. On tC's tree at tt on placement estimates, 1,100 of
       7,797 clock pins are over 150 ps (worst 174 ps), 711 of them below
       gate copies made sdlclkp_1 and 295 below sdlclkp_2 (t12 has 1,104).
       r1's clock tree stage database, timed the same way, has 8 pins
       over, the worst a macro clock pin. The sign-off allows 150 ps at
       typical. The floorplan page now says that a smaller clock gate is
       no slower at these loads, but the balancing still makes gates
       smaller, and sdlclkp_1 is 0.14 ns slower than sdlclkp_4 at 30 fF.
     - high
     - Hold nets to register clock pins to about 0.23 ns at ss, or judge
       their slew at tt while balancing, and keep sdlclkp_1 and clkbuf_2
       off register nets. ``make insertion-delay`` judges only the SDC's
       0.75 ns, so it will not show this. Done in 6e69a23: gates keep
       their size and register nets keep 0.22 ns at ss.
     - open (sign-off ``clocks`` on a full run)
   * - T2
     - Insertion delay and spread. The tree aims at 3.2 ns on placement
       estimates, a margin taken from r1 on the platform's wire RC. With
       the fitted RC the estimate's clock still arrives 0.187 ns early on
       average (parasitics record). tC spans 2.538 to 3.131 ns, within
       3.2 ns, but its spread of 0.593 ns leaves 7 ps of the 0.6 ns
       budget, and r1's spread grew by 0.09 ns on extraction (2.065 to
       3.643 ns estimated, 2.269 to 3.937 ns extracted). The earlier trees
       miss one aim or the other. t12 spans 2.816 to 3.297 ns. t9's log
       gives 2.808 to 3.362 ns, and timed again with the present wire RC
       its tree spans 2.821 to 3.451 ns. The 20 ps tolerance of the
       balancing is never reached. In tC the taps, regions and leaves stay
       256, 387 and 592 ps apart after it, because it only slows early
       drivers and stops at the slew limit.
     - high
     - Derive the placement margin again for the fitted RC, and bring the
       tree within it and within 0.6 ns with room for extraction. Give the
       spread left at each level in the floorplan page instead of 20 ps.
     - open (``make insertion-delay`` on a routed trial)
   * - T3
     - Hold between taps, and between the macro-group sides and the
       engine, at ff. Before the stage's repair, tC has no
       register-to-register hold path below zero at ss. At ff the closest
       are scan paths, two between taps of one engine column at -0.018 ns
       and five between columns from +0.006 ns (t12: none below
       +0.030 ns). At ff the sinks span 0.914 to 1.154 ns (early), against
       2.538 to 3.131 ns at ss, a factor of about 2.5 (2.7 in t12, whose
       regions are buffers, since an inverter speeds up more at ff). A
       delay cell slows by 2.6 to 2.9 from ff to ss at 30 fF, clkbuf_16 by
       3.0 and clkinv_16 by 3.5, so a padded branch comes later against
       the others at ff by 1 to 10% of its padding, at most 50 ps for
       0.5 ns. The 20 ps tolerance does not protect hold. The hold repair
       with 0.05 ns of margin in the tree, global-routing and ECO stages
       does.
     - holds
     - None
     - sign-off ``slack`` at ff in both modes, open until a full run
   * - T4
     - Gated against free registers, and the gate's enable. Gated
       registers arrive 0.059 ns before free ones on average at ss
       (2.879 against 2.938 ns) and 0.026 ns at ff (tC). The worst hold on
       a gate's GATE pin at ff is +0.496 ns. The gate's clock now comes
       from its region driver, 0.4 to 0.9 ns ahead of its registers, so
       the enable budget of the floorplan page stands. The trials' worst
       setup after the tree (tC -18.5 ns) is an enable net that cloning
       leaves on one a21oi_1 driving every copy (20.2 ns in t12), not the
       tree. r1 showed the same before its repair (-13.1 ns, then
       +0.113 ns). ``SCE`` is static in both modes.
     - holds
     - None
     - sign-off ``slack``, open (no trial has run the stage's repair)
   * - T5
     - Scan shift at 25 MHz. With ``test_mode`` high every gate passes the
       clock, so a gated register sees the same arrival as in ``func``.
       The flow times the scan paths in ``func`` with ``scan_en`` free,
       and those are the closest hold paths between taps (T3). No chain
       joins ``clk`` and ``ring_clk``, so no lockup latch is needed, and
       hold buffers cover the steps between taps.
     - holds
     - None
     - sign-off ``slack`` in ``shift`` at ss and ff, open. ``make
       scan-shift`` checks the chains' function only.
   * - T6
     - Port budgets count from the mean clock arrival, which the
       constraints measure when they are read. The stage reads them
       before balancing, which only slows drivers, so its repair works
       from a mean that is too early. On tC the ports' worst hold reads
       -0.247 ns at ss and -0.162 ns at ff in the stage log, and -0.172
       and -0.139 ns with the constraints read on the balanced tree. The
       port registers sit -0.259 to +0.207 ns from the mean at ss, inside
       the sign-off's 300 ps by 41 ps (t12: -0.189 to +0.171 ns).
     - low
     - Read the constraints again after balancing. Done in 6e69a23.
     - sign-off ``clocks`` (port registers near the mean) and ``slack``,
       open
   * - T7
     - Polarity. With the default cells a path through the engine passes
       two inverters and a path into a macro group four. The stage's
       check follows only ``CLK`` pins and cells named clkinv, so the SRAM
       clock pins are not checked, and the check has not been seen
       failing.
     - low
     - Include the macro clock pins, and see the check fail once (for
       example with a buffer as a group repeater). Done in 6e69a23; with
       buffers as region drivers the stage stopped with "cts: 9645 clock
       pins of clk see an odd number of inverters".
     - the stage's own check
   * - T8
     - SRAM clock pins. Each macro has its own leaf, which balancing turns
       into a delay cell (``g_macro[3]`` through clkdlybuf4s25_2 in tC).
       The capture registers of a group spread over its five taps while
       its macros hang on three of them, so a macro and its capture
       registers no longer share a tap as the plan asked. The read path,
       launched on the falling edge, keeps +4.38 ns at ss (tC).
     - holds
     - None
     - sign-off ``slack``
   * - T9
     - Group spine. Each group root at the strip's centre drives 1,954 um
       of wire to its channel repeater, beyond the plan's segments of 800
       to 1,200 um. The spine nets are extraction's outliers (r1:
       ``clk_spine_east_out`` 307 fF extracted against 210 fF estimated),
       so the macro groups are likely to arrive later on extraction than
       on estimates, which adds to the spread of T2.
     - medium
     - A repeater at about 1,000 um, or a routed trial that shows the
       group sides within the spread. Not the repeater: the group roots'
       nets ran partly on met1 (tr1: 969 um, 2,340 ohm on the east one),
       which global routing now avoids (222aa97); on tr2 no tree pin is
       over the slew limit, but the groups arrive 0.3 ns early on
       extraction, which the clock wire RC fitted again on tr2 (44c379d)
       is meant to remove.
     - open (tr2: spread 0.739 ns; tr3 on 44c379d: 0.623 ns)
   * - T10
     - Later repairs. The ECO upsizes the drivers of nets over the slew
       limit without leaving out the tree's cells, so an upsized
       downsized driver undoes its balance without a message. The new
       cell settings (``ENTRY_CELL`` to ``TAP_CELL``, ``LEAF_BUFFER``,
       ``CTS_INNER_SLEW``) are not among the stage's settings in the flow,
       so changing one does not rebuild the stage.
     - low
     - Leave the tree's cells out of the ECO's upsizing, and add the
       settings to the stage's checksum. The settings are in the checksum
       since 6e69a23 and the next commit, and the ECO's slew repair leaves
       the drivers of clock nets alone since the commit that brought its
       new order.
     - not run yet (no ECO on the new tree)
   * - T11
     - Ring clock. Its tree is still the tree builder's, and the crossings
       are bounded with the clock latency ignored, so the new ``clk`` tree
       does not change them.
     - holds
     - None
     - ``make insertion-delay`` (``ring_clk`` within 5.0 ns)
   * - E1
     - Loop timing. No unit latency moves. The lane keeps three stages,
       the factor step enters the same ``pending_step`` register one cycle
       after the product, and the diagonal code is written at the end of
       the lane's third stage. The slot table and the margin table (u03,
       d1 and d3 at 0) therefore stand, and the slot table needs no new
       generation. Registering the lane's output before its fan-out, the
       other remedy for r1's miss, would have broken the three zero
       margins.
     - holds
     - None
     - engine unit test (run on the change's working tree, 1,915 results
       and 1,852 state words, passed; 1,919 and 1,856 with the directed
       carriers of E4), ``workload`` (78,638 cycles, trial
       rtl-s3)
   * - E2
     - Bit-exactness. Rounding the exact sum equals rounding the
       normalised mantissa, since floor((floor(S / 2^k) + 2^(d-1)) / 2^d)
       = floor((S + 2^(d+k-1)) / 2^(d+k)) for k >= 0 and d >= 1. Where
       fixed() shifts left, clearing the k low bits gives the mantissa
       exactly and nothing is rounded. Saturation is judged before
       rounding, which is safe because a right shift leaves the step below
       2^14. Zero and underflow give 0 through the offset clamp at 52, and
       an exponent above 127 saturates through the strict flag. The bounds
       of the exponent checks equal the old subtraction for every exponent
       sum from -239 to 271.
     - holds
     - None
     - ``make lane-proof``, engine unit test, ``bench`` on both kits and
       ``make netlist-match`` on the synthesized netlists (trial rtl-s3)
   * - E3
     - The lane proof in the repository checks fixed() and code() against
       the lane's own result, but not that result. The rewritten range
       checks of the exponent (zero below -127, 0x7F above 127) are
       checked by simulation only. An unbounded proof (abc pdr) of the new
       lane against the old one, with the engine's old fixed() and code(),
       passed on the same file, but it is kept outside the repository.
     - medium
     - Add the old definition of the lane's result to the lane proof, and
       run the proof in CI (about 30 s). Done: the lane proof compares the
       lane with release 1.0's lane and its old fixed() and code() (bmc at
       depth 3, which covers every state of this pipeline without
       feedback), a copy with the exponent range check one off fails it,
       and ``make ci`` runs it.
     - ``make lane-proof``
   * - E4
     - Mutants. Two survivors lie in the new saturation check (line 173).
       One is equivalent only because every factor product has
       normalised operands. The other changes the step when the exponent
       sum is 7 and a part of the sum lies in [2^15, 2^16) or
       [-2^16, -2^15), which the engine can produce but no bench case
       does. The lane proof catches both but runs outside CI and outside
       the sign-off's count, which is now 26 of 30 (86.7%) against 85%, so
       one more survivor fails the bar.
     - medium
     - A directed carrier in the engine unit test that reaches that step,
       and the lane proof in CI. Done: four directed carriers reach the
       step in both parts of u23 and u13, and the mutant applied to a
       scratch copy of the RTL fails the engine unit test in each of the
       four places. The sign-off draws its mutants against the bench only,
       so if it draws this one it still counts as a survivor there.
     - engine unit test, ``make lane-proof``
   * - E5
     - Setup of the lane. On rtl-s3's placement after the clock tree and
       its repair, the third stage takes 10.32 ns from clock pin to D pin
       into a diagonal (+0.798 ns) and 8.29 ns into ``pending_step``,
       within the 10.9 ns of the stage budget. The same stage of r1 went
       from 10.97 ns there to 11.39 ns in the sign-off, so about 0.16 ns
       would be left on extraction, and the fan-out of one lane to all four
       state registers is unchanged. The worst path of the trial is now the
       lane's second stage, 10.96 ns (+0.474 ns), over the budget as in r1
       (11.00 ns), and its shift amount now loads three or four registers
       instead of one. The trial ran on r1's tree and wire RC, not with the
       new tree.
     - medium
     - Bring the second stage within 10.9 ns, then run one trial with both
       changes through routing.
     - open (placed timing at ss, then sign-off ``slack``)
   * - E6
     - ``limits_zero_x`` now runs at lambda 0.758 with estimates of at
       most one LSB, to reach a rounding carry just below the top code.
       The case files agree with the model.
     - holds
     - None
     - ``model/ccic_cases.py --check`` (20 cases, none stale), ``limits``

Review of the tree's balancing and resistance-aware routing
-----------------------------------------------------------

The balancing of 4449b40 (its cap at the latest clock pin, the low-power
inverters and 300 um regions) and the resistance-aware global routing of
222aa97 were reviewed by reading both commits and the router's source, and
by timing trial c9 (the tree of 4449b40 on tr1's repaired placement)
against 90146cc's tree on the same placement at ss, tt and ff, one corner a
session on placement estimates, before and after the stage's repair. No
route was run for the review. Rows whose fix has landed say so in the fix
column.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - T12
     - Hold at ff with low-power region drivers. Trial c9 (the tree of 4449b40
       on tr1's repaired placement) was timed against 90146cc's tree on the
       same placement, one corner per session on placement estimates, with the
       fitted wire RC at ss and the platform's at tt and ff. In c9, 14 of the
       354 region drivers are clkinvlp_4 (196 clock pins, all in engine columns
       2, 6 and 7), none is clkinvlp_2, and no macro-group region has a
       low-power cell, because the 300 um regions already merged the
       single-copy regions there. The kit's tables slow clkinvlp_4 and
       clkinvlp_2 from ff to ss by 3.1 to 3.2 times at 30 to 60 fF, and the
       clkinv cells, clkbuf_16 and the delay cells by 2.6 to 2.9 times. The
       mean arrival of c9's clock pins is 2.50 times as late at ss as at ff,
       and 2.57 times below clkinvlp_4. The pins below clkinvlp_4 sit at the
       mean at ss (-0.002 ns) but 0.032 ns before it at ff and 0.031 ns at tt,
       while the pins below clkinv_2 and clkinv_4 stay within 0.01 ns of the
       mean at every corner. Before the stage's repair the closest
       register-to-register hold path at ff is +0.062 ns (a scan path from
       engine column 3 to column 4, with no low-power cell), against +0.081 ns
       in 90146cc's tree. The closest path through a low-power region is +0.111
       ns. After the repair the registers keep +0.062 ns and the ports reach
       +0.088 ns. The spread is 0.185 ns at ff and 0.257 ns at tt (90146cc's
       tree 0.220 and 0.339 ns). The run record (Balancing after tr1) credits
       the low-power cells with 11 ps at ss (c3 0.396 ns, c8 0.385 ns).
     - holds
     - None for hold, which the stage's repair with 0.05 ns of margin covers as
       in T3. The low-power cells gain 11 ps at ss and lose about 30 ps at ff
       and tt on their own regions, so they can leave the chain, or the
       balancing can read the ff arrival too.
     - c9 timed at ss, tt and ff on placement estimates. Sign-off ``slack`` at
       ff on extraction, open.
   * - T13
     - Clock-pin slew and gate copies with 300 um regions. The balancing now
       reads the slew at every pin of a net, so the 0.5 ns limit applies at the
       farthest gate copy of a resized region driver. In c9 at ss the region
       nets reach 0.498 ns and the gate copies' ``CLK`` pins range from 0.147
       to 0.498 ns (median 0.300 ns), against 0.058 to 0.489 ns (median 0.292
       ns) in 90146cc's tree. A copy's delay from ``CLK`` to its registers
       rises from 0.403 ns at 0.1 to 0.2 ns of input slew to 0.454 ns at 0.4 to
       0.5 ns, and spans 0.318 to 0.549 ns (90146cc's tree 0.296 to 0.549 ns),
       so its variation did not grow. At tt the worst clock pin is 0.132 ns in
       both trees, within 150 ps. At ss, 16 register clock pins below gate
       copies (``u_output.entry``) reach 0.239 ns, over the 0.22 ns that T1's
       fix gives, in both trees, because gate copies are never resized and
       their nets are never read.
     - holds
     - None at tt. State in the floorplan page that the 0.22 ns at ss applies
       to the nets of leaf buffers only.
     - c9 timed at ss and tt on placement estimates. ``make insertion-delay``
       and sign-off ``clocks`` on a routed trial, open, since the 300 um region
       nets are not yet extracted.
   * - T14
     - Inner slew. A driver that keeps its largest cell is never resized, so
       its slew is never read. In c9 at ss the nets of ``clk_column_4`` to
       ``clk_column_6`` reach 0.631 to 0.668 ns and those of the two group
       roots 0.572 and 0.604 ns, over ``CTS_INNER_SLEW`` (0.5 ns), as in
       90146cc's tree. Every pin is within the SDC's 0.75 ns, so
       ``CTS_INNER_SLEW`` limits only the cells that balancing makes smaller.
     - low
     - Report every inner net's slew after balancing against
       ``CTS_INNER_SLEW``, or name the setting as a limit on downsizing.
     - ``make insertion-delay`` (0.75 ns only)
   * - T15
     - The cap on the latest pin. A level's target is its latest sink mean and
       its cap is its latest pin, and in c9 the region level's cap lies only
       0.017 ns above its target. A region can reach the target only if its own
       latest pin is within 0.017 ns of its own mean, which 297 of the 345
       regions more than 20 ps early are not (median spread inside a region
       0.084 ns). The cap, not the 20 ps tolerance, therefore stops the loop,
       and the regions end a median 0.101 ns and at most 0.310 ns below the
       target. 14 regions with a pin within 10 ps of the latest cannot move at
       all, though their means are 0.04 to 0.17 ns early. Below a region only
       leaf buffers are resized, while 6,419 of the 7,789 clock pins hang on
       gate copies that keep their size, so a gated region that the cap holds
       stays early (2 of the 14 are wholly gated). c9's earliest pin (2.573 ns)
       and latest pin (2.958 ns) are both gated. The cap does not move the
       latest pin later (2.958 ns against 2.969 ns in 90146cc's tree). Each of
       the seven calls allows 5 ps over it. The step from clkinv_1 to
       clkinvlp_4 raises the input load from 3.1 to 8.5 fF, which by the kit's
       table moves the other regions on a clkbuf_8 tap about 9 ps later at ss
       without a check against the cap. The chain is not monotonic either,
       since at ss clkinvlp_4 is faster than clkinv_1 above about 15 fF (0.392
       against 0.416 ns at 30 fF), so that step helps only lightly loaded
       regions. The rest of the logic is sound: a candidate is kept only when
       it comes closer, a break restores the best cell, and a candidate over
       the target by more than 10 ps ends the search. After the stage's repair
       c9 spans 2.544 to 2.958 ns at ss (0.414 ns), against the 0.385 ns that
       4449b40 gives for the tree.
     - medium
     - Balance a level by its latest pins (target equal to the cap), or aim
       each driver at the cap less its own spread, and log the spread left at
       each level (T2). Let the leaf pass resize gate copies between sdlclkp_2
       and sdlclkp_4 within the leaf slew. After a swap that raises the input
       load, check the cap on the parent's other subtrees.
     - c9's stage log (``balance:`` and ``cts: level`` lines). ``make
       insertion-delay`` on a routed trial, open.
   * - T16
     - What ``-resistance_aware`` changes in a full global route. In the
       router's source (FastRoute, ``updateSlacks`` and ``assignEdge``, which
       the installed build contains), the option marks every clock net and
       every net with a non-default rule that is longer than 3 gcells, and 15%
       of the constrained nets with negative slack, ranked by slack,
       resistance, fanout and length. Signal nets with positive slack keep
       their layers. A marked net pays a wire cost by its layer's resistance
       and a via cost. The platform's layer RC gives met1 and met2 0.893 ohm/um
       and met3 and met4 0.157 ohm/um, so marked nets climb to met3 and met4.
       The clock layer range stays a soft limit. Where no layer in a net's
       range has a free track on a gcell edge and the design has no 2D
       overflow, the router lowers that net's minimum layer for the rest of its
       edges. This is the likely cause of the met1 runs on the tree that the
       run record (Balancing after tr1) leaves unexplained, and the option
       lowers its chance without removing it.
     - medium
     - Describe the option in ``flow/grt.tcl`` as a priority for the tree, not
       a guarantee. After each global route, report the met1 and met2 length of
       every net of the tree and fail on any beyond its pin stacks. Done: the comment in ``flow/grt.tcl`` now calls the option a priority and the range a soft limit; the check of met1 and met2 lengths is not written.
     - open (no routed trial with the option has finished)
   * - T17
     - Incremental routes. In an incremental route the same code marks every
       rerouted constrained net longer than 3 gcells, whatever its slack (100%
       of them, positive slack included). With 222aa97 the three legalising
       routes of the global-routing stage and the ECO's route therefore lift
       every net they reroute toward met3 and met4, which the full route does
       not do for the same nets. The ECO sizes on the extracted parasitics of
       the old routes, and its changed nets then come back on other layers with
       more vias, so the timing that the sizing saw is not the one that the ECO
       leaves. The message of 222aa97 says only that the ECO's route takes the
       same option. No trial has run the ECO with it.
     - medium
     - Route the incremental sets without the option, or measure the ECO's
       changed nets by layer, via count and slack against a run without it
       before keeping it there. Done for the ECO: its route runs without the option again. The global-routing stage keeps it in its legalising routes, which trial tr2 ran.
     - open (a routed trial through the ECO, then sign-off ``routing``,
       ``antenna`` and ``slack``)
   * - T18
     - Wire RC, antennas, run time and repeatability. The placement wire RC at
       ss in ``flow/setup.tcl`` (1.35 ohm/um for signals, 0.48 ohm/um for
       clocks) was fitted to r1's extraction, in which tree nets partly ran on
       met1. With the tree on met3 and met4 the clock fit is pessimistic, and
       the tree is balanced on it. met3 and met4 are 0.8 um thick and met1 and
       met2 0.35 um under the same side-area ratio (400 without diffusion), so
       a run moved up has 2.3 times the side area per um on its layer. Whether
       the driver's diffusion protects it depends on the order in which the
       net's layers close, so the effect on antennas cannot be read from the
       documents. The comparison routes behind 222aa97, which no run record
       holds, took 3 min 19 s with the option against 2 min 05 s without it on
       r2's tree (2 threads), with 668,145 against 668,265 vias and 0.07% less
       wire. On a second tree database the option gave the same via count and
       wire length at 2 and 3 threads, and the route without it the same at 2
       and 4 threads. A full route with the option also reads every net's slack
       before layer assignment. The router's log does not say how many nets
       were marked.
     - medium
     - Fit the clock and signal RC again on the first routed trial with the
       option (the correlation table of G3). Record the comparison routes in
       the run record with their thread counts.
     - open
   * - T19
     - The floorplan page (Clock tree) was not changed with 4449b40. It still
       gives regions within 150 um, inverters down to clkinv_2, balancing of a
       driver's output against the latest of its level, and log lines ``cts:
       balanced``. The flow now uses 300 um, goes on to clkinvlp_2, balances
       the sinks' mean under a cap on the latest pin, and prints ``balance:``,
       which ``make``'s stage filter (lines that begin with the stage's name)
       no longer shows.
     - medium
     - Update the page with the regions, the cell chain, the cap and the log
       lines, and print the balancing lines as ``cts:``. Done: the page gives the 300 um regions, the cell chain, the cap and the log lines, and the balancing prints ``cts: balanced`` again.
     - none (documents)
   * - T20
     - Polarity. clkinvlp_4 and clkinvlp_2 are inverters, and every check
       matches them (``*clkinv*`` in the balancing's edge walk, in the stage's
       check of odd inverter counts and in ``scripts/tree_levels.tcl``). In c9
       every clock pin of ``clk`` sees two inverters (7,251 pins) or four (538
       pins).
     - holds
     - None
     - the stage's own check (T7)
   * - T21
     - Settings and naming. ``REGION_DIAMETER`` and ``CTS_INNER_SLEW`` are in
       the stage's checksum, and ``flow/clock_balance.tcl`` is among its
       inputs, so a change rebuilds the stage. ``flow/cts.tcl`` still defaults
       ``REGION_DIAMETER`` to 150, so the stage run outside ``make`` builds the
       old regions. ``CTS_BALANCE`` changes the tree but is not in the
       checksum. ``flow/clock_balance.tcl`` repeats the stage's ``output_of``
       as ``tree_output`` and its gate cell as ``balance_gate_master``. Gate
       copies are entered in ``::tree_masters`` but never balanced, so that
       list and ``balance_gate_master`` have no effect.
     - low
     - One default for ``REGION_DIAMETER``, ``CTS_BALANCE`` in the checksum,
       one output procedure, and the gate-copy list removed or used by the leaf
       pass (T15). Done: one default (300 um), ``CTS_BALANCE`` removed (balancing always runs), the stage's ``output_of`` used, the gate-copy list removed.
     - none (flow scripts)
   * - T22
     - Style and record. ``flow/clock_balance.tcl`` opens with 18 lines that
       summarise its steps, and several procedures have no comment. That
       summary calls the low-power inverters slower than clkinv_1, which holds
       only below about 15 fF (T15), and says that nets to register clock pins
       keep 0.22 ns at ss, which gate-copy nets do not (T13). The comment on
       ``REGION_DIAMETER`` in ``flow/flow.mk`` strings its figures with a colon
       and a semicolon. The comment in ``flow/grt.tcl`` says that clock nets
       are kept to met3 and met4, which the router treats as a soft limit
       (T16). The global routes that justify 222aa97 are in no run record.
     - low
     - A title line for the file, the method in the floorplan page, plain
       comments, and a short run record of the comparison routes. Done for the file's opening, its comments and the ``REGION_DIAMETER`` comment; the comparison routes are in the run record (Balancing after tr1).
     - none (documents)

Review of the tree's changes after run r3
-----------------------------------------

The clock RC by area of 060038b, the tree's input diodes and the macro groups'
slew limit of 1558db2, the two drivers a column of 5ef8b90 and the ECO's setup
margin of 208544d were reviewed by reading the four commits, ``flow/cts.tcl``,
``flow/clock_balance.tcl``, ``flow/eco.tcl`` and the run record, and by timing
routed trial tr6 (the tree of 5ef8b90 on r3's placement, before any ECO)
against r3's routed database at the same stage and r3's final database. Each
session loaded one corner's Liberty view, that corner's extracted SPEF and
one mode's SDC, with propagated clocks and on-chip variation as the sign-off
sets up its own sessions. Rows whose case holds say so in the severity column.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - T23
     - Hold between taps at ff. Each hold endpoint within 0.25 ns was sorted
       by where the clock paths of its launch and capture registers part. On
       tr6 in ``func`` the worst is +0.071 ns, a chain hop from
       ``u_output.entry[39]`` (column 4s) to ``u_output.entry[227]`` (column
       5s), whose clock paths part below the entry cell. Between columns
       under one engine root it is +0.076 ns, between taps of one branch
       +0.086 ns, between halves of one column +0.105 ns, between a macro
       group and the engine +0.139 ns, and inside a macro group +0.108 ns
       (``write_data[228]`` into ``din0[4]`` of ``g_macro[7]``, an estimate
       on the typical-only SRAM view). 15 endpoints are below +0.1 ns,
       against 34 on r3's routed database at the same stage, whose worst is
       +0.061 ns (lane 3's first stage from the west group into column 0).
       ``shift`` gives the same endpoints within 3 and the same worst values,
       since the scan inputs are timed in both modes and ``test_mode`` does
       not change a gate's clock arc. r3's final database reads +0.047 ns at
       ff (columns 4 to 5).
     - holds
     - None
     - Sign-off ``slack`` at ff in both modes on a full run from 5ef8b90 or
       later, open. tr6 has had no ECO.
   * - T24
     - Column halves. A path that crosses the centre line inside one column
       now parts at the engine root instead of the column driver, so more of
       its clock path is derated. On r3's placement at the same stage, the
       51 such endpoints within 0.25 ns in both databases lost 30 ps on
       average (98 ps at most, 56 ps gained at best), while the 5,301
       endpoints common to both gained 3 ps. The worst between halves is
       +0.105 ns (``u_engine.state.register[1]`` in column 3s into
       ``register[0]`` in column 3n), with none below +0.1 ns. At ff the
       halves' mean arrivals differ by at most 26 ps (column 4), against
       122 ps at ss in column 9 and 71 ps in column 2, whose light halves
       have column drivers made small by the balancing (clkbuf_2 for 0s and
       9s, clkbuf_4 for 0n and 2s).
     - holds
     - None
     - Sign-off ``slack`` at ff, open
   * - T25
     - Diodes at ff against ss. The diode_2 pin is 0.981 fF at ss and
       0.788 fF at ff, while a clkbuf_16 input stays at 7.45 to 7.48 fF. tr6
       has 412 tree diodes, a mean of 4.1 um (at most 15 um) from the input
       they protect. Disconnecting them before the SPEF is read (their pins
       and part of their stubs drop out) moves the clock pins by 5.6 ps on
       average at ff (0.4 to 17.7 ps) and 14.7 ps at ss (2.7 to 56.1 ps).
       Column 2s, behind a clkbuf_4 column driver, moves most (16.0 and
       50.7 ps). By branch the ratio from ff to ss lies between 1.5 (column
       7n) and 7.9 (east group), mostly 2.0 to 3.2, against 2.89 to 3.07 for
       the whole arrival. Because the balancing sees the diodes at ss, only
       the part of their ff delay that does not follow the whole tree's ratio
       is left unbalanced at ff, and that is -2.5 to +3.0 ps a branch. Without the diodes the worst hold at ff is
       +0.077 ns instead of +0.071 ns.
     - holds
     - None
     - Sign-off ``slack`` at ff, open
   * - T26
     - Gated against free registers, and the enables. On tr6, gated
       registers arrive 32 ps before free ones on average at ff (0.908
       against 0.940 ns), 46 ps at tt and 56 ps at ss, as on r3's database
       (32 and 60 ps), well inside the 0.3 ns of the stage budget. At ff the
       worst hold from a gated to a free register is +0.090 ns and from a
       free to a gated one +0.125 ns. Over the 1,954 gate copies, the worst
       hold at a ``GATE`` pin is +0.323 ns at ff (``u_engine.recip.scaled_tag[5]``
       into a copy of ``register_file[32].gate``), and the worst setup is
       +0.123 ns at ss (``u_engine.ctrl.row[3]`` into the copies of lane 3's
       ``stage1_gate``, +0.061 ns in r3's final database).
     - holds
     - None
     - Sign-off ``slack``, open
   * - T27
     - Scan shift. Each of the 8,245 scan inputs (7,967 on ``clk``, 278 on
       ``ring_clk``) was traced back through buffers to the flop that drives
       it and timed for hold at ff in ``shift``. On tr6, 101 hops cross the
       centre line inside a column (worst +0.105 ns) and 341 cross between
       columns (13 below +0.1 ns, worst +0.071 ns between columns 4 and 5,
       where the two engine roots share only the entry cell). 55 hops carry a
       buffer or delay cell. r3's routed database has no hop between halves
       and its worst hop is +0.061 ns.
     - holds
     - None
     - Sign-off ``slack`` in ``shift`` at ff, open. ``make scan-shift``
       checks the chains' function only.
   * - T28
     - Engine loop. No commit after 4449b40 touches ``rtl/``, ``model/`` or
       ``tb/``, the last RTL change (dba910d, lane stage 3) comes before it,
       and the margin table of the engine page is unchanged, with u03, d1 and
       d3 at 0.
     - holds
     - None
     - E1's runs stand
   * - T29
     - The west macro group is still early on extraction, and tr6 misses
       setup. On tr6 at ss the west group's registers arrive at a mean of
       2.518 ns against 2.727 ns for all of ``clk`` (r3 at the same stage
       2.542 against 2.830 ns), and the earliest sink of the spread is
       there (2.399 ns). ``scripts/tree_cells.sh`` on tr6 puts the west
       group's taps and regions 0.181 and 0.182 ns before the area estimates
       that the balancing used, the east group's 0.083 ns before them and
       column 5n's 0.10 ns after them, a range of 0.302 ns of the 0.6 ns
       budget. Most of the
       west error arises at the group root's net, which keeps the flow's
       clock RC (``clk_spine_west_1`` 0.132 ns early, ``clk_spine_east_1``
       0.045 ns). r3, tr5 and tr6 on r3's placement all put the west group
       about 0.18 ns early, while tr4 on tr1's placement gave +0.041 ns, so
       the group RC fitted on tr3 does not carry from one placement to the
       next. 28 of the 268 first-stage registers of lane 3 lie in the west
       group's area and hang on its branch. Before any ECO, tr6 reads
       -0.176 ns at ss in ``func`` (r3 at the same stage -0.054 ns), with 3
       endpoints below zero, all into those registers. The worst, from
       ``u_engine.view_slot[6]`` (column 3s, 2.646 ns) to
       ``lanes[3].lane_unit.stage1_imag_rows[91]`` (2.214 ns), read
       -0.012 ns on r3's database. Its capture clock is 0.099 ns earlier in
       tr6 (``clk_region_west_8`` kept clkinv_8 where r3 has clkinv_4) and
       its data path 0.073 ns longer. r3's sign-off miss was the same case.
     - high
     - Keep the engine's registers off the macro groups' branches (hang a
       ``u_engine`` register that lies in a group's area on the nearest
       column, or keep the placer out of the channels), and balance the
       groups against an offset measured on the present placement's route,
       checked with ``scripts/tree_cells.sh`` before the ECO. Done for the
       first: an engine register or gate copy in a group's strip hangs on
       the nearest column (routed trial tr7, run record After release 1.0).
       The groups are not balanced against a measured offset.
     - Sign-off ``slack`` on a full run, open. No ECO was run on tr6.
   * - T30
     - Slew. On tr6 at ss no group net uses the 0.6 ns of ``CTS_GROUP_SLEW``
       on extraction (the repeaters' nets reach 0.264 and 0.290 ns, the taps'
       0.423 ns and the regions' 0.478 ns). The worst tree pin is
       now ``clk_column_9n/A`` at 0.603 ns, on the net of
       ``clk_spine_engine_1``, which drives ten column drivers and ten diodes
       (0.513 ns in r3 with five drivers), and ``clk_spine_engine_0``'s net
       is at 0.534 ns (r3 0.470 ns). Both are over ``CTS_INNER_SLEW`` and
       0.147 ns under the SDC's 0.75 ns, and a clkbuf_16 cannot be made
       larger. At tt the tree's worst pin is 0.385 ns, and the worst register
       clock pin is 140.3 ps under a clkbuf_2 leaf in column 4n (4 pins over
       140 ps, none over 150 ps).
     - low
     - Log the engine roots' slew after the tree and hold them to
       ``CTS_INNER_SLEW`` as in T14, or give each root fewer column drivers.
       ``make insertion-delay`` logs the worst tree pin (0.550 ns at
       ``clk_column_0n/A`` in r6). Trial tr8 with four roots brought the
       columns' inputs to 0.474 ns extracted but raised the group
       repeaters' inputs to 0.595 ns (run record After release 1.0, After
       release 1.1); the flow keeps two roots.
     - ``make insertion-delay`` (0.75 ns), sign-off ``clocks`` at tt, open
   * - T31
     - Antennas. Only the inputs of tree cells above the leaves get a diode,
       so the 307 region nets, whose loads are leaf buffers and gate copies,
       have none. Global routing's repair still put 24 diodes on tr6's tree
       nets (22 on 15 region nets, 2 on ``clk_spine_engine_0``'s net), against
       36 on r3's at the same stage, and rerouted those nets in its
       resistance-aware routes. ``check_antennas`` on tr6's 413 tree nets
       finds no violation. The closest is ``clk_region_engine_1n_0``'s net at
       0.874 of its met3 side-area limit (349.5 against 400), and 12 nets are
       above half. The ECO's repair acts on nets above 0.9 of a limit, so the
       floorplan page's statement that no antenna repair has a reason to
       route a tree net again holds on tr6 by 2.6% of a limit, not by
       construction.
     - low
     - State in the floorplan page that region nets have no diode, and
       report the tree nets' worst antenna ratio after detailed routing.
       The floorplan page now says so. The ratio is reported by ``make
       tree-antenna`` (``scripts/tree_antenna.sh``, run by hand on a routed
       database, not a stage and not part of ``make signoff``), which holds
       the tree's nets below the ECO's 0.9. On r6's final database the worst
       is again ``clk_region_engine_1n_0``'s net at 0.874 (met3, 349.5
       against 400); 10 of the 306 region nets are above half, and the
       spine, group, column, tap and leaf nets stay below 0.4.
     - Sign-off ``antenna`` on a full run (passed on r6, below); ``make
       tree-antenna`` on r6's final database passes (0.874 of a limit at
       worst)
   * - T32
     - ECO margin against hold. In trial eco3 (r3's second round with
       0.15 ns) the hold at ff stayed at +0.031 ns through the three sizing
       passes, reached +0.054 ns after the hold repair and +0.047 ns
       extracted after the route, as r3 ended at +0.050 ns. The margin
       changed 36 cells, where r3's round changed 10.
     - holds
     - None
     - Sign-off ``slack`` at ff, open
   * - T33
     - Settings and documents. ``CTS_GROUP_SLEW``, ``CTS_GROUP_WIRE_RC`` and
       ``CTS_ENGINE_WIRE_RC`` are read by ``flow/clock_balance.tcl`` but are
       neither set in ``flow/flow.mk`` nor in the tree stage's checksum, so
       changing one does not rebuild the stage (as in T21). The floorplan
       page's table of levels still gives ``clk_column_0`` to
       ``clk_column_9`` on the centre line, and its 451 diodes are tr5's
       (tr6 has 412).
     - low
     - Set the three in ``flow/flow.mk`` with ``CTS_SETTINGS``, and update
       the table and the count. Done: the three are set in ``flow/flow.mk``
       with the same values and are in the stage's checksum, and the
       floorplan page's table and count are updated.
     - none (flow scripts and documents)

No ECO, views or sign-off ran on tr6. When the rows were written no whole
run of 5ef8b90 or later existed, so their sign-off coverage reads open. Run
r6 (c22a916, with a7e2b51) has since given SIGNOFF PASS, with setup and
hold met at every corner in both modes (+0.129 ns at ss, +0.061 ns at ff),
no slew over its limit, no antenna net, and 147 ps of clock-pin slew at tt,
so the sign-off checks named in the last column passed on a full run, and
``signoff run --release`` on r6's build passed as well. The sessions read the kit's
Liberty views directly rather than the sign-off's copies, and on r3's final
database they read -0.050 ns at ss and +0.047 ns at ff where the sign-off
gave -0.051 and +0.050 ns. Trial eco3's figures in T32 come from its own log
and the run record, not from a new session. The diodes' effect in T25 was
measured with the diodes disconnected on the same tree, not on a tree
balanced without them.

Review of release 1.1
---------------------

Release 1.1 (run r6, commit c22a916) was read as a hand-off: the README, the
run records after release 1.0, the worst paths of the release run, the clock
tree, balancing and ECO scripts, the synthesis settings, the lane change and
its proof, the pending list and the layout picture.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - The worst setup path of r6 (+0.129 ns at ss) is a clock-gate enable
       from ``u_engine.ctrl.row[3]``, clocked in region engine_5s, into
       ``lanes[3].lane_unit.stage1_gate.u_gate_copy_49`` on column 0 north.
       Nine gates and four buffers take it to 8.13 ns, and sixteen
       repeaters carry it on to 13.57 ns, because every copy of a gate
       shares the gate's enable net and the copies are spread over the
       engine. The block's setup margin is this one net.
     - medium
     - Each lane, block-sum unit and the reciprocal unit takes its enable
       from a pair of registers loaded a cycle ahead (77b43d1), and only
       ``issue_valid`` and ``issue_error`` are combined after them. An
       assertion in the engine holds each enable equal to the earlier one
       in every cycle after reset. It fired in three bench runs when the
       enable was broken to ignore ``issue_error``.
     - Bench (16 of 16 with the assertion), ``make engine-test``; placed
       timing of trial c2 (run record *Area recovery*); sign-off ``slack``
       of the next release, open
   * - H2
     - The block has 80,272 synthesized cells, 2.2 times the estimate of
       37,000, and the engine holds 88% of them. The area script maps every
       full adder of the multiplier trees onto five or six gates.
     - high
     - Three mappings of the whole block were placed in the released
       outline: the area script with the kit's adder cells (64,469 cells),
       the speed script with them (53,004) and the speed script alone
       (58,710). Each misses setup at ss by 2.0 to 3.1 ns after placement
       and repair, in every arithmetic unit, because ``fa_1`` takes 1.0 to
       1.2 ns a tree level and the speed script maps deeper paths (engine
       page, Mapping). The mapping stays the area script, and the cell
       count stays listed in the pending file.
     - Trials m1 to m3 (run record *Area recovery*), open
   * - H3
     - ``constraints/sky130/synth.mk`` said that the delay-oriented ABC
       script was used, above ``ABC_AREA = 1``, which selects the area
       script.
     - low
     - The synthesis log of run r8 (release 1.1 rebuilt) reads ``Using ABC
       area script.`` and runs no ``extract_fa``. The comment now says the
       area script, without the kit's adder map, and gives the trials'
       result.
     - Synthesis log of r8
   * - H4
     - The lane change replaced the stimulus of ``limits_zero_x`` (zero
       samples with full channel estimates at ``LAMBDA`` 0x6000) by zero
       samples with estimates of at most one LSB at 0x6100, so the bench no
       longer drives the old case.
     - low
     - The testbench runs only the cases it names, so the old stimulus
       cannot come back as a case of its own. The verification page
       (Earlier stimulus of limits_zero_x) gives what it reached, from
       ``tests/model/limit_conditions.py``, and which case reaches it now.
       One condition, a diagonal entering the top code with E of 64
       before rounding, is reached by no bench case.
     - ``tests/model/limit_conditions.py`` (model only); the uncovered
       condition stays open
   * - H5
     - Power at ss on the workload is 133.9 mW with no split into clock
       network, registers, logic and SRAMs.
     - low
     - The split of release 1.1 is measured on the rebuilt layout (run
       r8).
     - Sign-off ``power`` on r8 (run record *Area recovery*)

The tree's rows T29 (second fix) and T30 were decided on trial c2's tree,
release 1.1's mapping with the registered enables, on its final database:
``clk`` spans 2.417 to 2.961 ns at ss (spread 0.544 ns within the stage
budget's 0.6 ns) and the worst tree pin reads 0.563 ns at
``clk_column_9s/A``. Both stay open, with the tree and its settings of
release 1.1.

Review of the changes for release 1.2
-------------------------------------

Two changes for release 1.2 were reviewed. Commit 77b43d1 registers the
clock-gate enables of the four lanes, the two block-sum units and the
reciprocal unit a cycle ahead. The sky130 synthesis mapping is to change for
cell count, from release 1.1's area script without adder cells to one of
three trials: the area script with the kit's adder cells (m1), the speed
script with them (m2) and the speed script without them (m3). The RTL of
4d3372a, its comments, ``constraints/sky130/synth.mk`` and the
specification's table of changes after the freeze were read. On that commit
``make engine-test``, ``make lane-proof`` and ``make unit-test`` pass, and
the sign-off's ``bench`` check passes 16 of 16. A proof of the enables was
written for this review and is kept as ``tests/enable/run.sh``. No netlist
of m1, m2 or m3 was synthesized, placed or signed off in this review, so
every row on the mapping reads open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - U1
     - Registered enables against the phase logic. Each unit's enable pair
       and its control word are loaded from the same ``next_row`` in the
       same cycle and reset from row 0 alike. ``context_next`` gives a
       phase's live context of the next cycle with the priority that
       ``active`` and ``error`` follow (an issue first, then the end row, 27
       for phase 0 and 13 for phase 1). The issue part compares
       ``next_row`` with 14 as the control compares ``row`` a cycle later.
       The enable therefore equals the earlier one in the first cycle after
       reset, at an issue into an idle engine (row 0, ``next_row`` 1), at an
       issue with ``issue_error`` and at each end row. An SBY proof
       (``abc pdr``, unbounded) of the engine's seven enable assertions,
       with every control input and the reset free after a first cycle in
       reset and the slot control's issue rules removed, passes in 12 s.
       Copies with ``issue_live`` ignoring ``issue_error``, the end-row
       clear removed, the enables reset to zero and the issue part taken
       from ``row`` fail at steps 2, 30, 2 and 16.
     - holds
     - None. The proof is kept as ``tests/enable/run.sh``.
     - ``tests/enable/run.sh`` (passes), the engine's assertions in ``make
       engine-test`` (passes) and in the bench (16 of 16)
   * - U2
     - Stimulus that the bench lacks. The proof holds for any order of
       issues, errors, loads and resets, so no case missing from the bench
       (an issue off the grid, a reset in an issue cycle, an error carrier
       in either phase) can separate the two enables. The issue part in rows
       other than 0 and 14 is read only by an issue off the grid, which the
       sequencer never makes, so a mutant there would pass every bench run
       and only the proof would catch it. ``test_mode`` reaches every gate
       and its copies through ``test_enable`` alone, which the change leaves
       as it was. After a scan shift the enable registers hold scan data,
       as the control words and the contexts did before, so functional
       operation still starts from a reset.
     - low
     - Run ``tests/enable/run.sh`` in ``make ci`` beside the lane proof,
       and describe it on the verification page. Done: ``make
       enable-proof`` is part of ``make ci``, and the verification page
       (Other checks) describes it.
     - ``make enable-proof`` in CI
   * - U3
     - Enable paths after the change. The first-stage gates of the seven
       units take their enable one gate after the enable pair, or two after
       the sequencer's ``issue_valid`` and ``issue_error`` flops. Their later
       stages take the stage valid flops, as before. The wire to the gate
       copies stays. In r6's worst path (+0.129 ns at ss) the logic from
       ``u_engine.ctrl.row[3]`` to the last gate took 4.34 ns (nine logic
       cells and four placement buffers), and sixteen wire and slew buffers
       then took 5.44 ns to carry the enable from column 5s to a copy in
       column 0n. The change removes only the first part.
     - low
     - None in the RTL. The gain is to be read at the copies' ``GATE`` pins
       on the next run.
     - Sign-off ``slack`` at ss on a full run of 77b43d1 or later, open
   * - U4
     - The specification's row for 77b43d1 cites the design review, Review
       of release 1.1, H1, which does not exist. The path is the one of T26
       and of the run record (After release 1.0, Run r6, release 1.1). The
       row gives twelve gates and fifteen repeaters, where that path has
       nine logic cells, four placement buffers and sixteen repeaters.
       Unlike the earlier changes, the page gives no cell or flip-flop count
       of the changed netlist.
     - low
     - Cite T26 and the run record, give the path's counts, and add the
       netlist's counts once it is synthesized. Done: the section Review of
       release 1.1 above now holds row H1, the row gives nine gates, four
       buffers and sixteen repeaters, and the page gives trial c2's counts.
     - none (documents)
   * - U5
     - Other text of the change. The engine page (Operands and registers)
       still says that the valid bit is combined with ``phase_live`` in the
       issue cycle, and its list of RTL assertions (State registers) leaves
       out the new one. The keep comment above the lanes' control word names
       ``control[12:9]`` and the rebuilt valid registers, but bit 12 is now
       read only by the simulation assertion, and a Yosys run of the engine
       drops it (13 to 12 bits). The registers that rebuild the valid are
       now the enable pairs. The runs do not list 77b43d1 with its reason,
       as the freeze rule asks (specification, RTL freeze).
     - low
     - Correct the two passages of the engine page and the comment, and
       list the change in the runs with the run that measures it. Done: the
       engine page and the comment are corrected, and trial c2 (run record
       *Area recovery*) measures the change.
     - none (documents)
   * - U6
     - Booth rows and tree at the most negative part. A multiplicand of
       -32768 gives the rows -32768 and -65536, whose negations (32768 and
       65536) fit the 18-bit row. A multiplier of -32768 gives a top digit
       of -2 and no other, which the negation for conjugation or subtraction
       turns into +2. Conjugation negates the Booth digits, so -(-32768) is
       never formed as a 16-bit part. The extreme sums are 2^31 (all four
       parts at -32768, conjugated) and -2^31 + 2^15, inside the 33 bits
       that stage 2 keeps of the 34-bit add. A simulation of the lane
       alone, outside the project's tests, compared 2,621,442 products (each
       part at -32768 against every value of another, with and without
       conjugation and real-only) with the integer product and norm() and
       found no difference. A copy with the doubled row of a negative
       multiplicand broken failed 1,904,216 of them.
     - holds
     - None
     - ``make engine-test`` (bit-exact), in which every lane takes -32768
       as a multiplier and as a multiplicand, the conjugated imaginary part
       included, and lanes 0 and 3 take all four parts at -32768. The lane
       proof compares with release 1.0's lane, whose first two stages are
       the same, so it does not check the product itself.
   * - U7
     - Netlist proofs of the mapped arithmetic. ``equiv`` compares the final
       netlist with the synthesized one, both after mapping, so it cannot
       see a fault of the mapping. ``rtl`` compares the final netlist with
       the RTL, and a register whose next state it does not prove rests on
       64 random runs of 20,000 cycles, which will not bring -32768 into
       both operands of a lane. In r6 the next states of 76 of 8,583
       registers rested on those runs, and the run record does not say
       which. Adder cells and the speed script restructure the lane trees,
       the block sums and the recurrence most, so those are the likely
       points.
     - medium
     - On the first run of the new mapping, read ``points.txt`` of the
       ``rtl`` check. If a register of a lane, a block sum, the reciprocal
       or the combiner is listed, prove that unit's mapped netlist against
       its RTL alone, or simulate the mapped lane at the parts of U6.
     - Sign-off ``rtl`` and ``gatesim`` and ``make netlist-match`` on the
       new netlist, open
   * - U8
     - Order of sums and rounding. Integer addition is exact and
       associative, so no grouping of a sum by ABC or by the adder cells
       changes a bit of its result, provided that the netlist equals the
       RTL (U7). The widths are the RTL's. The lane's tree works modulo
       2^34 and its sum fits in 33 bits, and the block sum's 23 bits hold
       five 20-bit terms. Each rounding is made once, at a fixed bit, on an
       exact integer. These are the floor of norm(), fixed() half up from
       the lane's exact sum, code() by adding 8, the combiner's fixed(y,
       ``OUT_SHIFT``) and the reciprocal's floor. The block sum floors each
       term before the exact sum, in the RTL and in the model alike, so the
       order of its terms does not matter. No rounding depends on an order
       of evaluation.
     - holds
     - None
     - The lane proof (fixed() and code() against their definitions),
       ``make engine-test`` and the bench on the RTL. On the netlist, the
       checks of U7, open.
   * - U9
     - Setup with adder cells (m1, m2). The engine page records a trial
       with the kit's adder cells that failed setup by 6 to 8 ns, because
       the extracted adder cells formed ripple chains in the carry-propagate
       adders and the digit recurrence. ``extract_fa`` and the adder map run
       before ABC, and ABC does not restructure through a mapped cell, so
       m1 and m2 keep such chains whichever script follows. m3 has no adder
       cells.
     - medium
     - Adopt m1 or m2 only after a placement through the clock tree meets
       setup at ss, and compare m3 at the same stage. Done: m1 misses by
       3.07 ns after the repair, m2 and m3 by 2.81 and 2.01 ns after the
       tree, in every arithmetic unit, so none is taken (engine page,
       Mapping).
     - Trials m1 to m3 (run record *Area recovery*)
   * - U10
     - Hold at ff on the new netlist. A new mapping changes the cells, so
       the placement, the tree's clusters, the gate copies and the hold
       repair are all new. Adder and complex cells lie on the stages' long
       paths, while hold is decided on register-to-register hops (r6's
       worst, +0.061 ns, between two register-file words) and chain hops.
       The ``GATE`` pins of the seven units now take an enable one or two
       gates after a flop. Before the change T26 found +0.323 ns at ff as
       the worst hold at any ``GATE`` pin. A copy takes the place of a leaf
       buffer, so its clock pin is a cell earlier than an enable register's,
       which favours hold, but that margin has not been measured.
     - low
     - Read hold at ff after the tree stage (``5_cts_hold_fast.rpt``) and
       after routing, in ``func`` and ``shift``, with the gating checks at
       the seven units' copies listed apart.
     - Trial c2 after the tree and its repair: hold at ff +0.058 ns
       (r8 +0.071 ns), and +0.43 ns at the worst ``GATE`` pin of lane 3's
       first-stage gate. Sign-off ``slack`` at ff in both modes on a full
       run, open
   * - U11
     - Scan through the new netlist. Adder and complex cells are
       combinational, so no chain passes through them, and every flip-flop
       is still swapped for its scan twin in place. The change adds 14
       flip-flops (the enable pairs) and drops the valid bit of each unit's
       control word, which synthesis no longer reads. The chains are stitched
       again from the new placement, so every hop is new, including those of
       the enable registers.
     - low
     - Run ``make scan-shift`` on the placed database of the new netlist,
       and time its hops in ``shift`` at ff.
     - ``scripts/scan_shift.sh`` on trial c2's placed database passes
       (eight chains, 2,342 shifts), and the floorplan check in CI passes
       on 886a0b5 (eight chains, 8,250 registers). Sign-off ``slack`` in
       ``shift``, open
   * - U12
     - Settings and the record. The comment on the sky130 mapping calls
       ``ABC_AREA = 1`` the delay-oriented script that gave the fastest
       adders, which no longer gives the reason once cell count decides. The
       sign-off's ``record`` check holds the main figures within 2% of
       ``runs/signoff.csv`` (``synth_cells`` 80,272, cell area, power, wire
       length), so a mapping that changes the cell count fails it until the
       file is renewed. The IHP reference keeps its own settings, which the
       port allows, and ``make netlist-match`` still compares the two
       netlists.
     - low
     - Rewrite the comment with the chosen mapping and its reason, and
       renew the record (``SIGNOFF_RECORD=--record``) on the run that adopts
       it. Done for the comment, which names the area script and the
       trials' result. The mapping stays, so the record's cell count does
       too.
     - Run r10 (release 1.2): the release run's ``record`` (16 of 16
       items) and ``netlist_match`` pass

The proof of U1 and the simulation of U6 ran on the RTL alone. The cell
counts of m1, m2 and m3, their timing and the netlist checks named above
were not run for this review. The trials were run afterwards (run record
*Area recovery*), and rows U2, U4, U5, U9 and U12 carry what followed.

Review of the repairs of the crossings, the apply rule and CLAMPS
-----------------------------------------------------------------

Four RTL repairs after release 1.1 were reviewed on commit 7d5d99f with the
engine change of 9f8a05b: the configuration crossing drops the requests
that the core sees in its first seven cycles after a reset, the status
crossing reads the ``rst_n`` pin on ``ring_clk`` and shows the reset figures
while it is seen low, the sequencer gives a head carrier one apply at most,
and ``CLAMPS`` counts a new code at a bound that the old code did not hold.
The crossings were simulated with random resets of 8 to 13 ``clk`` cycles, a
drifting ``ring_clk`` and a synchroniser whose first flop sometimes resolves
a cycle late (2,000 to 6,000 iterations each, outside the project). The
sequencer and the engine were read.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``COMMAND`` bit 0 fell for one ``ring_clk`` cycle before the core had
       taken the set: after a core reset the dropped request closes, and in
       the cycle in which the ring side starts the set again neither
       ``send_pending`` nor ``request`` nor the acknowledge was high (547 to
       552 holes in 2,000 iterations).
     - medium
     - ``want_synced`` counts as busy (e73939c); none in 6,000 iterations
     - ``config_cdc_tb`` checks bit 0 in every ring cycle from each commit
       to its take (23 failures before the fix)
   * - V2
     - First set after a core reset. A request that rose before the core's
       logic left its reset reaches ``request_synced`` within 3 edges, inside
       the window. A request first seen in the window's last cycle is
       dropped and sent again, one seen a cycle later is taken. The payload
       changes only at a start, after the core has seen the request fall,
       so it is never taken torn, and ``want`` stays high until a take, so
       the set is never lost. No set older than the last commit landing half
       a ring cycle before ``rst_n`` rose was taken in 6,000 iterations
       (2 in 2,000 before the repair).
     - none
     -
     - ``config_cdc_tb``, ``make reset-edges``
   * - V3
     - The status registers cleared up to four ``ring_clk`` cycles after
       ``rst_n`` fell (150.8 ns) with a late-resolving first flop, where the
       interface page said three.
     - low
     - page says four
     - the random simulation
   * - V4
     - No pre-reset figures after the ring side has seen a core reset. An
       8-cycle ``rst_n`` pulse always gets one clean low sample on
       ``ring_clk``. A request cut by the reset is gone on the ring side by
       about 211 ns after the fall, and the first take is possible after
       348 ns. The first snapshot after the reset comes after the three
       settle cycles (about 430 ns against at most 300 ns). 0 stale reads in
       2,000 resets; after a ring reset, fresh figures within 10 ring cycles
       against the page's 20.
     - none
     -
     - ``status_cdc_tb``
   * - V5
     - With ``ring_clk`` stopped for a whole core reset the ring side never
       sees the pulse and shows the pre-reset figures until the first take
       after the clock restarts. A read soon after the restart can return
       them. Argued at first as 2 or 3 edges; measured, the take comes on
       edge 6 at worst (the ring side frozen just after a take), and reads
       with their header on edges 1 to 4 can return the old figures.
     - low
     - page: the status registers clear while ``ring_clk`` runs; the
       stopped case and its five edges are stated on the interface page
     - ``make stopped-ring`` (in CI): the ring stopped in each of the six
       handshake states, restarted 1 us after ``rst_n`` rises (old figures
       up to a header on edge 4 and none from edge 5) and 5 ns after it
       (up to edge 10, none from edge 11), 360 reads each
   * - V6
     - Pages and the sign-off comment said that each reset pin is sampled
       only on its own clock and that test mode bypasses the synchronisers.
       ``u_core_reset_seen`` and ``u_ring_reset_seen`` read the other
       domain's pin and have no bypass. The crossing entry ``from = ["rst_n",
       "ring_rst_n"]`` matches the new synchroniser by its source. The
       sequencer page still gave the status crossing's 15 cycles.
     - low
     - pages and comment corrected
     - the sign-off's ``crossings`` check on run r9's final netlist (5 of 5
       items passed)
   * - V7
     - ``lane_diagonal_entered`` reduces all 16 bits of the final code, after
       the rounding and the exponent step, where the earlier term used the
       earlier clamp flag. The path into ``clamp_flag`` may come close to the
       lane's third-stage budget. A unit synthesis without wires gave 7.19 ns
       into ``clamp_flag`` against 6.68 ns before (ss, 4.96 ns of slack).
     - low
     - measured on run r9's repaired placement at ss: +0.422 ns into
       ``clamp_flag[3]`` against the stage's worst +0.101 ns, so no change
     - r9's sign-off: every setup path at ss on the extracted final
       database has at least +0.105 ns, so the paths into ``clamp_flag`` do
       too; their own slack on that database was not read
   * - V8
     - ``CLAMPS`` against the model: a clamp to 0 from a nonzero code counts,
       moves between the two bounds count, and a code of exactly 0x0000
       without a clamp counts in both. No vector exercises a rounding onto
       0x0000 or a move between the bounds.
     - low
     - directed vectors for those moves. No update enters 0x0000: below code
       0x0400 every diagonal rises by at least 1 + 2^-14 and from 0x0400 up
       it stays above 2^-48 (argument on the engine page, Result and combiner, and no entry onto
       0x0000 and no move between the bounds in 600,000 random carriers of
       the model), so the 0x0000 side of ``lane_diagonal_entered`` never
       counts and a mutant that drops it is equivalent
     - the engine test's vector "diagonal stays at the bottom" (a diagonal
       kept on 0x0000 without a clamp, not counted); a mutant that counts a
       held 0x0000 fails it with 1 error
   * - V9
     - ``head_applied``: ``apply`` and ``pop`` never fall in one cycle, an
       ``in_first`` carrier with an index above 5616 takes one apply, a core
       reset in FLUSH or INIT clears the flag with the input stage, the first
       set after a reset applies in ``ccic_core_config`` before the input
       stage is enabled, a carrier held by credit after its apply issues,
       and ``engine_empty`` does not depend on ``out_ready``, so no apply
       deadlocks.
     - none
     -
     - ``sequencer_config_tb``, ``make latency``
   * - V10
     - The new flops reset synchronously, so scan bypasses their resets in
       shift, and ``shift.sdc`` holds ``rst_n`` at 1. The two flops of
       ``u_core_reset_seen`` join chain 7, and the placement stage keeps a
       first synchroniser stage off a chain's end.
     - none
     -
     - the sign-off's ``crossings`` check (r9, passed) and ``scan_shift``
       (r9, PASS through all eight chains)

Not checked in this review: a ring reset in the core's seven-cycle window,
a stop of ``clk`` and ``test_mode`` were argued and not simulated; no proof
that a pending set is never stranded was written.
