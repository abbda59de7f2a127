Specification
=============

The canceller removes co-channel analog TV interference from the carriers of
an ISDB-T mode 3 symbol (5,617 carriers) received on four antennas. For every
carrier it forms the minimum-variance distortionless (MVDR) combination of
the four branch samples x, steered by the channel estimate h, and reports a
channel-state weight with it. The inverse covariance P of each group of
twelve alternate carriers is tracked by a rank-1 recursive least-squares
(RLS) update with forgetting factor lambda, and kept in eight SRAMs between
visits. The ports, registers and their timing are in the interface page.
This page fixes the arithmetic, the units and their schedule, and the
physical plan.

Arithmetic
----------

The stored state of a group is P in factored form, P = U D U^H, where U is
unit upper triangular (six complex off-diagonal values u_ij, i < j) and D is
diagonal with four positive reals d_j. The factored update keeps D positive
by construction, so a strong interferer cannot make the state indefinite, as
a directly stored P rounded to 16 bits does at 40 dB (see the design review).

For one carrier with branch vector x and estimate h, and the old U and D:

.. code-block:: text

   f = U^H x,  g = U^H h                     projections
   v_i = d_i f_i,  q_i = d_i g_i
   t_i = Re(conj(f_i) v_i),  s_i = Re(conj(g_i) q_i)
   alpha_0 = lambda,  alpha_j = lambda + t_1 + ... + t_j      (j = 1..4)
   r_j = 1 / alpha_j,  r'_j = r_j / lambda
   d'_j = d_j * (alpha_{j-1} * r'_j)
   b_i^(j) = v_i + sum over i < k < j of u_ik v_k
   u'_ij = u_ij - b_i^(j) * conj(f_j) * r_{j-1}    (one-based, i < j)
   h^H P h = s_1 + ... + s_4,  h^H P x = sum of conj(g_i) v_i
   y = (h^H P x) / (h^H P h),  weight from h^H P h

This is the Bierman form of P' = (P - P x x^H P / (lambda + x^H P x)) /
lambda. The output uses the state from before the update. Indices in the
reference model and the RTL run from 0.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Value
     - Format
   * - x, h
     - complex, 12-bit two's complement parts
   * - u_ij (stored)
     - complex, 16-bit parts, 12 fraction bits (Q3.12), range [-8, 8). A
       new value outside the range saturates part by part, and each u_ij
       with a saturated part is counted in ``UCLAMPS``.
   * - d_j (stored), weight, ``INIT_DIAG``, ``WEIGHT_MIN``
     - 16-bit code: (1 + M/1024) * 2^(E - 48), E in bits 15:10, M in 9:0
   * - every value inside the engine
     - block-floating complex: 16-bit two's complement re and im with one
       shared 8-bit exponent e, value (re + j im) * 2^e. A result is
       normalised so that one part needs all 16 bits. Zero has e = -128.
   * - lambda
     - ``LAMBDA`` clamped to [24576, 32748], as (LAMBDA, 0, -15)
   * - 1 / lambda
     - recip(lambda), which is (floor(2^30 / LAMBDA) >> 1, 0, -14)

Operations
~~~~~~~~~~

