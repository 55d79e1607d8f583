Top placement, first pass
=========================

The top was synthesized with the four banks as black boxes and placed with the
abstract of bank-place-1. The die is 415.8 x 199.8 um, the banks stand in a row
with 8 um channels, and the two register files face each other in the middle of
the spine. The grid reaches M9 with each rail's bumps on a 50 um pitch.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - Plan
   * - Synthesized cells (top only)
     - 49,975 (9,807 flops, 215 clock gates)
     - about 16,000
   * - Placed cells (top only)
     - 53,542
     -
   * - Setup WNS / TNS, slow corner
     - -149.3 ps / -20.2 ns
     - -62 ps or better
   * - Hold WNS before the clock tree
     - -1.54 ps
     -
   * - Scan chains
     - 16 of 612 to 613 flops
     - balanced within 2%

The worst paths run from ``core_rst_n`` through the gate that clears
``home_valid`` and ``req_ready`` while the reset is asserted::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: home_valid (output port clocked by core_clk)
                          500.0  500.0 v input external delay
                                 719.3   data arrival time
                         1250.0 1250.0   max_delay
                         -680.0  570.0   output external delay
                                -149.3   slack (VIOLATED)

The reset pin takes 40% of the period as input delay and ``home_valid`` takes
680 ps of output budget, so the path inside has 70 ps, while ``core_rst_n``
enters on the south edge and ``home_valid`` leaves on the north edge. This is a
fault of the reset forcing at these budgets, not of placement, and it is
entered in the design review table. The rest of the failing endpoints (TNS) are
the same forcing paths to the ``req_ready`` bits.

The top is three times the planned size. Most of it is the race table (three
41-bit compare ports over 32 entries), the eight ingress units and the
completion queue. A revision that split the race table and compared reads on a
16-bit key saved only 1.5% and deadlocked under a conflict stress, so it was not
kept. The floorplan check fails the top's utilization target because it counts
the banks' area, so its targets for a level made of blocks are still to be
defined. The top's scan chains have no lockup latches yet. The clock tree,
routing and the other modes were not run.
