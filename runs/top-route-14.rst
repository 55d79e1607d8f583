Top layout of the current RTL
=============================

``make top-final FLOW_THREADS=12`` was started from a clean top build on the
RTL of commit 5440c1c (early-grant limit 15, snoop queue with ordered
entries), against the bank of bank-route-4. The run was stopped after the
route ECO and continued from its saved stages in a later session: fill,
stream-out and views ran with the flow of commit 6316642, sign-off found three
faults, and the final ECO of commit 0f28704 (below) mended them on the routed
database, after which fill, stream-out and views ran again.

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

First sign-off of the top
-------------------------

After fill, stream-out and views, ``make signoff-top`` (11 threads) ended::

  SIGNOFF FAIL snoop_filter (not signed off): 24 passed; failed: grid, ir, clocks; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record

* grid: 168 supply pins on no net of their kind, the VDD and VSS pins of the
  84 hold buffers (``scan_entry_hold_*``) that the post-tree script puts
  ahead of the scan entry latches. The script keeps them from the resizer
  (do not touch), and ``global_connect`` skips kept cells (ODB-0383 in every
  later stage's log).
* ir: the same 84 cells, whose current can't be counted with their supply
  pins on no net.
* clocks: core_clk port skew 67.2 ps at SS against 62.5 ps in func, capture
  and mbist, at ``scan_lockup_entry[0]`` to ``[3]`` (4 of 1,213 port
  registers). The entry latches behind ``scan_in`` are negative latches,
  counted at their falling edge, which the tree delivers later than the
  rising one, and latches 0 to 3 hang on a leaf at the die's south-west
  corner behind three wire repeaters. The route ECO's skew repair leaves the
  scan ports out and delays early groups only, so nothing had looked at
  them.

Every other check passed: setup 0.0 ps at SS (the entry latches, which
borrow time) and hold +10.6 ps at FF, DRC 0, LVS, gate-level bench runs,
clock slew 55.9 ps at TT. The record of this run in ``runs/signoff.csv`` was
taken back, since the layout changed after it.

Final ECO
---------

``flow/common/final_eco.tcl`` (commit 0f28704) runs after the route ECO's
second pass on its result and extraction, and neither moves a cell nor
routes a net again:

* it releases the kept cells for one ``global_connect`` and keeps them again;
* it takes each core_clk port register's latency as the constraints' clock
  arrival helper takes it (at the active edge, midway between the earliest
  and latest arrival), and swaps the clock buffers above each register
  later than 52 ps to SLVT of the same footprint, leaf first, while no port
  register ends earlier than 52 ps.

Its first form counted the scan outputs' end latches and ``scan_en`` as
port paths (9,648, then 1,229 registers) and was stopped before fill each
time; the committed form leaves out ``scan_en`` and the scan outputs, which
``scan_en`` gates off outside shift, and counts 1,213 port registers, the
number sign-off gives::

  Final ECO: 168 supply pins on no net before, 0 after, 84 kept cells released for the connection
  Final ECO: 1213 core_clk port registers, mean 525.7 ps, latest +67.2 ps, earliest -26.7 ps
  Final ECO: round 0 swapped 3 clock buffers, mean 525.7 ps, latest +62.4 ps, earliest -26.7 ps
  Final ECO: round 1 swapped 2 clock buffers, mean 525.6 ps, latest +58.0 ps, earliest -26.5 ps
  Final ECO: round 2 swapped 1 clock buffers, mean 525.5 ps, latest +53.1 ps, earliest -32.1 ps
  Final ECO: round 3 swapped 1 clock buffers, mean 525.4 ps, latest +49.7 ps, earliest -38.6 ps
  worst slack max 0.0
  worst slack min 9.1
  Final ECO: 0 slew and 0 load violations

The seven buffers are the leaves of the entry latches 0 to 3 and 8 to 15
(``clkbuf_leaf_27`` and ``clkbuf_leaf_21`` of ``core_clk_regs``), a leaf and
a branch of bank issue unit 0's gated tree, and three buffers of the
register tree's upper levels (``clkbuf_0``, ``clkbuf_1_0_0`` and
``clkbuf_2_0_0`` of ``core_clk_regs``), all from LVT to SLVT. The last of
them moves every register below it, which the earliest port register shows
(-32.1 to -38.6 ps). Fill, stream-out and views then ran again from the
result.

The post-tree script still adds its hold buffers with their supply pins on
no net; this step connects them afterwards. Connecting them in the script
itself would change the clock tree stage's inputs and rerun the layout from
the clock tree.

Sign-off
--------

