Completion queue count formed ahead of home_ready, full rebuild of the top
==========================================================================

This run is a full rebuild of the top by ``make top-final`` at 12 threads,
from synthesis to GDS and views, on the RTL of commit 8cb18cd. Synthesis to
detailed routing and the route ECO's first pass ran with the flow of commit
7aa25b8, whose inputs to those stages the later flow keeps unchanged (the
stage stamps match, and the first pass runs the same commands). The ECO's
second pass, fill, stream-out and views ran with the flow of commit 023e8a6.
The first pass ran twice on this build and repeated exactly. The route ECO
was then run once more by ``make top-eco`` at 12 threads with the flow of
commit 1da31e6, in a new build folder from the filled route: both passes gave
databases byte for byte equal to the recorded ones. The bank is the
layout of bank-route-3, and ``make signoff-bank`` on this build folder ends
SIGNOFF PASS, 27 passed.

RTL change after freeze
-----------------------

The placed timing of top-route-10 (the placement of top-route-11) missed the
placement target of -62 ps at the completion queue's count::

   home_ready (in) ... OR2 NAND2 NAND2 OA21 OA21 NOR2 AO32 XNOR2 AND2
   u_completion_queue.stored[4]   -73.0 ps (target -62 ps)

``home_ready`` drives the load enable of the completion output register, and
the queue's count, ``stored + push - pop``, took ``push`` and ``pop`` from
that enable, so nine gates of the adder stood behind the port. Commit 8cb18cd
forms the next count and pointers for both values of the load enable and lets
the enable pick one, as the reservation count already does for its late
cancel. ``make equiv-queue`` proves the new module equal to the module at the
freeze with Yosys, registers matched (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 5``): all 1,303 equivalence points. ``make
equiv-queue-bad`` plants a fault (the held count drops the write) and the
proof leaves 5 points unproven, as it must. The top bench passes all twelve
runs (498 lookups per bank per 1,000 cycles, as before).

.. list-table::
   :header-rows: 1

   * - Setup WNS (flow constraints, SS)
     - top-route-10 / 11
     - top-route-12
   * - Placed, ideal clocks
     - -73.0 ps at ``u_completion_queue.stored[4]``, TNS -0.21 ns
     - +5.5 ps at ``u_completion_queue.home_payload[12]``, TNS 0
   * - After the clock tree's repair (estimate)
     - +2.2 ps
     - -4.4 ps at ``u_snoop_queue.reserved[5]``
   * - After the global route's repair (estimate)
     - +27.9 ps
     - +17.3 ps at ``u_completion_queue.home_payload[44]``

The placement target is met. Synthesis mapped the whole top differently
after the change: 52,104 cells in its own count against 50,434 (52,098 in
sign-off's count), and 47,894 cells with buffers and ties aside against
46,436, 106 under the limit of 48,000. The change itself is a few gates in
one module; the rest of the difference lies across the design's mapping, and
its cause was not traced. The floorplan script made the die 232.2 um high for
the larger netlist against 231.1 um (96,148 um2 against 95,700 um2). Global
routing estimated 1,014.4 mm against 929.8 mm, with no overflow.

Clock tree and routing
----------------------

The clock tree's repair inserted 11,067 hold buffers (11,805 in
top-route-10). The hold repair after global routing stopped at -42.4 ps at
FF, at ``u_result_stage.victim_tag[88]``. Detailed routing ran its 24
iterations and left one M3 spacing violation between VSS and a signal net at
(229.3, 63.7) um, 890.2 mm of wire (806.5 mm in top-route-10).

Route ECO in two passes
-----------------------

The ECO's first pass is the one of top-route-11. It cleared the route
violation, but its last buffers are chosen by a repair that times by wire
load model, and on its own extraction it ended at setup +1.5 ps, hold -2.5
ps and three loads over 320 ps. Three further changes of the flow, each
tried on this build, make the second pass:

* A second pass of the same kind (commit 166cc88) added another buffer pair
  by wire load model, whose routed load read 429.9 ps, and ended at setup
  -11.9 ps. The second pass now repairs slew on the extracted wires only
  (commit 0743b81).
* That pass ended at setup +7.0 ps and hold +10.0 ps with one load at 320.2
  ps: ``u_completion_queue.home_payload[47]``, an SDFHx1 that the resizer may
  not touch because scan flops are barred from it, drove two loads 6 and 9 um
  away. The second pass now sizes such a flop up to x3 (commit 91977ca).
* That pass ended clean on its own extraction (setup +7.0 ps, hold +10.0
  ps, no slew violation), and sign-off of its layout failed two clock
  checks: the core_clk port skew at SS, 85.1 ps against 62.5 ps (174 of
  1,197 port registers over, all in the clock-gated groups of the ingress
  units and snoop ports, which the tree clocked early), and the TAP clock's
  slew at TT, 63.6 ps against 60 ps at seven of the TAP's data shift
  registers, whose leaf driver ``wire19694`` is already a BUFx16f. The
  second pass now always runs, puts BUFx4 buffers ahead of the clock pin of
  each clock gate whose port registers are more than 40 ps early at SS, until
  the earliest is within 40 ps of the mean or one more buffer would put the
  latest more than 40 ps after it, and gives a slow clock net whose driver is
  already a BUFx16f a second one beside its slow pins (commit 023e8a6).

