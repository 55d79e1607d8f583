Run records
===========

Each run that decided something has a record beside this page. Figures are at
the slow corner (SS, 0.63 V, 100 C) with ideal clocks unless a record says
otherwise. Hold is before the clock tree. Routing, DRC and the other modes
were not run yet, so their columns are empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - bank-synthesis-ways
     - bank
     - synthesis at WAYS 8, 10, 12
     -
     -
     -
     -
     -
     - 15,550 / 20,313 / 26,086
     - 7,510 / 9,480 / 11,500
   * - bank-place-1
     - bank
     - global placement
     - +99.4
     - 0
     - -0.13
     -
     -
     - 16,220
     - 7,852
   * - bank-place-2
     - bank
     - global placement
     - +173.6
     - 0
     - +0.04
     -
     -
     - 15,411
     - 7,796
   * - top-place-1
     - top
     - global placement
     - -149.3
     - -20.2
     - -1.54
     -
     -
     - 53,542
     - 68,494 (with banks)
   * - top-place-2
     - top
     - global placement
     - -144.3
     - -14.9
     - -3.36
     -
     -
     - 52,966
     - 68,169 (with banks)
   * - top-place-3
     - top
     - global placement
     - -113.5
     - -17.9
     - +8.03
     -
     -
     - 57,324
     - 68,368 (with banks)
   * - bench-1
     - top
     - RTL testbench
     -
     -
     -
     -
     -
     -
     -
   * - bench-2
     - top
     - RTL testbench and mutants
     -
     -
     -
     -
     -
     -
     -

The CI build of every landing repeats the bank through global placement; its
figures are printed in the CI log and are not recorded here.
