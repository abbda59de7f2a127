First clock trees and global routes
===================================

The clock tree stage was written against the placed database of place-4
(d1d29dd) and then run on place-5 (c819112). Every trial below ran
``flow/cts.tcl`` with eight threads, stopped after the tree where noted, and
was measured on placement estimates at ss. Latency is the insertion delay of
``clk`` from the port to the latest register or macro clock pin.

Spine and gate trees
--------------------

The first spine had one root buffer at the centre driving the west and east
repeaters and an engine buffer, with two engine taps. The tree builder made a
tree below every clock gate as well.

.. code-block:: text

   clk_spine_root/X      0.823 ns, 3 loads, 0.454 pF, slew 0.684 ns
   clkbuf_1_1__f_...     0.747 ns, 12 loads, 0.434 pF
   u_input.u_issue_gate  0.361 ns, then three more buffer levels below the gate
   latency 6.463 ns at u_state_bank.u_ram.read_data[91]

A gate such as the input stage's issue gate drives about 200 registers spread
over the engine, so its own tree needed three levels of clkbuf_16 below a
tree that already had three. Each level costs 0.4 to 0.75 ns at ss.

The fix has three parts. The port now feeds the level-one buffers directly,
which saves the root buffer. Each clock gate is cloned into clusters of at
most 16 registers within 80 um, each copy an sdlclkp_4 that drives its
registers directly, so nothing is built below a gate. The engine is served by
four taps, one per quarter, instead of two.

.. list-table:: Trials on the place-4 database
   :header-rows: 1

   * - Trial
     - Gate clusters
     - Engine taps
     - Latency (ns)
     - Skew (ns)
   * - root buffer, trees below gates
     - none
     - 2
     - 6.46
     - 5.33
   * - gate copies of at most 32, trees below them
     - 32
     - 2
     - 4.39
     - 1.98
   * - gate copies drive their registers
     - 16
     - 4
     - 3.99
     - 2.04
   * - the same, within 80 um
     - 16 within 80 um
     - 4
     - 3.84
     - 1.90
   * - two rows of four engine taps
     - 16 within 120 um
     - 8
     - 4.06
     - 1.67

Eight engine taps loaded each engine buffer with 0.49 pF and a slew of 0.74
ns, which cost more than the shallower trees below the taps saved, so four
taps were kept.

The copies left the test-mode net unbuffered: ``test_mode`` reached 1,211
pins, with a slew of 75 ns on the gates' SCE pins. Under the functional
constraints its case analysis kept repair_design off that net (it already
showed 11 ns before the tree, in place-5's repair report). The repair, clock
tree, routing and ECO stages now free ``test_mode`` while they repair, and
the repair stage puts a buffer at every port.

cts-1
-----

On the place-5 database (c819112, the sequencer's copies of issue_slot):

.. code-block:: text

   cts: 109 clock gates over 16 registers or 80 um got 1088 copies
   cts: after the tree, slow setup WNS -9.875 ns, TNS -2550.50 ns, hold WNS -0.477 ns
   cts: after repair, slow setup WNS -0.056 ns, TNS -0.07 ns, hold WNS 0.240 ns
   cts: after repair, fast setup WNS 3.962 ns, TNS 0.00 ns, hold WNS 0.046 ns
   insertion: clk slow func sinks 7744 (macros 8) min 2.123 mean 3.384 max 3.769 ns

The large miss after the tree came from the copies' enable nets, which
repair_design buffered. The insertion delay is 0.27 ns over the 3.5 ns target
at ss on placement estimates.

First global routes
-------------------

On the cts-1 database, global routing with adjustments of 0.45, 0.35, 0.15 and
0.15 on met1 to met4 left 329 overflowing edges, one track each, in the
middle of the engine (x = 2,546 to 3,029 um, y = 634 to 945 um), where the
placer had packed cells to its density of 0.60. Setup read -10.3 ns on the
routed estimates. With adjustments of 0.35, 0.30, 0.10 and 0.10 the same
database routed without overflow and the worst setup path read -1.83 ns.
The next placement uses a density of 0.50 and the lower adjustments.
