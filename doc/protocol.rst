Sequencer protocol
==================

The state of a group lives in the state bank between visits and in one of
four state registers while its carriers pass. The sequencer moves it between
the two, and the engine reads it and writes the update P' back into the same
register. This page gives the rules that keep that traffic correct at the
full carrier rate, the two Murphi models that check them, and the testbench
runs that cover what the models found.

Messages
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Message
     - From, to
     - Meaning
   * - carrier
     - input stage, sequencer
     - A carrier enters the input stage, which holds two (head and next).
   * - fetch
     - sequencer, state bank
     - Read the word of group g into register r. The register is filling
       until the word is loaded.
   * - write-back
     - sequencer, state bank
     - Write register r into the word of its group. The register is free
       once the request is sent.
   * - load
     - state bank, register
     - The fetched word is written into register r, which becomes resident.
   * - issue
     - sequencer, engine
     - The head carrier starts its slot on register r, which is busy from
       then on.
   * - update landed
     - engine, register
     - The last state write of the carrier is done, and the register is no
       longer busy.

A register is free, filling, resident or busy, and a resident register is
clean or dirty. A message that arrives at a register in any other state is
an error in both models.

Rules
-----

The rules below are what the RTL must keep. Offsets count cycles after the
carrier's issue (``issue_valid`` high at offset 0).

Pool
~~~~

- A group is held by at most one register, counting registers that are
  filling.
- The sequencer fetches, in this order, the group of the head carrier, the
  group of the next carrier, and then the first group of the prediction
  window that is not held. The window is four groups in sequence from the
  even group of the head carrier's pair, wrapping after 468 (from 466 it is
  466, 467, 468 and 0, and from 468 it is 468, 0, 1 and 2).
- A register is idle when it is resident, not busy and holds neither waiting
  carrier's group. The fetch takes a free register, else an idle one outside
  the window (clean before dirty), else, for a waiting carrier only, any idle
  one (clean before dirty). A dirty register is written back first.
- The sequencer registers the list of wanted groups and its choice, and
  carries the choice out one cycle later. In that cycle it must check again
  that the register is still free, or idle for the carriers waiting now, and
  drop the choice otherwise. A carrier that reaches the head in the cycle of
  the choice sees its group resident and can issue on that register in the
  same cycle, while the registered list does not show it yet.
- A group is not fetched in the 3 cycles after its write-back is carried
  out.
- A carrier above index 5616 issues without a register.

Issue and busy
~~~~~~~~~~~~~~

- A carrier issues only at a slot boundary, when its group is resident, its
  register is not busy and the output has credit. Otherwise it waits whole
  slots. The sequencer registers its decision, so it decides in the cycle
  before the boundary.
- The slot table writes the last state value at offset 27, and the next
  carrier of the same group issues at offset 28. ``slot_busy`` must therefore
  fall in the cycle of the last write, one cycle before that write has
  landed. The issue decision at offset 27 then sees the register free, and
  the new carrier reads it from offset 28 on.
- Because ``slot_busy`` falls one cycle early, every user of a free register
  must act at least one cycle later. A choice made in offset 27 is carried
  out in offset 28, the write-back takes ``store_data`` in offset 29, and a
  fetch loads the register in offset 33. The write-back therefore has one
  cycle to spare.
- The engine shows a register busy from offset 1. The sequencer must treat
  the register of its own decision as busy for the three cycles that follow
  (offsets 0 to 2). Otherwise the check before a choice is carried out passes
  in offset 0, and the register is written back or refilled under its
  carrier.

Configuration and reset
~~~~~~~~~~~~~~~~~~~~~~~

- A new set applies before the next ``in_first`` carrier, with the engine
  empty. That carrier waits up to two slots, so a symbol that starts with a
  new set takes up to 28 cycles more.
- With the re-initialise flag, the ``in_first`` carrier waits until the
  engine is empty and no register is filling. The pool is then invalidated
  without write-back, all 469 words are written with the initial word, and
  the carrier issues against the initial state. Write-backs that were already
  requested need no wait, because they reach the RAM ahead of the initial
  words.
- After a core reset the pool is empty and the stream goes on from wherever
  the source is. Only the demand fetch brings in the group of the waiting
  carrier, so the sequencer must never rely on the prediction alone.

Models
------