.. list-table::
   :header-rows: 1

   * - Route ECO, own extraction, flow constraints
     - Before
     - After the first pass
     - After the second pass
   * - Setup WNS at SS
     - -146.2 ps
     - +1.5 ps
     - +10.9 ps
   * - Hold WNS
     - -31.1 ps
     - -2.5 ps
     - +8.4 ps
   * - Loads over the slew limit
     - 67
     - 3 (up to 323.6 ps)
     - 0
   * - Repairs
     -
     - 170 buffers and 17 resized cells for slew and load by wire load
       model; 5 stronger data drivers, 5 buffers and 3 stronger clock
       drivers for the extracted slews; 34 cells resized for setup (28
       threshold swaps) and 3 pin swaps; 317 hold buffers (549 new or
       resized cells, 1,161 nets routed again)
     - 1 stronger buffer and 1 scan flop sized up for the extracted slews;
       1 BUFx16f beside 6 TAP clock pins; 16 BUFx4 ahead of 9 clock gates
       (398 port registers, earliest from 531.7 ps to 582.4 ps at the worst
       gate against a mean of 623.6 ps in the ECO's session); 57 hold
       buffers (76 new or resized cells, 157 nets routed again)
   * - Detailed route
     - 1 violation
     - 0 violations, 886.6 mm
     - 0 violations, 886.7 mm

The ECO's clock arrivals are about 6% later than sign-off's, so its 40 ps
aim is about 38 ps in sign-off's terms.

Sign-off
--------

``make signoff-top`` (9 threads, 32 minutes) on this layout ended::

   SIGNOFF OPEN snoop_filter (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-11
     - top-route-12
   * - Setup at SS, worst
     - +12.6 ps
     - +11.8 ps (``u_completion_queue.reserve_ok`` to
       ``g_issue[3].u_issue.check_tag[7]``)
   * - Hold at FF, worst
     - +5.4 ps
     - +3.9 ps (``u_bank_3/result_snoop_unique`` to
       ``u_result_stage.snoop_unique[3]``)
   * - Hold at SS, worst
     - +30.1 ps
     - +29.4 ps
   * - Clock slew at TT, at most 60 ps
     - 58.6 ps at ``u_tap.data_shift[80]``
     - 55.3 ps at ``u_ring_node.stale_request``, 0 of 9,808 pins over
   * - core_clk port skew at SS, at most 62.5 ps
     - 47.1 ps
     - 40.2 ps (``g_snoop_port[4].u_port.snp_payload[25]`` at 547.2 ps
       against the mean of 587.3 ps); 33.2 ps at TT
   * - Static IR drop, VDD / VSS
     - 1.54% / 0.98%
     - 1.54% at the staging register file / 0.96% at bank 0
   * - Routed wire
     - 805.4 mm
     - 886.7 mm
   * - Cells
     - 71,819
     - 76,096

The layout of the second pass before its clock repairs (commit 91977ca)
failed only those two clock checks in sign-off; every other check passed or
was open as here. The control mutants (13 of 20, the same seven survivors)
and the throughput goal (498) are as before and stay on the pending list.

This layout replaces top-route-11 as the recorded layout: it meets the
placement target, the committed flow builds it, and its verdict is the same.
Its figures are in ``runs/signoff.csv``, where ``make signoff-bank`` on this
build folder also wrote the bank's (SIGNOFF PASS, 27 passed).

Gate-level runs and flat timing
-------------------------------

* ``make scan-flush`` (16 chains, 15,169 flops), ``make mbist-gate`` (18
  macros, and the planted fault reported) and ``make reset-x`` pass on the
  final netlists of this build.

* ``make flat-timing`` passes all 16 checks. Setup at SS is +4.6 ps flat
  against +11.8 ps for the top alone, on ``issue_slot[1]`` into bank 3's
  MBIST element register. Hold at FF is +1.6 ps flat in func, capture and
  mbist, 2.3 ps below the top alone.

Measured figures
----------------

``make figures`` on this build meets all 15 targets: idle power 9.7% top and
7.7% slice, scan wire 2.27% top and 2.20% slice, top IR 1.54% at lookups and
1.09% in MBIST, slice IR 2.20% at 1.25 times the load, SLVT 7.4% top and
9.6% slice, top clock skew 202.8 ps and insertion 587.3 ps at SS.

Not done
--------

* The route ECO's first pass still times its slew and load repair by wire
  load model; the second pass repairs what that leaves on the extracted wires.
* The hold repair after global routing stopped at -42.4 ps at FF; the route
  ECO closed it with 374 hold buffers over its two passes.
* Hold at FF passes by 3.9 ps for the top alone and by 1.6 ps flat, across
  the boundary of bank 3's result port. Setup flat at SS passes by 4.6 ps.
* The control mutants and the throughput goal are unchanged.

.. image:: images/snoop_filter_routed_12.png
   :width: 400
