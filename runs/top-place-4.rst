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
tree and means nothing yet.

``make gatesim-placed`` wrote the placed top's netlist, and ``make
scan-flush-bad`` with it and the bank's final netlist traced all 16 chains
(``scan trace: PASS, 16 chains, 15303 flops``, ``0 lockup latch faults``,
chain 9 with 956 flops and 3 latches). On the copy whose chain 9 bypasses its
entry latch the trace failed as it must::

  make bad: chain 9 enters its bank from net579, past scan_lockup_entry[9].u_lockup.u_latch
  scan trace: ERROR chain 9: no latch ahead of u_bank_2/l1_tag[13]$_DFFE_PP_, where the chain enters u_bank_2

The same target's flush of the cut copy (zero-delay gate-level shift of
400 bits through every chain) failed on chain 5 alone, as it must, and the
other 15 chains shifted through their entry latches with the lengths and
parities of the trace::

  scan flush: chain  5 FAILS, 196 of 400 bits wrong; it shifts in 956 cycles with parity 0, the trace says 957 with parity 1
  scan flush: chain  9 passes, 400 bits through 956 flops in 956 cycles, parity 0

Not run: the clock tree, routing, the route ECO, sign-off, and ``make
scan-flush`` on the unbroken placed netlist (its chain 5 alone was left out of
the flush above).

.. image:: images/snoop_filter_placed_4.png
   :width: 600
