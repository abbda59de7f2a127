Verification
============

The RTL is checked against the bit-exact reference model at two levels. The
top-level testbench ``tb/ccic_tb.sv`` drives the ports of ``ccic`` with the
cases that ``model/ccic_cases.py`` writes and compares every output bit for
bit. The engine's own test ``tests/engine/run.sh`` drives ``ccic_engine`` and
``ccic_combiner`` alone with random and directed carriers and also compares
the new state words and the busy bits in every cycle. The sign-off command
builds the testbench with Verilator and runs it on the RTL of each kit.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it checks
   * - ``workload``
     - Two whole symbols and 20 carriers of a third, source never idle and
       sink never stalling; prints ``FIGURE symbol_cycles``, from carrier 0
       of the second symbol to carrier 0 of the third (limit 78,638)
   * - ``stalls`` (two seeds)
     - Random gaps at the input and backpressure at the output
   * - ``boundary``
     - Group 468 alone, then groups 0 and 2, twice; one carrier every 14
       cycles across the boundary; pauses before carriers 24 and 48
   * - ``ring``
     - Register reads and writes, unused addresses, frames for other nodes
       with their latency, partial and long frames, frames back to back
   * - ``core_reset`` (two seeds)
     - ``rst_n`` alone at its minimum length in mid-traffic, the port
       handshakes as it falls, a carrier in the first cycle of ``in_ready``,
       a restart in mid-symbol from the committed set with registers written
       but not committed
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-traffic, a frame right after the quiet
       time, a ring reset in mid-frame and in each ring cycle of a
       configuration transfer
   * - ``both_resets``
     - Both resets together at their minimum lengths from a running state
   * - ``errors``
     - Skipped, repeated and out-of-order indices, ``in_first`` in
       mid-symbol, indices above 5616, the ``ERRORS`` count; the eviction
       race of the protocol model, swept over 21 gaps
   * - ``config``
     - A set applied at ``in_first``, a re-initialisation, and a set
       programmed while ``rst_n`` is low
   * - ``limits``
     - The numeric limits: 40 dB interferer, x = 0 until the diagonal
       clamps, h = 0, a dead branch, ``LAMBDA`` written as 0, saturated and
       tiny inputs, and the ``CLAMPS`` count

All twelve runs pass on the RTL of both kits, together in about 17 s of
simulation (sign-off run on commit 7a6d8b0 and later).

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Result
   * - Lines
     - 90%
     - 97.85%
   * - Branches
     - 90%
     - 93.8%
   * - Mutants, all modules
     - 26 of 30
     - 29 of 30
   * - Mutants, control logic
     - 14 of 20
     - 18 of 20

These come from ``signoff run signoff/ccic.toml --only
design,bench,coverage,mutants`` on commit 7a6d8b0. Three mutants survive, and
no test was found for them:

- ``ccic_combiner.sv`` line 80: a stuck bit in ``stored < 0`` where only the
  sign bit decides. The sign-off proof of equivalence timed out.
- ``in_window`` in the sequencer, which keeps register 1 in the prediction
  window. Demand fetch makes up for the lost prefetch within the slot in
  every pattern that was worked through, so neither values nor timing
  change.
- A write-enable term at ``ccic_engine.sv`` line 219 on the fixed schedule,
  which no random or directed carrier has shown to matter.

Other checks
------------

The two Murphi models (``make model``) check the sequencer protocol and the
engine's read and write of the state, and each fails on nine deliberately
broken rules (see the Sequencer protocol page). ``tests/model/test_model.py``
checks the model itself and fails on a wrong group formula or a truncating
diagonal code.

Not yet run: gate-level simulation, the scan shift simulation through every
chain, the four-state Icarus simulation, and the workload on the IHP and
sky130 netlists.
