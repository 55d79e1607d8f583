Bank placement, first pass and forward move
===========================================

The bank (WAYS 8) was taken through synthesis, floorplan and global placement
with scan flops swapped in, Yosys clock gates, 5% derates, the 10% macro derate
and 35 ps setup uncertainty, all at the slow corner with ideal clocks. The
outline is 96.8 x 154.4 um (aspect 1.6) with the four macros in two facing
pairs against the north edge.

The first run met timing with margin. Every one of its worst paths started at
the single ``l3_forward`` register, which selected the forwarded update in
about 330 way-slice multiplexers and cost 200 to 250 ps of buffering before the
tag compare::

    Startpoint: l3_forward$_DFFE_PP_
    Endpoint: g_macro[3].u_slice.update_tag[33]$_SDFFCE_PP0P_
        75   59.8   88.0   81.1  243.1 ^ place2858/Y (BUFx10_ASAP7_75t_L)
        21   15.8   69.3   65.2  308.3 ^ place2857/Y (BUFx3_ASAP7_75t_L)
                                  99.4   slack (MET)

The forward was moved from the L3 input to the L2 register input. A lookup two
cycles behind an update of its set now loads the update register into its L2
registers in place of the macro data, so L3 compares ready entries and the
select fan-out leaves the compare path. The forward is still a single-cycle
path, with no stall and no timing exception. Invalid entries are now cleared
after the update register, and the lowest-set-bit searches use a prefix OR in
place of a carry chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-place-1
     - bank-place-2
   * - Synthesized cells
     - 16,297
     - 15,582
   * - Placed cells (no taps or macros)
     - 16,220
     - 15,411
   * - Placed utilization
     - 54.2%
     - 54.1%
   * - Setup WNS / TNS, slow corner
     - +99.4 ps / 0
     - +173.6 ps / 0
   * - Hold WNS before the clock tree
     - -0.13 ps
     - +0.04 ps
   * - SLVT share of cells
     - 15.3%
     - 15.5%

The worst path of bank-place-2 runs from the macro data through the SEC-DED
syndrome tree and correction into the walk's mover flags (+173.6 ps). Both runs
had 4 scan chains of 351 to 352 flops. The clock tree, routing and the
shift-mode timing were not run. Placement was run once for each netlist, so the
spread between seeds is not known.
