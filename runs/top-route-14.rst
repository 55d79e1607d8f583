Top layout of the current RTL, through the route ECO
====================================================

``make top-final FLOW_THREADS=12`` was started from a clean top build on the
RTL of commit 5440c1c (early-grant limit 15, snoop queue with ordered
entries), against the bank of bank-route-4. The run was stopped after the route
ECO, so fill, stream-out, views and the top's sign-off of this layout have
not run. The stage stamps keep every saved stage, so
``make top-final FLOW_THREADS=12`` continues from the last one.

Synthesis gave 47,272 logic cells (51,298 with buffers and ties) against the
limit of 48,000. The floorplan check passed with the die at 413.208 x
232.200 um::

  Placed cells 56356, macros 6, SLVT 8.2%, LVT 34.0%, RVT 57.8%
  worst slack max 43.86
  worst slack min -90.34
  check_floorplan: PASS channel widths: 4 banks, channels 8.09, 8.04, 8.04 um, at most 12.0 um
  check_floorplan: PASS scan chains: 16 chains of 605 to 606 flops, 0 flops off the chains, broken none
  check_floorplan: PASS lockup latches: 33 lockup latches, chains ending without one: none

Clock tree
----------

This is the first flow run of the post-tree script with the entry latches'
hold buffers (commit 63c1e97, checked only on a saved tree in top-cts-5). It
put 80 buffers ahead of the 16 entry latches, for hold slack of 31.2 to
34.7 ps before any repair, and the resizer left them alone::

  Scan entry: 80 hold buffers ahead of 16 entry latches
  [INFO RSZ-0040] Inserted 60 buffers.
  [INFO RSZ-0051] Resized 672 instances: 99 up, 0 up match, 0 down, 573 VT
  final |       0 |   11403 |            0 |    +1.2% |  10.040 |   0.000 | scan_lockup_entry[10].u_lockup.u_latch/D
  [INFO RSZ-0032] Inserted 11403 hold buffers.

Setup reached 0 ps against the 40 ps margin, with 41 endpoints under the
margin, the worst at the entry latches' inputs, whose latches borrow time.
Hold ended at +10.0 ps, the worst at entry latch 10.

Global and detailed routing
---------------------------

Global routing ended with no overflow (925,217 um, 25% of the resources).
Its repair left setup at 0 ps against the margin and hold at -28.6 ps after
2,216 s, which the route ECO is to mend, as in earlier layouts.

.. list-table::
   :header-rows: 1

   * - Detailed route iteration
     - Violations
   * - 0
     - 30,988
   * - 1
     - 7,319
   * - 2
     - 5,915
   * - 3
     - 287
   * - 4
     - 13
   * - 5 and 6
     - 1
   * - 7 (stubborn tiles)
     - 0

Detailed routing ended with no violation after 76 minutes, with 800,231 um
of wire. The early iterations' violations were mostly eolKeepOut and spacing
on M2 to M4. The stage times were longer
than in earlier runs because CI dry runs, the sign-off of the bank and the
testbench's seed sweeps ran beside it.

The picture shows the top after global routing, drawn from
``5_1_grt.odb`` by ``flow/common/layout_picture.py``: the four banks in blue
over the spine, scan flops in orange, buffers in green and other cells in
grey. The logic gathers in the spine's lower half between the two register
files.

.. image:: images/snoop_filter_global_route_14.png

Route ECO
---------

The first pass (``6_0_eco``) read the routed top on its own extraction with
the flow's constraints, repaired it and routed 491 nets again to no
violation::

  worst slack max -8.4
  worst slack min -24.2
  Route ECO: 22 slew and 0 load violations
  Route ECO: 220 new or resized cells
  Route ECO: 491 nets to route again, 0 of them left wired by the global router
  eco_result: ... setup +0.0 ps, hold +10.3 ps, 0 slew and 0 load violations

The second pass (``6_0_eco2``), which also repairs the core_clk port skew and
the clock slew, gave 66 registers that capture from the banks' outputs 10 ps
more hold, split one slow clock leaf net, and routed 78 nets again to no
violation::

  Route ECO: 66 registers that capture from the banks' outputs keep 10 ps more hold
  Route ECO: 16 new or resized cells
  Route ECO: 78 nets to route again, 0 of them left wired by the global router
  eco_result: ... setup +0.0 ps, hold +10.1 ps, 0 slew and 0 load violations

These figures are the flow's, on its own extraction and constraints, not
sign-off's.

Bank sign-off
-------------

``make signoff-bank`` (4 threads) ran again in the same build folder, on the
bank of bank-route-4 with the current RTL and bench, and ended::

  SIGNOFF PASS filter_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +92.7 ps and hold +11.6 ps as in bank-route-4, mutants 28 of 30 and 17
of 20, IR 0.22%, workload 499 and pairing change 559 cycles through the
bank's netlist. ``runs/signoff.csv`` holds its figures.

Not run
-------

Fill, stream-out, views and the top's sign-off on this layout, and with them flat timing, the gate-level scan flush, MBIST
and reset runs, the figures and the hand-off package.