Both models are in ``model/`` and are run by ``model/run_murphi.sh`` (or
``make model``) with rumur. Every check is an assertion, an invariant or a
liveness property of the model.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``sequencer.m``
     - ``pipeline.m``
   * - Time
     - Whole slots. An update lands in the slot after its issue, and the
       bank finishes every access in the slot in which it was requested.
     - Cycles, with the registered list and choice, the issue decision,
       ``slot_busy``, the request, write data, RAM and read stages of the
       RTL.
   * - Groups
     - 0 to 4, group 4 standing for 468. Two carriers of each group in a
       pair visit instead of twelve, so a symbol is 0 1 0 1 2 3 2 3 4.
     - The same five groups and symbol.
   * - Source
     - At each slot boundary none, one or two carriers in sequence, or once
       a carrier of any group (with or without ``in_first``) or an index
       above 5616. 13 carriers in all.
     - In cycle 0 of a slot, or in cycle 12 so that the carrier reaches the
       head in the cycle of the issue decision, a carrier in sequence or
       none, and once a carrier of any group or an index above 5616. Runs
       without end.
   * - Other events
     - Sink takes all or stalls, one core reset, one commit with or without
       re-initialise, all at slot boundaries.
     - One core reset, at any cycle.
   * - Data
     - Each word carries its group and the number of updates it has seen.
     - As for ``sequencer.m``, counted modulo 2, plus the number of write
       steps of the update in flight.
   * - Left out
     - Cycle timing inside a slot.
     - Output credit (the sink never stalls), configuration, lane
       conflicts (the slot table generator checks those).

The checks are the following.

- Ownership. A group is held by one register at most. A busy register is
  resident and is never written back or refilled. A load, a write-back
  acknowledge or an update that reaches a register in the wrong state is an
  error.
- Data. A fetch returns the last write-back of its group. A carrier reads
  its own group at the version that counts every earlier carrier of the
  group, and never while an update of the group is still being written. A
  write-back takes a whole, finished update.
- Order. Carriers leave in arrival order (``sequencer.m``).
- Progress. No state is stuck, and from every state every carrier can still
  leave (``sequencer.m``) or a carrier can still issue (``pipeline.m``).
- Rate. In sustained traffic (source never idle, sink never stalling, no
  event) no slot is lost, across the symbol boundary included.
- Bank load. At most nine accesses fall in one slot (``sequencer.m``). A
  fetch loads five cycles after its request, so the ninth request of a slot,
  one a cycle, is the last whose word still arrives within the 14 cycles.
  This bound is what lets the model finish every access inside its slot.

State reads and writes
~~~~~~~~~~~~~~~~~~~~~~

``pipeline.m`` takes the offset of every state read and write from the slot
table of the engine page. Before each run the script compares the model's
last write with ``LAST_WRITE`` in ``rtl/ccic_slot_pkg.sv``, and each field's
write and first read with the margin table of the engine page, and stops if
they differ. When the table is generated again you must update
``write_offset`` and ``read_at`` in the model and the two tables below them,
which the model checks against those functions when it starts. With d0 moved
to offset 22 in a copy of the engine page, the script stops with this output.

.. code-block:: text

   pipeline: last state write at offset 27, slot package 27
   FAIL pipeline: the model's state reads and writes do not match the engine page
     1c1
     < d0 21 30
     ---
     > d0 22 30

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Read at offsets
     - Written at offset
   * - u01
     - 0, 1, 12, 24
     - 24
   * - u02
     - 1, 3, 13, 25
     - 25
   * - u03
     - 0, 2, 27
     - 27
   * - u12
     - 1, 3, 12, 25
     - 25
   * - u13
     - 0, 1, 26
     - 26
   * - u23
     - 0, 2, 26
     - 26
   * - d0
     - 2, 3, 19
     - 21
   * - d1
     - 6, 7, 25
     - 27
   * - d2
     - 7, 10, 24
     - 26
   * - d3
     - 6, 8, 25
     - 27

A read in the cycle of the field's own write sees the old value.

Results
-------

Both models pass. The figures are from ``model/run_murphi.sh`` with two
threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``sequencer.m``
     - 3,907,699
     - 7,586,995
     - 110 s
     - pass
   * - ``pipeline.m``
     - 11,105,711
     - 13,830,141
     - 162 s
     - pass

What the models showed:

- A carrier taken into an empty input stage two cycles before a slot
  boundary reaches the head in the cycle of the issue decision. If its group
  is resident, idle and outside the window, the sequencer can choose that
  register in the same cycle from its registered list, which does not show
  the carrier yet, and carry the choice out while the carrier reads the
  register. The check before a choice is carried out (see Pool) closes this.
  Without it the model fails (``stale_choice``).
- The slot table's last write is at offset 27, where the plan had 26, so
  the loop has no spare cycle. With ``slot_busy`` held until the last write
  has landed, the second carrier of every pair waits a slot
  (``busy_late``).
- ``slot_busy`` falling at offset 26 still passes, because the write-back
  takes its data two cycles after the choice. Falling at offset 25 loses the
  update (``busy_early``).
- Without the sequencer's own cover of offsets 0 to 2, the check before a
  choice is carried out passes in offset 0, and the register of the carrier
  just issued is written back under it (``no_shadow``).
- With prediction alone, a core reset in mid-symbol or a carrier out of
  sequence leaves a carrier waiting for ever (``predict_only``), which is
  the deadlock of the design review.
- Re-initialisation must wait for the engine to empty (``reinit_early``) and
  for every fetch in flight (``flush_filling``).