Every operation below is exact up to its one stated rounding, so the
reference model and the RTL agree bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Definition
   * - norm(a, b, e)
     - For integers a and b, with n the two's complement width of the wider
       one: shift both right by n - 16 (arithmetic, rounding toward minus
       infinity) or left by 16 - n, and add n - 16 to e. Zero gives
       (0, 0, -128). An exponent below -127 gives zero; one above 127 cannot
       occur within the clamps.
   * - cmul(a, b)
     - Exact complex product of the mantissas (a conjugated where the
       schedule says so, imaginary part dropped where it says "real"),
       exponent e_a + e_b, then norm. A zero operand gives zero.
   * - bsum(terms)
     - Up to five terms. e_max is the largest exponent of the nonzero terms.
       Each mantissa is shifted left by 4 and then right by e_max - e
       (rounding toward minus infinity), the parts are summed exactly, and
       the sum is normalised with exponent e_max - 4.
   * - recip(a)
     - For a positive real a = (m, 0, e): norm(floor(2^30 / m), 0, -e - 30).
   * - fixed(a, F)
     - The parts of a times 2^F, rounded half up: shift right by -(e + F)
       after adding half of the last kept bit, or left.
   * - code(a)
     - To a 16-bit code. E = e + 62, and M is bits 13:4 of the mantissa
       rounded half up, by adding 8 to the mantissa before bits 3 to 0 are
       dropped. When the rounding carries out of M, M is 0 and E is one
       higher. The clamps apply to the rounded value. Below the smallest
       code, or not positive, gives 0x0000, and above the largest gives
       0xFFFF. A new diagonal code at a bound that the old code did not
       hold counts once in ``CLAMPS``, whether it was clamped or rounded
       onto that bound. The weight is not counted.

The sequence of operations for one carrier is the function ``carrier`` in
``model/ccic_arith.py``; it names each intermediate value as above.
Intermediate results are never rounded in any other way.

Accuracy
~~~~~~~~

The reference model compares the canceller with a floating-point MVDR with
the same lambda on the same stimulus. The figure of merit is the output
error power relative to the transmitted symbols, in dB, over the second half
of a run; the fixed-point canceller must come within 0.5 dB of the
floating-point one with an interferer 0, 20, 30 and 40 dB above the noise.
The upper clamp of lambda is the highest ``LAMBDA`` at which an update with
no signal on a branch raises every diagonal code below the top code, so that
the state forgets an interferer that has stopped.

The figures below come from ``model/ccic_accuracy.py`` with seed 5 (accuracy
page), on the model of commit bbec171. They are limits of this release.

- The canceller is worse than maximal-ratio combining with the same
  estimates wherever the interference is weak. Its output error is -7.62,
  -7.61 and -7.72 dB with an interferer at 0, 20 and 30 dB, against -24.09,
  -23.06 and -18.42 dB for maximal-ratio combining. It is better only on the
  carriers that a 40 dB interferer hits (-8.41 against +0.09 dB). The state
  is trained on carriers that hold the wanted signal, and with a channel
  estimate 30 dB below the channel the MVDR cancels part of that signal. The
  floating-point MVDR does the same.
- The weight is code(h^H P h), about (1 - lambda) g / (1 + g) for an output
  SINR g, so it never exceeds 1 - lambda and its scale follows ``LAMBDA``.
  With an exact estimate it rises by 4 dB while g rises by 12 dB. With the
  estimate 30 dB below the channel it no longer follows g above 10 dB of
  SNR. After an initialisation it starts 20 to 34 dB above its steady value
  and settles within 1 dB after 4 to 18 symbols of its group.
- An off-diagonal value that needs more than the range of u saturates, and
  ``UCLAMPS`` counts it. With two dead branches and the interferer 26 dB
  stronger on one live branch than on the other, u_01 needs about -9.9 and
  the canceller loses 0.73 dB against the floating-point MVDR. A signature
  spread over 20 dB across the branches saturated no u in six seeds.

Units and their pages
---------------------

The specification continues on these pages, each for one part of the
design:

