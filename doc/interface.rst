Interface
=========

The canceller takes one carrier at a time from the FFT and channel estimator
on its north edge and hands the combined carrier to the frequency
deinterleaver on its south edge. Software reaches it over the receiver's
register ring. This page gives what you see at the ports and in the
registers, fully enough to build a testbench from. The arithmetic behind the
output values is in the specification (section Arithmetic) and in the
reference model ``model/ccic_model.py``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 81.27 MHz (12.304 ns)
   * - ``rst_n``
     - in
     - ``clk``
     - Core reset, active low, sampled on ``clk``
   * - ``in_valid``
     - in
     - ``clk``
     - A carrier is offered
   * - ``in_ready``
     - out
     - ``clk``
     - The block takes the offered carrier on this edge; driven by a flip-flop
   * - ``in_branch[95:0]``
     - in
     - ``clk``
     - Four complex 12-bit branch samples x
   * - ``in_estimate[95:0]``
     - in
     - ``clk``
     - Four complex 12-bit channel estimates h
   * - ``in_index[12:0]``
     - in
     - ``clk``
     - Carrier index k, 0 to 5616
   * - ``in_first``
     - in
     - ``clk``
     - Marks carrier 0 of a symbol
   * - ``out_valid``
     - out
     - ``clk``
     - A combined carrier is offered; driven by a flip-flop
   * - ``out_ready``
     - in
     - ``clk``
     - The deinterleaver takes the offered carrier on this edge
   * - ``out_carrier[27:0]``
     - out
     - ``clk``
     - Combined carrier y, complex 14-bit
   * - ``out_weight[15:0]``
     - out
     - ``clk``
     - Channel-state weight, in the 16-bit floating-point format below
   * - ``out_index[12:0]``
     - out
     - ``clk``
     - Index of the carrier, as it arrived
   * - ``out_first``
     - out
     - ``clk``
     - ``in_first`` of the carrier, as it arrived
   * - ``ring_clk``
     - in
     -
     - Ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - Ring reset, active low, sampled on ``ring_clk``
   * - ``ring_in_valid``
     - in
     - ``ring_clk``
     - A ring word is present
   * - ``ring_in_data[15:0]``
     - in
     - ``ring_clk``
     - Ring word
   * - ``ring_out_valid``
     - out
     - ``ring_clk``
     - A ring word is present, to the next node; driven by a flip-flop
   * - ``ring_out_data[15:0]``
     - out
     - ``ring_clk``
     - Ring word, to the next node
   * - ``test_mode``
     - in
     -
     - Scan test; low in the application
   * - ``scan_en``
     - in
     -
     - Scan shift enable; low in the application
   * - ``scan_in[7:0]``
     - in
     -
     - Scan chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``scan_out[7:0]``
     - out
     -
     - Scan chain outputs; low in the RTL, connected when the chains are stitched

Bit order
~~~~~~~~~

All samples are two's complement. Branch b (0 to 3) of ``in_branch`` holds
the real part in bits ``24b+11`` to ``24b`` and the imaginary part in bits
``24b+23`` to ``24b+12``. ``in_estimate`` is laid out the same way.
``out_carrier`` holds the real part in bits 13 to 0 and the imaginary part in
bits 27 to 14.

A weight or diagonal code has a 6-bit exponent E in bits 15 to 10 and a
10-bit fraction M in bits 9 to 0, and stands for (1 + M/1024) * 2^(E - 48).
The code 0x0000 also stands for 2^-48, and a carrier with weight 0x0000
carries no usable information.

Carrier stream
--------------

Both streams use a valid/ready handshake: a transfer happens on a rising edge
of ``clk`` where valid and ready are both high. The source may raise or hold
``in_valid`` regardless of ``in_ready``, and must hold its data while
``in_valid`` is high and ``in_ready`` low, and must not lower ``in_valid``
before the transfer. The block holds ``out_valid`` and
the output data until the transfer.

