Bank routed to GDS
==================

The bank was taken from placement through the clock tree, routing to M6,
filler, extraction and GDS, and its views were written one corner a session
without port drivers. Two routed runs were signed off in every mode.

The first routed run (bank-route-1a) failed two checks. The slew limit of
0.32 ns was broken on 30 pins of one long net (0.335 ns), because repair had
left no margin for the routed parasitics. The lookup workload dropped 0.54%
on VSS against the bank's 0.4% share, all of it on the rail of the standard
cell row beside the macros: the macro grid's halo of 1.08 um had cut that row's
rails from their vias, so the row was fed along its 18 nm M1 rail alone. Repair
now keeps 20% slew and load margin, and the macro grid has no halo.

The clock tree first failed hold repair (RSZ-0060, hold -254 ps at the macros'
write data). The directory macros' clock pins are at their north edge, about
135 um from the registers that drive them, and a register leaf stretched to
them arrived 226 ps late. Each macro pin is now fed from a buffer beside it,
whose input is moved up the register tree until the macro is clocked with the
mean register arrival. Hold repair then needed 730 buffers.

The second run (bank-route-1b) passed every check of the sign-off command but
two. The mutation check catches 18 of 30 general mutants in the bank's RTL
(at least 85% needed) and 80% of the control mutants, and the run had not been
recorded yet. Both are listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-1b
   * - Setup slack, worst mode (SS)
     - +54.1 ps
   * - Hold slack, worst mode (FF)
     - +11.8 ps
   * - Clock latency / skew (SS)
     - 363 ps / 59 ps
   * - Placed cells / logic cells
     - 17,809 / 14,001
   * - Utilization
     - 55.8%
   * - Static IR drop (lookup workload, TT)
     - 0.369% (limit 0.4%)
   * - Power (lookup workload, TT)
     - 30.2 mW, of which macros 28.0 mW
   * - DRC, LVS, router markers
     - 0, clean, 0
   * - Wire length
     - 165 mm

.. image:: images/filter_bank_routed.png

A third run (bank-route-2) changed only the scan stitch, which now orders each
chain by clock branch so that neighbours on a chain share a branch of the tree.
It gave setup +48.9 ps and hold +11.2 ps, 2,274 um2 of cells against 2,328, and
the same verdicts: every check passes except mutants and the record. With the
testbench of bench-3 its mutation check catches 27 of 30 general and 17 of 20
control mutants, and the run was recorded in ``runs/signoff.csv``. It is the
bank that the top was placed with. The project's figure scripts measured it at
12.1% SLVT cells, 2.07% of the routed wire in scan connections (3.34 of
161.3 mm) and 55.5% utilization. In the lookup workload's steady-state window
it draws 31.8 mW (29.2 mW in the macros) and drops 0.42%, over the bank's 0.4%
share; the idle run's standard cells draw 0.128 mW, 4.8% of their 2.671 mW at
full load. Sign-off now counts the same window and finds the worst drop
(0.418% on VDD) at macro_clkbuf_0, the BUFx12f that feeds a directory macro's
clock from the core's north row, so its IR check on this bank is listed as a
miss.

The picture shows the routed bank: the four directory macros in blue across
the north, scan flops in orange, filler in grey. The deck ran on 36 of the
die's 160 windows, as the sign-off command samples them, and 11,758 markers in
rules that stock blocks break too were not judged. The typical-only macro views
make every macro path an estimate.
