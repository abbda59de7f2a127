First placements
================

Four placements of the full netlist on the trial floorplan (core 5,655.70 x
1,093.44 um at 46%) at 12.304 ns decided the RTL work so far. Each ran
``make place`` with eight threads: placement took about 1,200 s and repair
about 500 s.

Sequencer path
--------------

The netlist of 21:31 missed by 2.853 ns at ss. The worst paths ran from the
input stage's read pointer through the group computation and the
sequencer's candidate search into its tag registers. The input stage now
registers each carrier's group, and the sequencer registers its fetch list
and its choice. In the next netlist the worst paths were in the engine.

Engine control fan-out
----------------------

.. code-block:: text

   repair: slow setup WNS -1.077 ns, TNS -1261.91 ns, hold WNS 0.179 ns (ideal clocks)
   repair: fast setup WNS 3.944 ns, TNS 0.00 ns, hold WNS 0.011 ns (ideal clocks)

   Startpoint: u_engine.ctrl.row[0]$_DFF_PN0_
   Endpoint: u_engine.lanes[0].lane_unit.stage1_real_rows[19]$_DFF_P_

Of the failing endpoints, 844 were in the lanes' first stage and 768 in the
engine's state registers. On the worst path the slot-table row counter is
decoded and its selects are buffered out to every lane (about 3 ns, with
buf_12 and buf_16 trees), before the operand multiplexer and the Booth
recoding. A placement density of 0.70 instead of 0.60 gave -0.944 ns and was
not kept, for routability. The netlist with rounded diagonal codes (commit
6fa447b) gave -1.408 ns and -1418.38 ns on the same path.

The fix is in the RTL (commit d1d29dd): the slot table is decoded one row
ahead, so that every operand select of a lane's first stage comes from its
own flip-flop, with one-hot picks in four copies per port.

After the fix
-------------

.. code-block:: text

   repair: slow setup WNS -0.131 ns, TNS -1.45 ns, hold WNS 0.176 ns (ideal clocks)
   repair: fast setup WNS 3.917 ns, TNS 0.00 ns, hold WNS 0.010 ns (ideal clocks)

   Startpoint: u_sequencer.issue_slot[1]$_SDFFE_PN0P_
   Endpoint: u_engine.lanes[1].lane_unit.stage1_imag_rows[15]$_DFF_P_

Run place-4 meets the placement bar of -0.6 ns. The worst paths now start at
the sequencer's ``issue_slot`` register, which selects the state register
that every lane reads in the issue cycle and fans out to 256 selects. The
next fix is to keep several copies of ``issue_slot`` in the sequencer, each
driving a share of the state view.

Other findings
--------------

The tied port-1 pins of the SRAMs (``addr1``, ``clk1``) show transitions of
about 15 ns against the 0.75 ns limit in the repair stage's electrical
report. Their drivers were not traced yet; tie cells beside each macro's
port-1 pins are the likely fix. Hold was not
repaired before the clock tree.

.. list-table::
   :header-rows: 1

   * - Netlist
     - WNS at ss (ns)
     - TNS (ns)
     - Worst path
   * - 21:31
     - -2.853
     - not kept
     - sequencer
   * - 22:25
     - -1.077
     - -1261.9
     - engine control to lane
   * - 6fa447b
     - -1.408
     - -1418.4
     - engine control to lane
   * - d1d29dd
     - -0.131
     - -1.45
     - sequencer ``issue_slot`` to lane
