Sequencer
=========

The sequencer decides, once in every slot of 14 cycles, whether the carrier at
the head of the input stage starts in the engine. It also keeps the engine's
pool of four state registers filled from the state RAM, writes finished groups
back, initialises the RAM, and applies new configuration sets. It runs on
``clk`` and holds no carrier data. The input stage holds the two waiting
carriers and the issued one, and the state bank holds the words in transit.
This page describes the RTL. The rules it keeps and the models that check
them are on the Sequencer protocol page.

Issue
-----

A free-running counter marks a slot boundary every 14 cycles. At a boundary
the head carrier issues when all of these hold:

- the input stage holds it,
- its group is in a pool register whose tag is valid and which is not busy,
- carriers in flight plus the entries of the output FIFO come to less than 4,
- no new configuration set waits for this carrier (see Configuration).

A carrier shows to the sequencer one cycle after the input stage takes it,
once its group has been registered. A carrier that cannot issue waits for the
next boundary, so issues are always a whole number of slots apart. In
sustained traffic every boundary issues and you see one carrier every 14
cycles, 78,638 cycles per symbol.

The decision is made in the boundary cycle. ``issue_valid`` is a flop and is
high for one cycle after it, together with ``issue_slot`` and ``issue_error``.
The input stage copies the head carrier into its issue register on the same
edge and holds it there until the next issue, so the engine may read
``issue_branch`` and ``issue_estimate`` for up to 14 cycles. A carrier counts
as in flight from its issue until the combiner hands it to the output FIFO
(``comb_valid``).

State pool
----------

Each of the four registers has a tag.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - group
     - Group whose state the register holds or is being filled with
   * - valid
     - The state has been loaded and carriers of the group may issue
   * - filling
     - A fetch is on its way; the group counts as resident but cannot issue
   * - dirty
     - A carrier has issued on the register since it was loaded

A register is busy while the engine's ``slot_busy`` bit is high, and for the
three cycles after the issue decision, which covers the engine's registered
``slot_busy``. A busy register is never written back, refilled or chosen as a
victim. A group is never held in two registers.

Prediction
----------

The sequencer keeps four groups in sequence resident: the pair of the head
carrier and the pair after it. The window starts at the even group of the
head carrier's pair (group 468 starts its own window) and runs through the
next three groups, wrapping from 468 to 0. When the input stage is empty the
last window stays. Error carriers do not move it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Head carrier's group
     - Window
   * - 2m or 2m + 1 (below 466)
     - 2m, 2m + 1, 2m + 2, 2m + 3
   * - 466 or 467
     - 466, 467, 468, 0
   * - 468
     - 468, 0, 1, 2
   * - 0 or 1
     - 0, 1, 2, 3

Demand fetch
------------

Both carriers in the input stage are served before the window. Every cycle
the sequencer registers a list of six groups: the head carrier's group, the
second carrier's group, then the four window groups. In the next cycle it takes
the first listed group that is neither valid nor filling in the current tags,
and chooses a register for it:

1. a register with no tag,
2. an idle register whose group is outside the window, clean before dirty,
3. for a demand fetch only, an idle register inside the window, clean before
   dirty.

Idle means valid, not busy and not holding a listed group of a waiting
carrier. The choice is registered and carried out in the following cycle. A
cycle that carries out a choice makes none, because its tags are about to
change, so requests are at least two cycles apart. A clean register is
refilled at once. A dirty one is written back first and refilled by a later
choice. If no register qualifies, nothing happens. Because busy registers
free themselves within the engine's update time and at most two groups are
protected, a waiting carrier always gets its group, so an index that is
skipped, repeated or out of order, or a core reset in mid-symbol, costs only
the fetch time.

Before a choice is carried out, the register is checked again against the
current carriers and busy bits. It must still be free, or valid, not busy and
not holding the group of the head or the second carrier. Otherwise the choice
is dropped, and a new one is made in the same cycle from the list of the
cycle before. The check is needed because the list is one cycle old. A
carrier taken into an empty input stage two cycles before a slot boundary
reaches the head in the boundary cycle and can issue there on a register that
the list does not protect yet. Without the check, that register would be
written back or refilled under the carrier and its update lost. A dropped
choice delays the next request by one cycle, and in sustained traffic no
choice is dropped.

Write-back and RAM timing
-------------------------

The sequencer sends its requests to the state bank in the order it carries
them out. The RAM therefore sees a write-back before any later fetch of the
same group, and the fetch returns the written state. In addition a group is
not fetched in the 3 cycles after its write-back is carried out, while the
write is on its way to the RAM. A write-back is only made for a dirty register.

