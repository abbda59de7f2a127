First routed layout
===================

The first pass to GDS ran the netlist of c819112 through every stage with
eight threads, on commits ddbc8ef to 1ef322a of the flow. Slack is at ss in
``func``; hold at ff.

Placement and clock tree
------------------------

place-6 used a placement density of 0.50 instead of 0.60, buffers at every
port and a ``test_mode`` net free for repair. Its repair stage read -0.385 ns
against -0.114 ns for place-5 at 0.60, on the same factor-update paths
(``u_engine.updates[*].factor.pending_value`` to the state registers),
because the engine's cells spread further apart.

The first clock tree on it (cts-2) repaired paths from the ``test_mode`` port
through the reset bypass, which the flow then timed, and ended at -1.378 ns
with every one of its worst paths starting at ``test_mode``. ``test_mode`` is
static within every mode, so the flow now leaves its paths untimed while it
repairs the net (cts-3).

.. code-block:: text

   cts: after repair, slow setup WNS -0.655 ns, TNS -279.77 ns, hold WNS 0.210 ns
   cts: after repair, fast setup WNS 3.924 ns, TNS 0.00 ns, hold WNS 0.041 ns

Global routing
--------------

grt-1 routed cts-3 with adjustments of 0.35, 0.30, 0.10 and 0.10 on met1 to
met4 in 1,011 s, without overflow (met1 36%, met2 27%, met3 28%, met4 10%).
Setup on the routed estimates was 1.4 ns worse than on placement estimates,
and the stage's repair recovered part of it.

.. code-block:: text

   grt: after global routing, slow setup WNS -2.074 ns, TNS -2095.36 ns
   grt: after repair, slow setup WNS -1.345 ns, TNS -611.98 ns, hold WNS 0.318 ns
   grt: final, fast setup WNS 3.807 ns, hold WNS 0.013 ns

The worst paths are engine logic of 40 to 50 gates, whose wires grew with the
spread: ``u_core_config.cfg_out_shift`` through the combiner's output shift
into ``u_combiner.comb_carrier``, the reciprocal's digit stages, and the
factor update. The ring inputs reach the ring node through a chain of ten
buffers, since the ring registers are not at the west end of the strip.

Detailed routing was started from grt-1 although setup was not nearly met,
to measure the rest of the pass; the misses are listed below.

Detailed routing
----------------

droute-1 (1ef322a) placed decap and fill cells and routed met1 to met4 in
2,025 s. The router's markers fell from 69,023 after the first pass to 0
after the ninth.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 69023.
   [INFO DRT-0199]   Number of violations = 38623.
   [INFO DRT-0199]   Number of violations = 328.
   [INFO DRT-0199]   Number of violations = 0.
   droute: 0 router markers after detailed routing

ECO
---

On parasitics that OpenRCX extracted from droute-1 at nominal:

.. code-block:: text

   eco: routed, slow setup WNS -1.012 ns, TNS -296.44 ns, hold WNS 0.270 ns
   eco: routed, fast setup WNS 3.866 ns, TNS 0.00 ns, hold WNS -0.002 ns
   eco: 873 electrical violations before the ECO

Of the slew violations, 428 were antenna diodes on nets that their diodes
loaded. The first ECO round repaired setup to -0.040 ns and hold with 14
buffers, and then stopped in legalization (DPL-0036) because every unchanged
cell was locked and 332 new or resized cells found no site within reach. The
stage now legalizes without locks and reroutes every net of a new, resized or
moved cell.

Placement density 0.60 against 0.50
-----------------------------------

The same flow from a placement density of 0.60 (place-7, in a build folder of
its own) gave -0.206 ns after repair and -0.459 ns after the clock tree,
better than place-6, but -2.416 ns on routed estimates before the global
routing stage's repair, against -2.074 ns for place-6, also without overflow.
The run was stopped there to free the cores for the ECO of droute-1, so its
repaired figure is not known.
