Top placement with the resets constrained as asynchronous
=========================================================

top-place-1 failed on the paths from ``core_rst_n`` to the gates that clear
``home_valid`` and ``req_ready``, because the reset carried a 40% input delay
and the outputs their full budgets. The resets are asynchronous at their pins,
so the constraints now give them no input delay and bound each by one period
of its own clock from the pin, which leaves 570 ps for the path from the south
edge to ``home_valid`` on the north edge. The early sign-off checks of every
mode accept this.

The first placement with that change (not kept) then showed ``test_mode``
paths through the reset synchronizers' bypass into every register at
-574.8 ps. ``test_mode`` is set by the tester before a mode starts and is held
by case analysis in every sign-off mode, so the flow's own constraints now give
it ten core periods. The RTL also changed between the runs: each bank has its
own reset synchronizer, and the race check and parking fixes of bench-1 are in.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Placed cells (top only)
     - 53,542
     - 52,966
   * - Setup WNS / TNS, slow corner
     - -149.3 ps / -20.2 ns
     - -144.3 ps / -14.9 ns
   * - Hold WNS before the clock tree
     - -1.54 ps
     - -3.36 ps
   * - SLVT share
     - 12.7%
     - 10.1%

The reset paths now meet. The worst path is inside the issue logic of bank 0,
from the registered request kind through the resource checks to the lookup's
ECC-inject bit::

    Startpoint: g_issue[0].u_issue.pre_kind[1]$_DFF_P_
    Endpoint: g_issue[0].u_issue.lookup_inject[0]$_SDFFCE_PN0P_
                                1329.9   data arrival time
                                1185.6   data required time
                                -144.3   slack (VIOLATED)

That path needs the issue decision split over the pre-issue register and the
issue register, which is the next RTL change of the top. The placed-design
gate also reports that ``check_power_grid`` finds no terminals on VDD and VSS
(PSM-0025): the top's supplies are fed from the bumps, which the check is not
yet given. Its utilization check still counts the banks' area.

The layout picture shows top cells, most of them scan flops of the spine,
spread up the 8 um channels between the banks. The channels need placement
blockages before routing, so that they carry only the routes to the bank pins.