``make signoff-top`` (11 threads) on the result ended::

  SIGNOFF OPEN snoop_filter (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Before the final ECO
     - After it
   * - Supply pins on no net
     - 168
     - 0
   * - core_clk port skew at SS / TT / FF, at most 62.5 ps
     - 67.2 ps at SS (4 of 1,213 over)
     - 49.7 / 49.3 / 52.0 ps
   * - Setup at SS, worst
     - 0.0 ps
     - 0.0 ps, ``scan_in[0]`` to entry latch 0, which borrows time
   * - Hold at FF, worst
     - +10.6 ps
     - +10.6 ps, ``g_ingress[4].u_ingress.queue_tag[239]`` to
       ``g_issue[3].u_issue.check_tag[22]``
   * - Hold at SS, worst
     - +21.5 ps
     - +21.5 ps
   * - Clock slew at TT, at most 60 ps
     - 55.9 ps
     - 55.9 ps at ``u_tap.data_shift[8]``
   * - Static IR drop, VDD / VSS
     - not counted
     - 1.58% (11.0 mV at the staging RAM) / 0.96%
   * - Routed wire, placed cells, DRC
     - 798.6 mm, 73,211, 0
     - 798.6 mm, 73,211, 0

The setup of 0.0 ps is that of the four entry latches behind ``scan_in[0]``
to ``[3]``, whose data arrives after they open (the hold buffers ahead of
them) and which borrow time. Read in an OpenSTA session on sign-off's own
database and SS extraction (not a sign-off figure), the path on through
latch 0 into bank 0 has +349.7 ps, the worst edge-triggered register is
``g_snoop_port[1].u_port.snp_payload[25]`` at +10.1 ps and the worst output
``home_payload[27]`` at +94.2 ps. Mutants: general 28 of 30, control 13 of
20 (the same seven survivors), line and branch coverage 99.3% and 97.9%.
``runs/signoff.csv`` holds the figures of this run.

Gate-level runs and flat timing
-------------------------------

* ``make scan-flush``, ``make mbist-gate`` and ``make reset-x`` pass on the
  final netlists: 16 chains of 957 to 959 flops (a bank chain of 352 or 353
  and a top segment of 605 or 606) traced and flushed, 18 macros through the
  TAP with the planted fault reported, and every output known for 600
  cycles after the reset.

* ``make flat-timing`` fails 5 of its 16 checks::

    func     SS     setup      -5.8        -5.8       0.0      -5.8       92.7  MISS
    func     FF     hold       -0.4        -0.4      10.6     -11.0       11.6  MISS
    capture  FF     hold       -0.4        -0.4      10.6     -11.0       11.6  MISS
    mbist    SS     setup      -5.8        -5.8       0.0      -5.8       92.7  MISS
    mbist    FF     hold       -0.4        -0.4      10.6     -11.0       11.6  MISS

  The setup miss runs from ``g_bank_reset[3].u_bank_reset_sync.stage2`` in
  the top into bank 3's root clock gate enable (the same path as the worst
  flat setup of top-route-13, +4.6 ps there). Its top part holds three hold
  buffers and a 99.2 ps repeater (``wire18910``, BUFx16f at RVT), and the
  synchronizer's leaf is clocked at 549.9 ps. The hold miss lies inside
  bank 0, on the scan hop from ``l1_tag[20]`` to ``wake`` (SI pin, timed in
  func as well): flat, with the top's ``macro_clkbuf_0`` driving the bank's
  core_clk pin, the launch branch's first buffer in the bank takes 115.2 ps
  and the capture branch's 126.9 ps, and 8.9 ps of reconvergence credit
  remain. The bank alone gives 11.6 ps as its worst hold; this path's own
  slack in the bank alone was not read. The top alone times the bank by its
  views and can't see a path inside it. Neither miss is mended in this
  layout.

Measured figures
----------------

``make figures`` on this build meets all 15 targets. It measures the bank of
bank-route-4 and the top of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
     - Slice
     - Target
   * - SLVT share of cells
     - 10.4%
     - 7.7%
     - 9.0%
     - at most 28%
   * - Idle power, standard cells
     - 4.6%
     - 11.6%
     - 8.6%
     - at most 15% of full load
   * - Scan wire
     - 2.30%
     - 2.45%
     - 2.38%
     - at most 3% of routed wire
   * - Static IR drop, lookups / MBIST
     - 0.22% / 0.17%
     - 1.58% / 1.11%
     - 2.24% at 1.25 times the load
     - 0.4%, 2.0%, 3%
   * - Outline
     - 1.607:1 at 53.9% (55.5% routed)
     - channels 8.1 um
     -
     - 1.6:1 at 54%, channels at most 12 um
   * - Clock skew / insertion at SS
     - 72.5 ps / 352.6 ps
     - 167.8 ps / 525.4 ps
     -
     - recorded

The synthesized netlist merges the four banks' reset synchronizers into one
(``g_bank_reset[3].u_bank_reset_sync``), as in earlier layouts; the merged
ones compute the same reset.

Hand-off
--------

``make handoff`` built the package from this layout (26 files listed in
``MANIFEST.txt``); its resolved constraints of the four modes time the top
alike (func, capture and mbist setup +0.00 ps and hold +21.49 ps at SS, shift
+484.28 ps and +19.08 ps). ``make handoff-bad`` refused a package without
chain tables, and ``make survivors-bad`` failed both planted copies, as they
must.

Decision
--------

This layout replaces top-route-13 as the recorded layout: it is the layout
of the current RTL, built by the committed flow, and its sign-off verdict is
the same (SIGNOFF OPEN, mutants and goals). Its flat timing misses by 5.8 ps
of setup and 0.4 ps of hold, where top-route-13 passed; both misses are open.

.. image:: images/snoop_filter_routed_14.png
   :width: 400
