First synthesis
===============

The first full-size synthesis of ``ccic`` on sky130hd (ORFS, the settings in
``constraints/sky130/synth.mk``) gave 88,870 cells, of which 84,182 are logic
cells without buffers and ties, with 7,229 flip-flops and 0.546 mm2 of
standard cells. Later netlists of the same architecture came to 80,420 and
81,953 cells (78,426 logic). The plan expected about 37,000 cells and
0.41 mm2. The sign-off ceiling of 74,000 cells allows 111,000 in the
synthesized netlist, buffers and ties aside, so the count passes the ceiling
but stands at 2.1 times the plan.

.. code-block:: text

   cells 81953
   macros 8
   buffers 3517
   logic_cells 78426
   flops 7313

Cause
-----

The engine alone is 69,307 to 70,335 cells with these settings. The mapping
that the flow uses (the delay-oriented ABC script, no adder map, no Yosys ABC
pass) turns every full adder of the sixteen 16 x 16 multipliers into five or
six two-input cells. The same engine maps to 49,518 cells with the
speed-oriented script and to 38,763 with the kit's adder cells, but single
units mapped with adder cells missed timing by 6 to 8 ns in trial
placements, because the carry-propagate adders become ripple chains. The
operand networks (about 7,000 cells) and the register file of 39 entries of
40 bits are the other large items. The figures come from
``tests/engine/synth.sh`` on the engine alone.

Lanes
-----

``LANES`` stays at 4. The slot-table generator (``model/ccic_slots.py
--lanes 5``) fails for five lanes: the update chain needs 26 cycles and a
five-lane loop has 24. Four lanes place 53 lane products in 56 lane slots.
Neither lane count comes near 37,000 cells, and the function is kept whole.

IHP reference
-------------

The IHP synthesis of the same RTL gave 139,050 cells: 69,244 logic cells,
69,800 buffers left by ABC and 4 SRAMs, 2.534 mm2 with the macros.

Not done
--------

The mapping settings were not compared at placement on the whole block,
only on single units.
