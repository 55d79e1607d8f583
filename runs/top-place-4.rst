Top placed from the repaired RTL
================================

The top was synthesized and placed from the repaired RTL of commit 717ddba
against the views of bank-route-4, to see the cost of the repairs in cells and
placed timing and to check the new scan entry latches in the stitched chains.
The run used ``make top-place FLOW_THREADS=6``. It is a trial at a thread
count other than the recorded top's 12, so it is not a layout of record, and
it went no further than placement.

Synthesis gave 47,915 logic cells (52,218 with buffers and ties) against the
limit of 48,000, 21 more than top-route-12's 47,894. The same RTL without the
arbiter's second pointer (commit e12488a) gave 47,077 in a synthesis of its
own, so about 800 cells of this run's figure are the synthesis's own spread
rather than the ten flops per bank of that change. The placed report and the
floorplan check ended::

  Placed cells 56971, macros 6, SLVT 7.2%, LVT 33.3%, RVT 59.5%
  worst slack max 6.79
  worst slack min -90.02
  check_floorplan: PASS channel widths: 4 banks, channels 8.09, 8.04, 8.04 um, at most 12.0 um
  check_floorplan: PASS scan chains: 16 chains of 604 to 605 flops, 0 flops off the chains, broken none
  check_floorplan: PASS lockup latches: 33 lockup latches, chains ending without one: none
  check_floorplan: all checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-12 (placed)
     - top-place-4
   * - Logic cells synthesized
     - 47,894
     - 47,915
   * - Placed setup WNS (ideal clocks, SS)
     - +5.5 ps
     - +6.8 ps
   * - Top flops per chain segment
     - 596 or 597
     - 604 or 605
   * - Lockup latches
     - 17
     - 33 (16 of them lead the scan inputs into the banks)

The 16 new latches are the RTL's ``scan_lockup_entry`` instances, so the
stitch added the same 17 as before. The placed hold figure is before the clock
tree and means nothing yet. Not run: the clock tree, routing, the route ECO,
sign-off, and the gate-level scan flush through the new latches, whose
negative case in ``scan-flush-bad`` therefore has not been seen to fail on a
real netlist yet.

.. image:: images/snoop_filter_placed_4.png
   :width: 600