- A carrier out of sequence moves the window, and up to six bank accesses
  then fall in one slot.
- In sustained traffic no slot is lost at the symbol boundary, where group
  468 is followed by group 0.

Deliberate faults
-----------------

Each model has switches that break one rule. ``model/run_murphi.sh --fault
NAME`` checks a copy with the switch set, and each such run must fail. The
lines below are the script's output.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Fault
     - Broken rule
     - Output
     - Testbench case (run)
   * - ``refill_busy`` (``sequencer.m``)
     - A busy register may be written back or refilled.
     - ``invariant "a busy register is resident" failed``
     - Change from pair 0/1 to 2/3 while the last carrier of group 1 is in
       flight (``workload``, ``boundary``)
   * - ``reinit_early`` (``sequencer.m``)
     - Re-initialisation does not wait for the engine.
     - ``invariant "a busy register is resident" failed``
     - Commit with re-initialise, ``in_first`` carrier right behind a
       carrier of another group (``config``, re-initialise case)
   * - ``flush_filling`` (``sequencer.m``)
     - Re-initialisation does not wait for a fetch in flight.
     - ``load into a register that was not filling``
     - Commit with re-initialise while the group of the ``in_first``
       carrier is being fetched (``config``, re-initialise case, only when
       a fetch is in flight at that moment)
   * - ``predict_only`` (``sequencer.m``)
     - No fetch on demand.
     - ``liveness property "every carrier leaves" violated``
     - Core reset in mid-symbol with the stream going on at group 468, and a
       jump to the end of the symbol (``core_reset``, ``errors``)
   * - ``refill_busy`` (``pipeline.m``)
     - A busy register may be written back or refilled.
     - ``invariant "a register with an update in flight stays resident"
       failed``
     - Every change of pair (``workload``)
   * - ``busy_early`` (``pipeline.m``)
     - ``slot_busy`` falls at offset 25.
     - ``invariant "a register with an update in flight stays resident"
       failed``
     - Prediction writes back a group in the cycle it becomes free
       (``workload``)
   * - ``busy_late`` (``pipeline.m``)
     - ``slot_busy`` falls after the last write has landed.
     - ``slot lost in sustained traffic``
     - One carrier every 14 cycles over a whole symbol (``workload``,
       ``FIGURE symbol_cycles``, and ``boundary``)
   * - ``no_shadow`` (``pipeline.m``)
     - The sequencer uses ``slot_busy`` alone.
     - ``invariant "a register with an update in flight stays resident"
       failed``
     - As for ``stale_choice`` (``errors``)
   * - ``stale_choice`` (``pipeline.m``)
     - A registered choice is carried out without the second check.
     - ``invariant "a register with an update in flight stays resident"
       failed``
     - After a gap, a carrier of a resident group outside the window taken
       two cycles before a slot boundary, while a window group is missing.
       The race case repeats carrier 23 from 30 to 50 edges after carrier
       24 (``errors``)

Without the structural invariant, every fault of ``pipeline.m`` but
``busy_late`` fails on ``update lost at write-back``.

The summary lines of the nine runs follow. The state counts change a little
from run to run, because two threads search at once.

.. code-block:: text

   FAIL sequencer_refill_busy: 195 states, 333 rules fired in 0 s
     invariant "a busy register is resident" failed
   FAIL sequencer_reinit_early: 782 states, 1065 rules fired in 0 s
     invariant "a busy register is resident" failed
   FAIL sequencer_flush_filling: 3263 states, 5248 rules fired in 0 s
     load into a register that was not filling
   FAIL sequencer_predict_only: 1152394 states, 2219922 rules fired in 30 s
     liveness property "every carrier leaves" violated:
   FAIL pipeline_refill_busy: 227 states, 251 rules fired in 0 s
     invariant "a register with an update in flight stays resident" failed
   FAIL pipeline_busy_early: 1322 states, 1672 rules fired in 0 s
     invariant "a register with an update in flight stays resident" failed
   FAIL pipeline_busy_late: 8796 states, 11068 rules fired in 0 s
     slot lost in sustained traffic
   FAIL pipeline_no_shadow: 59384 states, 76990 rules fired in 1 s
     invariant "a register with an update in flight stays resident" failed
   FAIL pipeline_stale_choice: 22137 states, 32843 rules fired in 0 s
     invariant "a register with an update in flight stays resident" failed

Running the models
------------------

.. code-block:: sh

   model/run_murphi.sh                          # both models
   model/run_murphi.sh pipeline                 # one model
   model/run_murphi.sh --fault busy_late pipeline

The script needs rumur (Debian package ``rumur``) and a C compiler. It
writes the verifier, its log and any counterexample trace to
``build/murphi/``, and fails when a model finds an error or runs past five
minutes. ``MURPHI_THREADS`` (default 2) and ``MURPHI_SECONDS`` (default 300)
change the thread count and the time limit.