.. list-table::
   :header-rows: 1

   * - Page
     - Contents
   * - Interface
     - Ports, bit order, ring frames, registers, configuration, resets and
       the outcome where requests meet
   * - Engine
     - Lanes, block-sum and reciprocal units, the 28-cycle slot table with
       both carriers in flight, the loop margin and the state registers
   * - Sequencer
     - State-register pool, prediction and demand fetch, write-back, the
       symbol boundary, initialisation, configuration and reset timing
   * - Sequencer protocol
     - The two Murphi models, what they check and what they found
   * - Floorplan and clocking
     - Outline, macros, pins, power grid, clock plan and timing budget
   * - Accuracy
     - The canceller against a floating-point MVDR, and the numeric limits
   * - Design review
     - Faults found in the plan, their fixes and the tests that cover them
   * - Verification
     - The testbench runs, coverage, mutants and what is not yet run
   * - Integration notes
     - Connection, bring-up, budgets and hand-off views

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Input stage
     - ``ccic_input``
     - Registers the stream, holds two carriers, computes each group and
       the index error
   * - Sequencer
     - ``ccic_sequencer``
     - Initialises the 469 words, keeps the pool of four state registers
       filled, writes back finished groups, issues a carrier every 14 cycles
   * - State bank
     - ``ccic_state_bank``, ``ccic_state_ram``
     - Capture, transport and write registers around the kit's RAM wrapper
       (512 words of 256 bits, read latency 2 at the wrapper, 3 at the
       engine)
   * - Update engine
     - ``ccic_engine``, ``ccic_engine_ctrl``, ``ccic_cmac_lane``,
       ``ccic_block_sum``, ``ccic_recip``, ``ccic_state_regs``
     - The arithmetic above on four complex-multiply lanes
   * - Combiner
     - ``ccic_combiner``
     - Threshold, rounding and saturation of y, the weight code
   * - Output stage
     - ``ccic_output``
     - FIFO of four carriers, with credit to the sequencer
   * - Configuration
     - ``ccic_core_config``
     - The core's copy of the committed set and 1/lambda
   * - Ring node
     - ``ccic_ring_node``
     - Ring framing and registers on ``ring_clk``
   * - Crossings
     - ``ccic_config_cdc``, ``ccic_status_cdc``, ``ccic_sync``,
       ``ccic_reset_sync``
     - Handshakes of the configuration and status, reset synchronisers
   * - Kit wrappers
     - ``ccic_state_ram``, ``ccic_clock_gate``
     - One file for each kit, under ``rtl/sky130`` and ``rtl/ihp``

``LANES`` in ``ccic_pkg`` is 4. The slot-table generator shows that five
lanes cannot close the loop: the update chain takes 26 cycles and a five-lane
loop has 24.

RTL freeze
----------

The RTL is frozen at commit f911408. Its synthesis for sky130hd (run
synth-3) has the following size, and the outline follows from it at 46%
utilization with the tap cells counted (floorplan page).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells
     - 79,465, of which 75,780 logic cells, 7,990 flip-flops and 3,675 buffers
   * - Standard-cell area
     - 0.513 mm2
   * - Area with the eight SRAMs
     - 2.789 mm2
   * - Core
     - 5,674.10 x 1,093.44 um
   * - Die
     - 5,698.94 x 1,120.64 um

The plan put the block at about 37,000 cells, an estimate made before any
trial synthesis. The planned size is corrected to the count at freeze,
79,465 cells, because the one sizing parameter is already at its floor.
``LANES`` is 4, and three lanes would give 42 product slots in the 14
cycles of a carrier against the 53 products it needs (engine page). The
engine holds 88% of the cells (table below).

