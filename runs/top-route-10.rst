Full rebuild of the top with the committed flow
================================================

The RTL is the frozen RTL of commit 12709af. This run is the first routed top
that the committed flow has built by itself, from synthesis to GDS and views,
with ``make top-final`` at 12 threads (commit 4e1b90d). It takes in the
corrected timing views and the clock-tree hook of commit 4956eeb and the
second M8 strap of commit 15b999b, which top-route-8 and top-route-9 only
carried in part. The synthesized netlist was taken over from build B (below),
whose synthesis inputs are the same byte for byte, so the stage stamps kept it;
every later stage ran in this build. The bank is the layout of bank-route-3: its fill, stream-out
and views were run again by the same make command, because the stage stamps
of that build folder predated the view stage, and ``make signoff-bank`` on
it ends SIGNOFF PASS, 27 passed.

Home agent's side of the completion queue
-----------------------------------------

The stopped rebuild before top-route-8 (build B) missed by 44.1 ps after
global routing, from ``home_ready`` into the completion queue's count. Global
placement had left the queue's output register, count and pointers beside its
entries at the east end of the spine, at (324, 59) um, about 110 um east of
the channel that carries the home agent's wires down between banks 1 and 2.
``home_ready`` came down that channel and then east, through four buffers and
about 185 ps of buffered wire, before the count's nine gates.

``flow/snoop_filter/post_global_place.tcl`` now gathers, after global
placement, the cells that ``home_ready`` reaches before a register, those
registers, and the gates between the output registers and the home agent's
outputs: 682 cells, 85 of them registers. They move under the channel, at the
spine's top edge, with their spread scaled to a quarter, and detailed
placement legalizes them. The first trial moved only the input cone, and the
output inverters and buffers stayed 100 um east (placed WNS -162.2 ps at
``home_payload[66]``); the run recorded here moves both.

.. list-table::
   :header-rows: 1

   * - Setup WNS (flow constraints, SS)
     - Build B
     - top-route-10
   * - Placed, ideal clocks
     - -78.1 ps, TNS -1.45 ns
     - -73.0 ps at ``u_completion_queue.stored[4]``, TNS -0.21 ns
   * - After the clock tree's repair (estimate)
     - -44.6 ps
     - +2.2 ps
   * - After the global route's repair (estimate)
     - -44.1 ps
     - +27.9 ps

Global routing ended with no overflow (929.8 mm estimated). Its hold repair
stopped at -34.3 ps at FF (TNS -3.34 ns), on scan inputs of gated registers
fed from the ungated ingress registers. The clock-tree hook of commit 4956eeb
took out 2 of the ungated tree's 15 delay buffers (1 of 16 in top-route-7),
which clocks those launching registers earlier; the repair's stop was not
traced further. The hold buffers after the tree rose to 11,805 (8,520 in
top-route-5). Detailed routing ended with 0
violations in 38.5 minutes.

Route ECO
---------

The ECO ran three times on the same detailed route. Each finding went into
the flow before the next:

* The first run read the constraints before the extracted wires. The port
  budgets count from the register nearest the mean clock arrival, which the
  constraints choose when they are read, so the ECO chose it on unextracted
  wires. That register was clocked about 60 ps after the extracted mean, and
  the ``home_ready`` paths read -16.6 ps where sign-off's order gives them
  slack. ``flow/common/route_eco.tcl`` now reads the parasitics first, as
  sign-off does. The worst setup path was then internal, -9.4 ps from
  ``ack_channel[1]`` into the staging buffer's retire index, through RVT
  cells, and the ECO did not repair setup. It now repairs setup to a 10 ps
  margin by threshold swaps, sizing and pin swaps only, so it adds no net
  that is timed by estimate.
* The second run left six loads over the 320 ps slew limit, the same six as
  before it (worst 530 ps at a BUFx16f fed by a BUFx3 over 66 um and 48 fF).
  The ECO's ``repair_design`` times nets by wire load model in that session
  and did not see them. ``flow/common/slew_eco.tcl`` now reads the slews on
  the extracted wires, gives each such net a BUFx12f driver when its driver
  is a smaller buffer or inverter, and a BUFx12f halfway to its slow loads
  when one stands more than 30 um away.
* The third run is the layout recorded here.