Carriers leave in the order in which they arrived, one output for every
input. The output of a carrier depends only on the carriers that came before
it since the last initialisation and on the configuration, never on stalls
or gaps at either port.

The block sustains one carrier every 14 cycles when the source never waits
and the sink never stalls. The carriers of one symbol then take 78,638 cycles
from carrier 0 to carrier 0 of the next symbol.

While ``out_ready`` is high, an offered carrier is taken, and a taken carrier
leaves, within 600 cycles of ``clk``, a re-initialisation included. A carrier
that waits behind two re-initialisations, at two ``in_first`` carriers in a
row, can take up to 1,100 cycles to leave.

The carrier index selects the stored state. Carrier k belongs to group
g = 2 * floor(k / 24) + (k mod 2), so groups 0 to 468 hold twelve alternate
carriers each and group 468 holds carrier 5616 alone. Indices need not arrive
in order: a skipped, repeated or out-of-order index is processed against the
state of its own group, after every earlier carrier of that group. Such a
carrier can take longer, because its group may have to be fetched first.

An index above 5616 is an input error. The carrier makes no state access and
leaves with zero carrier and zero weight, its index and ``in_first`` as they
arrived. The error counter in ``ERRORS`` counts it.

``in_first`` marks the point at which a committed configuration takes effect
(see Configuration). It has no other effect; an ``in_first`` in the middle of
a symbol is not an error.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. Words travel in frames of
two words, a header and a data word, on consecutive cycles with the valid
signal high. Between frames the valid signal is low for at least one cycle.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - 1 for a write, 0 for a read
   * - 14 to 8
     - Node address; this block answers to 0x2C
   * - 7 to 0
     - Register address

Every frame leaves on ``ring_out_*`` two cycles after it arrived (a word
that this node samples on edge n is sampled by the next node on edge n + 2), header and
data again on consecutive cycles. A write addressed to this node writes the
register and leaves unchanged. A read addressed to this node leaves with the
register's value in place of its data word. Frames for other nodes leave
unchanged. A read of an unused address returns 0 and a write to one is
ignored.

A frame is taken only after a cycle with ``ring_in_valid`` low. A header that
is not followed by a data word in the next cycle is dropped, and so is every
word after the data word until ``ring_in_valid`` is low again. A dropped word
does not leave and has no effect.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``IDENT``
     - R
     - 0xCC1C
     - Block identity
   * - 0x01
     - ``COMMAND``
     - W
     -
     - Bit 0 commits the configuration registers. Bit 1 commits and also
       re-initialises the state of every group. A write with bits 1 and 0
       both 0 has no effect. Reads return bit 0 high from a commit until the
       core has taken that set, also across a core reset, and may return it
       high while the set that the core asks for after its reset crosses.
   * - 0x02
     - ``LAMBDA``
     - RW
     - 0x7EB8
     - Forgetting factor, bits 14 to 0, lambda = LAMBDA / 32768. The core
       clamps it to 24,576 (0.75) to 32,748 (0.99939). The register reads
       back what was written.
   * - 0x03
     - ``INIT_DIAG``
     - RW
     - 0x9000
     - Diagonal of the state after initialisation, a diagonal code
       (0x9000 is 2^-12)
   * - 0x04
     - ``WEIGHT_MIN``
     - RW
     - 0x0000
     - Threshold on h^H P h, a diagonal code. A carrier whose h^H P h is zero
       or below it leaves with zero carrier and zero weight.
   * - 0x05
     - ``OUT_SHIFT``
     - RW
     - 11
     - Bits 4 to 0: the output carrier is y * 2^OUT_SHIFT, rounded and
       saturated to 14 bits
   * - 0x08
     - ``STATUS``
     - R
     - 0
     - Bit 0: the core is initialised and takes carriers. Bit 1: an input
       error has been seen since the core's reset.
   * - 0x09
     - ``ERRORS``
     - R
     - 0
     - Input errors since the core's reset, saturating at 0xFFFF
   * - 0x0A
     - ``CLAMPS``
     - R
     - 0
     - Diagonal values that entered a bound of the code range since the
       core's reset, saturating at 0xFFFF. A diagonal that stays at its
       bound is not counted again.
   * - 0x0B
     - ``UCLAMPS``
     - R
     - 0
     - Off-diagonal values u_ij saturated to [-8, 8) since the core's reset,
       saturating at 0xFFFF. An update counts each u_ij of which the real
       or imaginary part saturated, so a carrier adds at most 6.

