Clock tree of top-place-5: hold at the banks' entry lockup latches
==================================================================

``make top-final FLOW_THREADS=8`` was run on from the placement of
top-place-5. It is the first clock tree built with the scan entry latches of
the RTL, and it showed that the flow cannot repair hold at them. Each entry
latch takes its chain straight from a ``scan_in`` port and closes on the
rising edge at its clock leaf, while the port's minimum input delay of 0
counts from the mean register arrival. On the built tree the latches' leaves
came 120 to 130 ps after that mean::

  Startpoint: scan_in[10] (input port clocked by core_clk)
  Endpoint: scan_lockup_entry[10].u_lockup.u_latch
    474.71 v input external delay
    497.41   data arrival time
    606.08 ^ scan_lockup_entry[10].u_lockup.u_latch/CLK (DLLx2_ASAP7_75t_R)
    -120.58   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Try
     - Post-tree script
     - Result
   * - 1
     - as in top-route-13
     - The hold repair stayed at -120.58 ps on the entry latches for 9,750
       iterations (11,647 buffers inserted elsewhere), because the resizer
       leaves latch inputs alone. The run was stopped.
   * - 2
     - buffers ahead of each entry latch up to 30 ps of hold slack
       (commits e2ea2d1, 8b56f81)
     - 104 buffers gave 30.3 to 40.9 ps. The setup repair that follows then
       sized them up to BUFx6f SLVT, because the latches borrow time and
       their inputs stay under the 40 ps setup margin, and the hold repair
       (11,813 buffers elsewhere) ended at -25.0 ps on entry latch 9 (-36.5 ps
       in a report of the saved tree). The run was stopped after the tree.
   * - 3
     - the same buffers and nets marked do-not-touch (commit 695e9d7)
     - stopped at the second buffer of the first latch:
       ``[ERROR ODB-0372] Attempt to disconnect iterm
       scan_lockup_entry\[0\].u_lockup.u_latch/D of dont_touch net
       scan_entry_hold_1_net``
   * - 4
     - the buffers marked as they go in, their nets once every chain is built
     - checked only on a tree saved before any repair, in a session of its
       own: 163 buffers, 163 nets marked, hold slack 53.7 ps at entry latch
       10, no error; the flow run is still to come

The tree of try 2 otherwise repaired setup to 0 ps (504 cells resized, 360
of them threshold swaps, 55 buffers), with 22 endpoints still under the margin,
the worst of them the entry latches' inputs, and the path from entry latch 9 into bank 2
kept +204.7 ps of setup slack after the latch's time borrow.

Not run: global routing and everything after it.
