Top grid with a second M8 strap for each rail (trial, not adopted)
==================================================================

The RTL is the frozen RTL of commit 12709af. This run is top-route-8 with its
grid drawn again: ``flow/snoop_filter/regrid_routed.tcl`` removed the supply
wires and bump pins of the routed layout (after the route ECO), drew the grid
and bumps of commit 15b999b, and the flow's finish stage filled and streamed
it out again, followed by the views (8 threads). No signal wire and no cell
changed. The top routes its signals up to M7 only, and the script stops on a
signal wire on M8 or M9. Run once with M7 added to the list on
top-route-8's layout, it stopped as it should (``FLW-0931 Regrid: net _02261_
is routed on M7``).

.. list-table::
   :header-rows: 1

   * - Open item in top-route-8
     - Cause found in the reports
     - Change
   * - Top IR drop 1.98% on VDD against 2.0%, at bank 3 (363.5, 152.1 um)
     - The drop analysis draws each bank's current at the bank's centre.
       Bank 3's centre lies 24 um from the nearest VDD bump column (banks 0
       to 2: 11, 15 and 19 um), so its current ran along one 2 um M8 strap
       for each rail every 50 um to the VDD M9 straps.
     - ``flow/snoop_filter/pdn.tcl`` adds a second M8 strap for each rail
       every 50 um, 12.5 um from the first. M8 carries no signal at the top.
       The bump pins stay as they were (96 VDD, 125 VSS), because the new
       straps cross no pad of their own rail.

Before the run, the same grid was drawn on top-route-8's final layout and only
``signoff run --only ir`` was run on it: 1.54% on VDD (now at the staging
register file) and 0.89% on VSS.

Sign-off
--------

``make signoff-top`` (10 threads, 36 minutes) ended::

   SIGNOFF FAIL snoop_filter (not signed off): 26 passed; failed: clocks; open: mutants, goals

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-8
     - top-route-9
   * - Static IR drop, VDD
     - 1.98% at bank 3
     - 1.54% at the staging register file
   * - Static IR drop, VSS
     - 1.49% at bank 0
     - 0.98% at bank 0
   * - core_clk port skew at SS
     - 62.47 ps (mean 536.2 ps)
     - 62.80 ps against 62.5 ps (mean 535.9 ps), failed in func, capture
       and mbist
   * - Setup at SS / hold at FF, worst
     - +15.9 / +4.0 ps
     - +15.7 / +4.2 ps

The latest port register, a snoop port's valid flag, still arrives at
598.7 ps at SS. The mean that the check measures against moved 0.3 ps
earlier (535.9 against 536.2 ps), most likely through the new straps'
coupling to clock wires on M7, which was not traced. Top-route-8 had passed by
0.03 ps.
The failure comes from that thin margin, which only a new clock tree widens.
The clock-tree hook of commit 4956eeb aims the ungated tree's latest register
at the mean, and it ran only in the stopped rebuild of top-route-8. Every
other check passes or is open as before. The gate-level scan flush, MBIST and
reset runs pass on this layout. Flat timing and the measured figures were not
run.

Decision
--------

top-route-8 stays the recorded layout. The grid change stays in the flow for
the next rebuild, which also builds a new clock tree. This run's sign-off
figures are not entered in ``runs/signoff.csv``.
