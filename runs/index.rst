Runs
====

Every run that decided something, in order. Slack is at ss (1.60 V, 100 C)
in ``func`` with ideal clocks, uncertainty and 5% derates, as the repair stage
reports it; hold is at ff. Overflow is the global placer's final overflow.
Routing, DRC and the sign-off run have not been reached yet, so those columns
are empty. Area is the standard-cell area as placed.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL (commit or time)
     - Stage reached
     - Cells (logic)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - synth-1
     - 21:31 working tree
     - synthesis
     - 88,870 (84,182)
     -
     -
     -
     -
     -
     - 0.546
     - :doc:`synthesis-first`
   * - place-1
     - 21:31 working tree
     - placement, repair
     - 88,870
     - -2.853
     -
     -
     -
     -
     -
     - :doc:`placement-first`
   * - place-2
     - 22:25 working tree
     - placement, repair
     - 80,420 (76,859)
     - -1.077
     - -1261.9
     - +0.011
     - log not kept
     -
     - 50% util.
     - :doc:`placement-first`
   * - place-3
     - 6fa447b
     - placement, repair
     - 81,953 (78,426)
     - -1.408
     - -1418.4
     - +0.010
     - 0.0998
     -
     - 1.008 (49.3% util.)
     - :doc:`placement-first`
   * - place-4
     - d1d29dd
     - placement, repair
     - 78,960 (75,259)
     - -0.131
     - -1.45
     - +0.010
     - 0.0999
     -
     - 49% util.
     - :doc:`placement-first`
   * - ihp-synth-1
     - 6fa447b
     - synthesis (IHP)
     - 139,050 (69,244)
     -
     -
     -
     -
     -
     - 2.534 incl. macros
     - :doc:`synthesis-first`