Registers 0x02 to 0x05 are written by software and read back as written,
all 16 bits; only the fields above reach the core. Writes to the read-only
registers are ignored, and bits 15 to 1 of ``COMMAND`` read as 0.
The core works from its own copy of the last committed set, not from these
registers. After its reset the core asks for the committed set and takes it
as it stands when the ring node answers, a few cycles of ``ring_clk`` after
``rst_n`` rises, so a set committed while the core is in reset is the first
set that the core takes.

``STATUS``, ``ERRORS``, ``CLAMPS`` and ``UCLAMPS`` show the core's figures
with a delay of at most 16 cycles of ``ring_clk``. While ``ring_clk`` runs,
they read 0 from at most four cycles of ``ring_clk`` after ``rst_n`` falls
until the core's first figures after its reset arrive. For up to 20 cycles
of ``ring_clk`` after ``ring_rst_n`` rises they may still show the figures of
when it fell.

If ``ring_clk`` is stopped through a whole core reset, the ring side never
sees the reset, and the registers keep the figures of before it. When
``ring_clk`` restarts 300 ns or more after ``rst_n`` rises, a read whose
header this node samples on the fifth rising edge of ``ring_clk`` after the
restart, or later, returns the figures after the reset; a read sampled on
one of the first four edges can return the old figures. A sooner restart
waits for the core's first figures after its reset: with restarts 5, 100
and 200 ns after the rise, the old figures were read up to a header on
edge 10, 8 and 6. So start the first status read no earlier than the fifth
edge, or the eleventh when ``ring_clk`` may restart sooner than 300 ns
after ``rst_n`` rises. (Restarts simulated: 5 ns and 1 us in
``make stopped-ring``, and 10 to 600 ns in a sweep of the same bench,
``runs/repair-1.rst``, Restart of a stopped ring_clk.)

The upper bound of lambda is the highest ``LAMBDA`` at which one update with
no signal on a branch still raises every diagonal code below the top code.
Above it the growth by 1/lambda is lost in the rounding of some codes, and
from about 0x7FF8 of every code, so the state would keep a null after the
interferer has gone. The accuracy page
shows the recovery at the bound.

Configuration
-------------

A write of ``COMMAND`` copies ``LAMBDA``, ``INIT_DIAG``, ``WEIGHT_MIN`` and
``OUT_SHIFT`` into the committed set as a whole. Writes of the four registers
without a commit never reach the core. The committed set crosses to the core
after each commit, and whenever the core asks for it after its own reset.

With the core out of reset, a committed set reaches it, and ``COMMAND``
bit 0 reads 0, within 16 cycles of ``ring_clk`` after the data word of the
``COMMAND`` write. The core applies a set as follows.

- The first set after a core reset takes effect at once, whole. The core then
  initialises all 469 groups with its ``INIT_DIAG`` and only then raises
  ``in_ready``. A re-initialise request in that set is met by this
  initialisation.
- A later set takes effect before the next carrier with ``in_first`` is
  processed. Carriers before that one use the old set.
- A set committed with bit 1 of ``COMMAND`` also re-initialises at that same
  point: the core finishes every carrier before the ``in_first`` carrier,
  discards the state in flight, writes the initial state into all 469 groups,
  and then processes the ``in_first`` carrier from the initial state.
  ``in_ready`` may be low meanwhile.