.. list-table:: Request timing, in cycles after the choice is carried out (cycle d)
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Action
   * - d - 1
     - The sequencer chooses the group and the register
   * - d
     - The sequencer checks the choice again and updates the tag
   * - d + 1
     - Request at the state bank. For a write-back ``store_slot`` selects the
       register and the bank captures ``store_data``
   * - d + 2
     - Request at the RAM wrapper (read or write of one 256-bit word)
   * - d + 3
     - Read data leave the macros and are captured in the wrapper
   * - d + 4
     - Read data valid at the wrapper, captured in the transport register
   * - d + 5
     - ``load_valid`` to the engine, which writes the register on the next
       edge; the tag becomes valid

A fetch therefore makes a group available 6 cycles after it is carried out,
7 after the choice. The chip selects are inactive in every cycle without a
request and while ``test_mode`` is high.

Symbol boundary
---------------

Carrier 5616 is group 468 alone, and carrier 0 of the next symbol is group 0,
so the pool holds 466, 467, 468 and 0 when carrier 5614 issues. Let T be the
issue decision of carrier 5614. With the engine's registers busy for 27 cycles
after an issue, the boundary runs as follows in the workload.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - T, T + 14
     - Carriers 5614 (group 466) and 5615 (group 467) issue
   * - T + 15
     - Carrier 5616 is the head, and the window becomes 468, 0, 1, 2
   * - T + 28
     - Carrier 5616 (group 468) issues. The register of 466 is free again
   * - T + 29, T + 31, T + 36
     - Group 466 written back, group 1 fetched into its register, and loaded
   * - T + 42
     - Carrier 0 (group 0) issues. Group 467 is written back at T + 43 and
       group 2 fetched into its register at T + 45
   * - T + 56
     - Carrier 1 (group 1) issues. Group 468 is written back at T + 57 and
       group 3 fetched into its register at T + 59

Group 1 is needed at T + 56, so the register of 466 may stay busy until
T + 47. Any engine whose registers are free again before the group's next
carrier, 28 cycles after an issue, leaves that margin.

No slot is lost, so carrier 0 issues 14 cycles after carrier 5616. The
workload's figure from carrier 0 of one symbol to carrier 0 of the next is
78,638 cycles. No word above 468 is ever addressed.

Initialisation
--------------

After a core reset the sequencer waits for the first configuration set. Once
it is applied, the sequencer writes the initial word (all u zero, every d
equal to ``INIT_DIAG`` of the set) into words 0 to 468, one word a cycle, and
then enables the input stage, which raises ``in_ready`` on the next edge.
``STATUS`` bit 0 is high only while the sequencer runs, so it is low during
every initialisation. The pool is empty at the start, and the window 0 to 3
is fetched as soon as the writes end.

Configuration
-------------

A set that arrives from the ring is pending until it is applied. The core
first computes the mantissa of 1/lambda for it with a divider that takes 15
cycles. Two sets before an apply leave the later values, and a re-initialise
request from either of them stays.

- The first set after a core reset is applied as soon as its divider is done.
- Any later set is applied before the next ``in_first`` carrier issues. While
  a set is pending, a carrier with ``in_first`` at the head does not issue.
  Once the divider is done, no carrier is in flight and no register is busy,
  the set is applied in one cycle, and the carrier issues at the next slot
  boundary. Carriers ahead of it use the old set.
- A head carrier takes one apply at most. A set that arrives after the apply,
  during the re-initialisation too, stays pending and applies at the next
  ``in_first`` carrier, so every carrier is processed with one whole set and
  the initial state of that same set.
- With the re-initialise flag, the sequencer then waits until no fetch is
  outstanding, invalidates every tag without write-back, and writes the
  initial word into all 469 words with the new ``INIT_DIAG``. The
  ``in_first`` carrier then fetches its group and issues from the initial
  state. The input stage stays enabled and fills its two entries meanwhile.

A set that is still crossing when the ``in_first`` carrier issues applies at
the next ``in_first`` carrier. To make set B apply at a given carrier, let
``COMMAND`` bit 0 read 0 before that carrier reaches the head of the input
stage, and allow 17 more cycles for the divider.

Error carriers
--------------

A carrier with an index above 5616 issues with ``issue_error`` high at a slot
boundary, under the same credit and configuration rules, but needs no
register and takes no part in the window or in fetches. The engine makes no
state access for it, and the output stage counts it in ``ERRORS`` when its
result leaves the engine.

Resets
------