``CORE_WIDTH`` holds the core width, so that a later netlist keeps the
outline. A later change to the RTL needs a reason from a report, a review
row or a failing test, and is listed in the runs with that reason.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 3160c2a
     - A keep attribute on the lanes' control registers, ``-nordff`` in the
       synthesis settings and a reset on ``stage1_tag``
     - The sign-off's register-pairing proof failed on 658 of 8,341
       registers (eco-4)
   * - 3160c2a
     - ``LAMBDA`` clamped at 0x7FEC
     - Review row F4
   * - 3160c2a
     - ``UCLAMPS`` counts saturated off-diagonal values, and ``CLAMPS``
       counts a diagonal only when its code enters a bound
     - Review row F2
   * - bbec171
     - Off-diagonal values in Q3.12 instead of Q2.13
     - Review row F2
   * - ee73d5a
     - The configuration crossing takes no set while the ring reset pin,
       sampled on ``clk``, is low, so the resets need no order
     - The ring run's cold start with both resets at their minimum lengths
       (verification page)
   * - dba910d (trial rtl-s3)
     - The lane's third stage compares the shift amount with bounds that
       stage 2 takes from the exponent sum, holds the shift amount in one
       copy for each shifter, and computes code() of a diagonal product
       and fixed(b p, 12) of a factor product itself, the latter from the
       product's sum before normalisation (engine page, Units). The latency
       of every unit is unchanged.
     - The sign-off of release run r1 missed setup at ss by 0.335 ns on the
       path from a lane's ``stage2_shift`` through the third stage into the
       state registers. The stage took 11.39 ns from clock pin to D pin,
       against the 10.9 ns that the stage budget allows (9.7 ns of logic
       and wires and 1.2 ns for the flip-flops, floorplan page)
   * - 77b43d1
     - The clock-gate enable of each lane, block-sum unit and the
       reciprocal unit comes from a pair of registers loaded a cycle ahead,
       from the next row's entry and the contexts of the next cycle. The
       part that waits for an issue is combined with ``issue_valid`` and
       ``issue_error`` after the registers. The gating and the latency are
       unchanged, and an assertion in the engine holds each enable equal to
       the earlier one in every cycle after reset.
     - Release 1.1's worst setup path (+0.129 ns at ss) ran from the slot
       counter ``row`` through the phase logic, nine gates and four buffers, into a copy of
       lane 3's first-stage gate, and sixteen repeaters carried the enable
       to copies spread over the engine (design review, Review of release
       1.1, H1)

The netlist of bbec171 has 80,087 cells (76,317 logic, 8,057 flip-flops),
622 more than at the freeze, and keeps the frozen outline (run close-1). The
netlist of ee73d5a has 79,965 cells (76,199 logic, 8,059 flip-flops; release
run r1), and 104,147 cells are placed. With the lane's new third stage the
netlist has 80,280 cells (76,556 logic, 8,245 flip-flops; trial rtl-s3), 315
more, of which 186 are the stage's added flip-flops.

The netlist of 77b43d1 with the registered enables (trial c2) has 80,336
cells (76,634 logic, 8,250 flip-flops), 64 cells and 5 flip-flops more than
release 1.1.

Cells by unit
~~~~~~~~~~~~~

A flat netlist keeps the RTL's names only on its registers, so the split by
unit comes from a second synthesis with the hierarchy kept (``make
cells-by-unit``, which runs ``scripts/cells_by_unit.sh``). Each unit then
keeps its boundary, and logic is neither shared nor merged across units, so
the total is 88,434 cells without buffers against the flat netlist's 76,556
logic cells, and 8,330 flip-flops against 8,245. Cells and area leave out
the buffers, which are counted apart, and the eight SRAMs of the state
bank. The table is release 1.1's, from ``make cells-by-unit
UNIT_COMMIT=c22a916`` with the synthesis settings of
``constraints/sky130/synth.mk``. The IHP reference page gives the same
split for IHP SG13G2 from an earlier commit.