- A set that arrives after the ``in_first`` carrier has had its set,
  during its re-initialisation too, takes effect at the next carrier with
  ``in_first``.
- Two commits before the next ``in_first`` leave only the later set. A
  re-initialise request stays pending until it acts, whatever the later
  commit asks.
- The set applies at the next carrier with ``in_first``, whether or not its
  index is in range.

A diagonal is initialised to ``INIT_DIAG`` on all four branches and the
off-diagonal factor to zero.

Resets
------

Both resets are sampled on their own clock, through a two-stage synchroniser,
so their assertion and release both take effect on clock edges. While
``test_mode`` is high the synchronisers are bypassed, and each reset pin
clears the port flip-flops on the next rising edge of its clock. Each pin is
also read on the other clock, through a two-flop synchroniser that
``test_mode`` does not bypass: ``ring_rst_n`` on ``clk`` by the configuration
crossing, and ``rst_n`` on ``ring_clk`` by the status registers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 cycles of ``clk``, with ``clk`` running
     - ``in_ready`` and ``out_valid`` fall on the third rising edge of
       ``clk`` after ``rst_n`` falls, and the core's logic is reset one cycle
       later. Carriers not yet delivered are lost. The core's configuration
       copy returns to the reset values of the registers, and the counters
       clear. After release the core asks for the committed set, applies it,
       initialises all groups (about 480 cycles) and raises ``in_ready``.
       The ring registers are not affected.
   * - ``ring_rst_n``
     - 8 cycles of ``ring_clk``, with ``ring_clk`` running
     - ``ring_out_valid`` falls on the third rising edge of ``ring_clk``
       after ``ring_rst_n`` falls, and the ring node is reset one cycle
       later. The registers and the committed set return to their reset
       values. The core keeps its configuration and goes on processing
       carriers. A set that was crossing when the reset came arrives whole
       or not at all.

The two resets need no order. Both may be asserted and released together at
their minimum lengths, as at power-up. The ring node's reset takes effect on
the fourth ``ring_clk`` edge after ``ring_rst_n`` falls, and until then the
ring side of the configuration crossing holds whatever state it powered up
in. The core therefore samples ``ring_rst_n`` on ``clk`` through a two-flop
synchroniser, and takes no set while it sees the pin low: a request in that
time is acknowledged, so the handshake ends, but not taken, and the core keeps
asking until the reset ring node sends its committed set. A core reset alone
is not affected, and a ring reset alone still leaves the core's copy as it is.

Either clock may stop, held low, outside the resets. A transfer between the
clocks completes when both run again.

After ``ring_rst_n`` rises, ``ring_in_valid`` must stay low for a quiet time
of 4 cycles of ``ring_clk``. A frame that starts in the cycle after the quiet
time is taken. A frame in flight when ``ring_rst_n`` falls is lost.

A transfer at either carrier port is never taken while the logic behind that
port is in reset. The first carrier offered after a core reset is taken when
``in_ready`` rises, and the first ring frame after the quiet time is taken as
usual.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A ring write of ``LAMBDA`` while the core is using lambda
     - No effect on the core until a commit; the committed set then applies
       at the next ``in_first`` carrier.
   * - A commit while an earlier set is still crossing
     - The later set crosses after the earlier one; the core applies the
       later set at the next ``in_first``.
   * - A core request for a set and a commit in the same ring cycle
     - One set crosses, the one just committed.
   * - A fetch of a group and the write-back of the same group
     - The write-back completes first and the fetch returns the written
       state. The sequencer never fetches a group that is held or being
       written back.
   * - A carrier whose group is being written back
     - The carrier waits until the write-back is done and the group is
       fetched again, then is processed against that state.
   * - Two carriers of the same group in succession
     - The second waits until the first one's update has landed, then
       reads the updated state. Outputs are as if the carriers had arrived
       28 cycles apart.
   * - A read of ``ERRORS`` in the cycle in which a new count arrives
     - Either count may be returned; the next read returns the new one.
