Route ECO with more hold at the banks' result ports
===================================================

On top-route-12, hold at FF passed by 3.9 ps for the top alone and by 1.6 ps
in flat timing, on paths from the banks' result registers into the result
stage. The top alone times the banks by their fast views, and flat timing
found these paths up to about 8 ps tighter: the route ECO's first pass read
+10.6 ps at ``u_result_stage.owner_valid[2]``, which is +2.8 ps flat. A hold
margin of 20 ps on every path in the second pass cost setup instead
(top-eco-hold-trial).

The route ECO's second pass (commit 56aa5e4) now asks 10 ps more hold of the
registers that capture from the banks' outputs within 30 ps of hold slack: it
raises their clock pins' hold uncertainty from 8 to 18 ps before its hold
repair. This run is ``make top-final`` at 12 threads in a copy of
top-route-12's build folder. The stage stamps removed the results from the
route ECO on, so both passes, fill, stream-out and views ran again from the
filled route of top-route-12, with the flow of commit 56aa5e4. Synthesis to
detailed routing are those of top-route-12 (RTL of commit 8cb18cd). The bank
is the layout of bank-route-3 with its SIGNOFF PASS run of top-route-12's
build folder.

Route ECO
---------

.. list-table::
   :header-rows: 1

   * - Route ECO, own extraction, flow constraints
     - top-route-12
     - top-route-13
   * - First pass: setup / hold / slew violations
     - +1.5 ps / -2.5 ps / 3
     - +1.5 ps / -2.5 ps / 3 (the same)
   * - Second pass: registers given 10 ps more hold
     - none
     - 294
   * - Second pass: endpoints under the hold target
     - 38
     - 197
   * - Second pass: hold buffers / new or resized cells / nets routed again
     - 57 / 76 / 157
     - 217 / 236 / 474
   * - After the second pass: setup / hold
     - +10.9 ps / +8.4 ps
     - +10.8 ps / +8.4 ps (the 294 registers held to 18 ps of uncertainty)

Sign-off
--------

``make signoff-top`` (8 threads) on this layout ended::

   SIGNOFF OPEN snoop_filter (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-12
     - top-route-13
   * - Setup at SS, worst
     - +11.8 ps
     - +11.8 ps (11.753 against 11.771)
   * - Hold at FF, worst
     - +3.9 ps (``u_bank_3/result_snoop_unique`` to
       ``u_result_stage.snoop_unique[3]``)
     - +7.8 ps (``u_tap.data_shift[3]`` to ``u_tap.data_shift[2]``)
   * - Hold at SS, worst
     - +29.4 ps
     - +29.4 ps
   * - Clock slew at TT, at most 60 ps
     - 55.3 ps
     - 55.3 ps at ``u_ring_node.stale_request``
   * - core_clk port skew at SS, at most 62.5 ps
     - 40.2 ps
     - 40.2 ps (33.2 ps at TT)
   * - Static IR drop, VDD
     - 1.54%
     - 1.54%
   * - Routed wire
     - 886.7 mm
     - 887.4 mm
   * - Cells
     - 76,096
     - 76,256

The control mutants (13 of 20, the same seven survivors) and the throughput
goal (498) stay on the pending list. The general mutants are caught 28 of 30,
and line and branch coverage are 99.3% (1,449 of 1,459 lines) and 97.5% (707
of 725 branches). Every other figure of the sign-off report moved by less
than 0.1%.

Gate-level runs and flat timing
-------------------------------

* ``make gatesim`` passes on the final netlists of this build: the scan flush
  of 16 chains (15,169 flops), MBIST through the TAP (18 macros, and the
  planted fault reported), the reset run, and the three negative cases.

* ``make flat-timing`` passes all 16 checks. Hold at FF flat is +7.8 ps in
  func, capture and mbist (+1.6 ps in top-route-12), the same as the top
  alone; the worst path across a bank boundary at FF is now +10.8 ps, from
  ``u_bank_3/result_set[3]`` into ``u_result_stage.again_set[27]``. The
  worst flat hold is +3.4 ps in shift at FF, inside the top, as in
  top-route-12. Setup at SS is +4.6 ps flat, as before: from
  ``g_bank_reset[3].u_bank_reset_sync.stage2`` into bank 2's root clock gate
  enable (+5.0 ps in top-route-12), and +4.7 ps from ``issue_slot[1]`` into
  bank 3's MBIST element register (+4.6 ps in top-route-12).

Measured figures
----------------

``make figures`` on this build meets all 15 targets, each within rounding of
top-route-12. It measures the bank of bank-route-3 and the top of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
     - Slice
     - Target
   * - SLVT share of cells
     - 12.1%
     - 7.4%
     - 9.6%
     - at most 28%
   * - Idle power, standard cells
     - 4.8%
     - 9.7%
     - 7.7%
     - at most 15% of full load
   * - Scan wire
     - 2.09%
     - 2.27%
     - 2.20%
     - at most 3% of routed wire
   * - Static IR drop, lookups / MBIST
     - 0.22% / 0.17%
     - 1.54% / 1.09%
     - 2.20% at 1.25 times the load
     - 0.4%, 2.0%, 3%
   * - Outline
     - 1.60:1 at 53.9% (55.5% routed)
     - channels 8.1 um
     -
     - 1.6:1 at 54%, channels at most 12 um
   * - Clock skew / insertion at SS
     - 56.9 ps / 366.5 ps
     - 202.8 ps / 587.3 ps
     -
     - recorded

The scan flush traced 16 chains of 947 to 949 flops, each a bank chain of 351
or 352 flops and a top segment of 596 or 597.

Reading the final netlist for the flat setup path showed that synthesis
merged the four banks' reset synchronizers into one, named
``g_bank_reset[3].u_bank_reset_sync``, whose flops the repairs later cloned.
The RTL places a synchronizer beside each bank, and the specification gives
each bank its own. The merged ones compute the same reset, so the netlist was
not changed. The merge holds for top-route-12 as well and was first noted in
top-route-4.

A second ``make top-final`` at 12 threads in a copy of top-route-12's build
folder (handoff-1) gave a final netlist and DEF byte for byte equal to this
run's.

Decision
--------

This layout replaces top-route-12 as the recorded layout: the committed flow
builds it, its verdict is the same, and its hold margin at FF rises from 3.9
to 7.8 ps for the top alone and from 1.6 to 3.4 ps flat, with setup and every
clock figure unchanged.

.. image:: images/snoop_filter_routed_13.png
   :width: 400