Each reset pin is sampled by two flops on its own clock. The port flops
(``in_ready``, ``out_valid``, ``ring_out_valid``) are cleared synchronously by
the second flop, and the rest of the domain by a third flop one cycle later.
Every control flop of these units is cleared in a single cycle of its reset.
With ``test_mode`` high both outputs follow the pin.

After its reset the core asks for its set across the clock crossing, so
every edge from the set being taken on depends on the phase of ``ring_clk``
at the rise of ``rst_n``; those rows give the range over that phase, with
both clocks at their rated frequencies.

.. list-table:: Core reset, in rising edges of ``clk``
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Edge
   * - ``in_ready`` and ``out_valid`` fall, after ``rst_n`` falls
     - 3rd
   * - Core logic is reset, after ``rst_n`` falls
     - 4th
   * - Port flops run again, after ``rst_n`` rises
     - 3rd
   * - Core logic runs again, after ``rst_n`` rises
     - 4th
   * - The set is taken, with no transfer open as the reset ends
     - 16th to 20th
   * - The set is applied
     - 33rd to 37th
   * - Initial words written (the RAM's write strobe)
     - from the 37th to 41st, to the 505th to 509th
   * - ``in_ready`` rises, with no transfer open as the reset ends
     - 504th to 508th
   * - ``in_ready`` rises, with a set committed while ``rst_n`` was low, its
       ``COMMAND`` data word at least half a cycle of ``ring_clk`` before
       ``rst_n`` rose
     - 516th to 522nd (set taken on the 28th to 34th)

The core asks for a set once its reset has ended, and the ring side answers
with the committed set as it then stands. A request that was open when the
reset ended can hold an older set, so the core acknowledges every request
that it sees in its first seven cycles without taking it, and takes the set
that the ring side then sends again. This costs about 12 edges when a set
was committed while ``rst_n`` was low. A set whose ``COMMAND`` data word
lands before ``rst_n`` rises is therefore the first set the core takes.
``tests/resets/reset_phase.sh`` measures the ranges above over 64 points of
the ``ring_clk`` period and, for the committed row, 64 leads of the data
word from 28 to 160 ns; ``tests/resets/reset_edges.sh`` measures one phase.

A carrier taken on the edge where ``in_ready`` falls is lost with the others
that were not delivered. While the core is in reset a committed set cannot be
delivered, so ``COMMAND`` bit 0 stays high from the commit until the core has
taken the set after its reset.

.. list-table:: Ring reset, in rising edges of ``ring_clk``
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Edge
   * - ``ring_out_valid`` falls, after ``ring_rst_n`` falls
     - 3rd
   * - Ring node reset, after ``ring_rst_n`` falls
     - 4th
   * - Ring node runs again, after ``ring_rst_n`` rises
     - 4th (5th if the first flop resolves late)
   * - First word of a frame taken, after ``ring_rst_n`` rises
     - 5th, after the quiet time of 4 cycles

The node treats its reset as a gap in ``ring_in_valid``, so a frame that
starts right after the quiet time is taken even when the synchroniser
resolves one cycle late.

Minimum lengths
~~~~~~~~~~~~~~~

Both resets must last at least 8 cycles of their own clock, with the clock
running. The units need the pin low over 2 rising edges to be sure the
synchroniser sees it, and one cycle of logic reset to clear every flop. The
rest covers what the resets must let settle across the crossings:

- ``rst_n`` clears the input, output and sequencer state, the core's
  configuration copy (back to the register reset values) and both counters.
  The ring side of the status crossing reads the ``rst_n`` pin through a
  synchroniser of its own. It shows the reset figures while it sees the pin
  low, and takes no snapshot until three ``ring_clk`` cycles after it sees the
  pin high, so a request cut by the reset is dropped. The core side waits 31
  cycles after the reset before it sends a new snapshot, so the first one
  lands after that time.
- ``ring_rst_n`` clears the ring node, its registers, the committed set and
  the ring side of both crossings. No configuration transfer starts while it
  is low, so a request cut by the reset has been taken by the core (within 3
  ``clk`` edges) or has vanished before the payload can change. The payload
  is not reset, so the core receives a crossing set whole or not at all, and
  keeps its own copy.

Checks
------

The sequencer carries five assertions, active in simulation:

- no carrier issues for a group while a busy register last issued that group
  (by group identity, so it also catches a group refetched into another
  register),
- at a slot boundary where the head carrier's group is valid and not busy,
  credit allows and no set waits for the carrier, a carrier issues in the next
  cycle,
- a load arrives only at a register that waits for one,
- no write-back or fetch is carried out on a busy register or on the register
  of a valid head carrier,
- no head carrier sees a second configuration apply before it issues.