.. list-table:: Cells by unit, sky130hd, hierarchical synthesis of c22a916
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Buffers
     - Area (um2)
   * - Input stage
     - 2,412
     - 645
     - 61
     - 20,764
   * - Sequencer
     - 1,618
     - 211
     - 104
     - 11,918
   * - State bank
     - 1,342
     - 791
     - 29
     - 18,062
   * - Engine, lane 0
     - 8,652
     - 384
     - 365
     - 48,856
   * - Engine, lane 1
     - 8,973
     - 408
     - 356
     - 50,749
   * - Engine, lane 2
     - 10,339
     - 409
     - 418
     - 56,654
   * - Engine, lane 3
     - 10,545
     - 433
     - 419
     - 58,770
   * - Engine, block sum 0
     - 4,503
     - 305
     - 171
     - 26,073
   * - Engine, block sum 1
     - 2,982
     - 223
     - 105
     - 17,384
   * - Engine, reciprocal
     - 6,750
     - 374
     - 149
     - 37,159
   * - Engine, state registers
     - 12,479
     - 1,024
     - 990
     - 69,661
   * - Engine, slot control
     - 504
     - 80
     - 12
     - 3,920
   * - Engine, register file, operand networks and updates
     - 12,361
     - 2,191
     - 574
     - 96,988
   * - Combiner
     - 2,182
     - 59
     - 90
     - 11,280
   * - Output stage
     - 861
     - 273
     - 44
     - 8,240
   * - Configuration
     - 603
     - 105
     - 26
     - 4,569
   * - Ring node
     - 659
     - 162
     - 30
     - 5,504
   * - Crossings, configuration
     - 150
     - 119
     - 0
     - 2,552
   * - Crossings, status
     - 340
     - 110
     - 22
     - 3,283
   * - Reset synchronisers
     - 18
     - 6
     - 0
     - 165
   * - Not in the unit list: u_ring_reset_seen
     - 2
     - 2
     - 0
     - 40
   * - Top level
     - 159
     - 16
     - 10
     - 1,033
   * - Total
     - 88,434
     - 8,330
     - 3,975
     - 553,625

The four lanes hold 44% of the cells, the state registers 14% and the
register file with the operand networks 14%.

With the registered enables (``make cells-by-unit UNIT_COMMIT=4d3372a``)
the total is 88,197 cells without buffers and 8,342 flip-flops. Only the
engine's units change: the lanes by -1.3% to +0.9%, the reciprocal by
-0.6%, the register file with the operand networks by +0.5% and the slot
control by +3.0% (504 to 519 cells), which now gives the contexts of the
next cycle.

Placed cells
~~~~~~~~~~~~

Placement, the clock tree, repair and the antenna rules add cells to the
synthesized netlist. ``make cell-breakdown`` sorts the cells of a database
by the names and masters that the flow gives the cells it adds, and lists
any cell that fits no class on a line of its own. On the final database of
run eco-4 (RTL f911408, flow 363587c) it gives the following split. Tap,
decap and fill cells are left out (51,609, 252,019 and 47,090), as are the
eight SRAMs.

.. list-table:: Placed standard cells, run eco-4
   :header-rows: 1

   * - Class
     - Names or masters
     - Cells
   * - Logic from synthesis
     - Yosys names and the RTL's names
     - 75,780
   * - Tie cells
     - ``conb``
     - 212
   * - Scan chain-end buffers
     - ``scan_out_buffer_*``
     - 8
   * - Clock tree
     - ``clk_spine_*``, ``clk_tap_*``, ``clkbuf_*``, ``clk_leaf_*``,
       ``delaybuf_*``
     - 754
   * - Clock-gate copies
     - ``*_copy_N``
     - 1,791
   * - Port buffers
     - ``input*``, ``output*``
     - 262
   * - Timing repair in global placement
     - ``place*``
     - 15,118
   * - Timing repair for slew, capacitance and long wires
     - ``wire*``, ``load_slew*``, ``max_cap*``
     - 1,766
   * - Setup repair
     - ``rebuffer*``, ``clone*``, ``split*``
     - 194
   * - Hold buffers
     - ``hold*``
     - 370
   * - Antenna diodes
     - ``diode``, ``ANTENNA_*``
     - 9,526
   * - Placed
     -
     - 105,781

The synthesized netlist had 79,457 standard cells (79,465 with the SRAMs),
so the layout holds 26,324 more. The logic count equals the synthesized
logic count, because the flow removes all 3,675 synthesized buffers and
keeps every other synthesized cell. The placement gives each tied pin a tie
cell of its own, which turns the two synthesized tie cells into 212. Scan
adds no cell beyond the chain-end buffers, since each of the 7,990
flip-flops is swapped for its scan twin in place. Buffers from timing repair
(17,078) and antenna diodes (9,526) make up most of the growth. No cell of
eco-4 is unclassified.
