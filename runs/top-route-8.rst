Route ECO of top-route-7 with corrected bank timing views
=========================================================

The RTL is the frozen RTL of commit 12709af. This run is the layout of
top-route-7 up to and including detailed routing. Only the route ECO, fill,
stream-out and the top's views were run again (4 threads), with the flow of
commit 4956eeb and the bank views rewritten from the signed layout of
bank-route-3. It was run to close the flat hold miss of top-route-7.

.. list-table::
   :header-rows: 1

   * - Open item in top-route-7
     - Cause found in the reports
     - Change
   * - Flat timing: hold -5.4 ps at FF from the banks' output registers into
       the top's result stage and MBIST status register, against +5.5 ps for
       the top alone
     - On the worst path the bank's fast view gave 273.6 ps from the clock pin
       to ``result_opcode[1]`` (after the 5% early derate), where the flat
       netlist takes 247.8 ps. The timing model had counted the constraints'
       10 fF output load twice: once in the arrival that it wrote and again
       along the load axis of its table (284.7 ps at the smallest load,
       270.6 ps without the load). It also wrote the output's latest arrival
       at the fast corner as well, where the earliest is 260.5 ps.
     - ``flow/common/write_views.tcl`` writes every view without port loads,
       and moves each clocked arc of the fast view by its output's earliest
       arrival less its latest, measured at the output's driver without
       derates or port delays (326 tables of the bank, by up to 17.5 ps; 934
       of the top, by up to 19.6 ps). The arc above now reads 260.7 ps at FF
       and 499.4 ps at SS (was 528.0 ps). The slow view keeps the latest
       arrivals, for setup.

The view writer is now a flow stage of its own (stage 7 of
``scripts/stage_stamp.py``), so a change to it rewrites the views and keeps
the signed layout's bytes. The bank's layout, netlist and sign-off are those
of bank-route-3.

Full rebuild trial, stopped
---------------------------

Before this run, ``make top-final`` was started from the floorplan with the
new views and the clock-tree hook of commit 4956eeb. That hook aims the
ungated tree's latest register, not its mean, at the mean of all core_clk
registers, and it took out 2 of 15 delay buffers. Placement came out
different from top-route-7 with the new slow view (placed WNS -78.1 ps
against -74.6 ps). The repair after global routing ended at -44.1 ps at
``u_completion_queue.stored[3]`` (TNS -2.09 ns, 84 endpoints), where
top-route-7 reached -5.2 ps. After the tree that path ran from ``home_ready``
at the north edge through four buffers and about 170 ps of wire into the
completion queue (+14.9 ps by estimate). The trial was stopped at global
route. A rerun at 7 threads gave the same placement to the byte, so thread
count did not cause the difference. The layout recorded here keeps
top-route-7's tree, from which the hook at the time took out 1 of 16 buffers.

A rebuild from this commit therefore does not reproduce this layout. It
follows the stopped trial and needs the home-agent input paths closed first.

Route ECO
---------

.. list-table::
   :header-rows: 1

   * - Route ECO, own extraction, flow constraints
     - top-route-7
     - top-route-8
   * - Setup before / after
     - +20.0 / +20.3 ps
     - +20.0 / +20.3 ps
   * - Hold before / after
     - -16.3 / +4.0 ps
     - -16.3 / +4.0 ps
   * - Hold endpoints repaired, hold buffers
     - 10, 9
     - 23, 22 (the MBIST status register and result stage behind the banks)
   * - New or resized cells, nets routed again
     - 57, 134
     - 70, 160
   * - Detailed route
     - 0 violations
     - 0 violations, 44 minutes at 4 threads, 736.5 mm

Sign-off
--------

``make signoff-top`` (9 threads, 39 minutes) ended::

   SIGNOFF OPEN snoop_filter (not signed off): 27 passed; open: mutants, goals

With the corrected fast view, the top's own check now sees the hold of the
banks' output crossings, and they are its worst hold paths.

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-7
     - top-route-8
   * - Setup at SS, worst
     - +15.9 ps (output)
     - +15.9 ps at ``home_payload[71]`` (internal +22.3 ps)
   * - Hold at FF, worst
     - +5.5 ps
     - +4.0 ps, ``u_bank_1/mbist_done[2]`` to ``mbist_status[60]``
   * - Hold at SS, worst
     - +25.1 ps
     - +25.1 ps
   * - Slew pins over 0.32 ns
     - 0, worst 0.258 ns
     - 0, worst 0.258 ns
   * - core_clk port skew at SS
     - 62.47 ps
     - 62.47 ps (the same tree)
   * - Static IR drop, VDD / VSS
     - 1.98% / 1.49%
     - 1.98% at bank 3 / 1.49% at bank 0

The control mutants stay at 13 of 20 and the goal at 498 lookups per bank per
1,000 cycles, as in top-route-7.

Gate-level runs and flat timing
-------------------------------

* ``make scan-flush``, ``make mbist-gate`` and ``make reset-x`` pass on the
  final netlists.
* ``make flat-timing`` passes all 16 checks. Hold at FF is +1.7 ps in func,
  capture and mbist, 2.3 ps below the top alone (it was 10.9 ps below with
  the old views). The worst paths are the banks' MBIST flags into the MBIST
  status register::

     CROSS func FF hold 0.0017 u_bank_2/g_macro[1].u_mbist.fail_addr[3]$_SDFFE_PP0P_/QN mbist_status[95]$_SDFF_PN0_/D
     CROSS func FF hold 0.0020 u_bank_1/g_macro[2].u_mbist.done$_SDFFE_PP0P_/QN mbist_status[60]$_SDFF_PN0_/D

  Setup is +22.3 ps at SS and shift passes.

Measured figures
----------------

``make figures`` meets all 15 targets, with the values of top-route-7 to the
stated digits: idle power 10.0% top and 7.7% slice, scan wire 2.42% top and
2.27% slice, top IR 1.98% at lookups and 1.48% in MBIST, slice IR 2.74% at
1.25 times the load, SLVT 8.3% top and 10.2% slice, top clock skew 182.5 ps
and insertion 536.2 ps at SS.

Not done
--------

The flat hold passes by 1.7 ps, the port skew by 0.03 ps and the top's IR drop
by 0.02%. The full rebuild with the new views was stopped at global route
(above), so the flow of this commit has not produced a routed top. The
home-agent input paths into the completion queue need closing before that
rebuild. The control mutants and the throughput goal are unchanged.

.. image:: images/snoop_filter_routed_8.png
   :width: 400