.. list-table::
   :header-rows: 1

   * - Route ECO, own extraction, flow constraints
     - Before
     - After
   * - Setup WNS at SS
     - -9.4 ps
     - +12.1 ps
   * - Hold WNS
     - -31.2 ps
     - +10.4 ps
   * - Loads over the slew limit
     - 6
     - 0
   * - Repairs
     -
     - 81 buffers for slew and load by estimate; 2 stronger drivers and 4
       buffers for the extracted slews; 5 cells resized for setup; 529 hold
       buffers (629 new or resized cells, 1,227 nets routed again)
   * - Detailed route
     - 0 violations
     - 0 violations, 26.5 minutes at 12 threads, 805.5 mm

Sign-off
--------

``make signoff-top`` (9 threads, 48 minutes) on this layout ended::

   SIGNOFF FAIL snoop_filter (not signed off): 26 passed; failed: clocks; open: mutants, goals

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-8 (recorded layout)
     - top-route-10
   * - Setup at SS, worst
     - +15.9 ps
     - +12.1 ps
   * - Hold at FF, worst
     - +4.0 ps
     - +5.5 ps
   * - Hold at SS, worst
     - +25.1 ps
     - +30.1 ps
   * - Slew pins over 0.32 ns
     - 0
     - 0
   * - core_clk port skew at SS
     - 62.47 ps against 62.5 ps
     - 47.1 ps (``u_completion_queue.transfer_seen`` at 579.3 ps against the
       mean of 532.2 ps)
   * - Static IR drop, VDD / VSS
     - 1.98% / 1.49%
     - 1.54% at the staging register file / 0.98% at bank 0
   * - Clock slew at TT, at most 60 ps
     - 51.4 ps
     - 65.1 ps at ``u_tap.data_shift[80]``, 16 of 9,808 clock pins over
   * - Routed wire, cells after the ECO
     - 736.5 mm, 69,542
     - 805.5 mm, 71,819

The one failing check is the TAP clock's slew at TT. The leaf buffer
``clkbuf_4_12__f__47154_`` (BUFx8) at (258, 70) um drives ten of the TAP's
data shift registers, which stand 25 to 42 um west of it at the spine's top
edge, at 21.7 fF. They stand among the rows where the completion queue's home
side was gathered; whether the move pushed them there was not traced. Hold,
port skew and IR pass with wider margins than in top-route-8, and setup with a
narrower one. The control mutants (13 of 20) and the throughput goal (498)
are as before.

Since the verdict is FAIL and that of top-route-8 is OPEN, top-route-8 stays
the recorded layout, and the figures of this run are not in
``runs/signoff.csv``.

Gate-level runs and flat timing
-------------------------------

* ``make scan-flush`` (16 chains, 15,169 flops), ``make mbist-gate`` (18
  macros, and the planted fault at macro 6, address 90, reported) and
  ``make reset-x`` pass on the final netlists.

* ``make flat-timing`` passes all 16 checks on this layout. Setup at SS is
  +12.1 ps, as for the top alone. Hold at FF is +4.2 ps in func, capture and
  mbist (top-route-8: +1.7 ps), 1.3 ps below the top alone, on the banks'
  result and MBIST flags into the result stage and MBIST status register::

     CROSS func FF hold 0.0042 u_bank_2/result_valid$_SDFF_PP0_/QN u_result_stage.valid[2]$_SDFF_PN0_/D

Measured figures
----------------

``make figures`` on this build meets all 15 targets: idle power 9.4% top and
7.5% slice (top-route-8: 10.0% and 7.7%), scan wire 2.37% top and 2.25%
slice, top IR 1.54% at lookups and 1.09% in MBIST, slice IR 2.20% at 1.25
times the load (2.74%), SLVT 8.8% top and 10.4% slice, top clock skew 142.9 ps
and insertion 532.2 ps at SS.

Not done
--------

* The TAP clock's slew at TT fails. Two ways are open and neither was run:
  keep the TAP's data shift registers out of the rows that the home side is
  gathered into (as its done synchronizers are already gathered beside its
  state registers), or let the route ECO split long clock leaf nets (its
  ``clock`` repair, which is not on by default).
* Placed WNS is -73.0 ps against the placement target of -62 ps.
* The hold repair after global routing stopped at -34.3 ps at FF on scan
  inputs from the ungated ingress registers. The route ECO closed them with
  529 hold buffers.
* The control mutants and the throughput goal are unchanged.

.. image:: images/snoop_filter_routed_10.png
   :width: 400
