Top placed from the RTL with ordered snoops and grants ahead of turn
=====================================================================

The top was synthesized and placed from the RTL of the snoop queue's ordered
entries and the arbiter's grants ahead of turn (top-arbiter-turns), against
the views of bank-route-4, with ``make top-place FLOW_THREADS=8``. The layout
continues from this placement at the same thread count.

Synthesis gave 47,161 logic cells (51,144 with buffers and ties) and 9,931
registers, against the limit of 48,000 (top-place-4: 47,915). The placed
report and the floorplan check ended::

  Placed cells 55938, macros 6, SLVT 8.4%, LVT 33.8%, RVT 57.8%
  worst slack max 29.33
  tns max 0.00
  worst slack min -90.52
  check_floorplan: PASS channel widths: 4 banks, channels 8.09, 8.04, 8.04 um, at most 12.0 um
  check_floorplan: PASS scan chains: 16 chains of 604 to 605 flops, 0 flops off the chains, broken none
  check_floorplan: PASS lockup latches: 33 lockup latches, chains ending without one: none
  check_floorplan: all checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-4
     - top-place-5
   * - Logic cells synthesized
     - 47,915
     - 47,161
   * - Placed cells
     - 56,971
     - 55,938
   * - Placed setup WNS (ideal clocks, SS)
     - +6.8 ps
     - +29.3 ps
   * - Top flops per chain segment
     - 604 or 605
     - 604 or 605

The worst setup path now runs from ``core_rst_n``, under its 1,250 ps maximum
delay, into the snoop queue's ``reserve_ok`` register. The placed hold figure
is before the clock tree and means nothing yet.

Not run here: the clock tree, routing, the route ECO and sign-off.

.. image:: images/snoop_filter_placed_5.png
   :width: 600
