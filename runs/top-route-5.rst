Top with a root clock gate and fitted layer parasitics
======================================================

Two top builds were made with ``make top-final`` at 7 threads from the signed
bank of bank-route-3. Both reached GDS and views with 0 detailed-route
violations. Build A came from commit c7be3cb and build B from commit 12709af,
which differs from A only in the RTL of the root clock gate. These changes
separate both from top-route-4:

* The top's registers sit behind a root clock gate, held open 16 cycles after
  the last activity. In top-route-4 the ungated tree and registers drew 4.67
  of the top's 4.98 mW idle power.
* The race table encodes its highest matching entry in a tree of halves.
* The flow reads fitted layer parasitics at every stage. Before the fit the
  estimate on the global route of top-route-4 read -6.8 ps at SS, and
  extraction read -81.5 ps. With the fit it reads -45.2 ps, and the flow
  repairs setup to a 40 ps margin to cover the rest.
* The MBIST done synchronizers are gathered beside the TAP's state registers
  after global placement. On a copy of top-route-4 the worst tap_tck pin slew
  after the tree went from 143.1 to 53.6 ps (estimate at TT).
* The scan chains are cut and ordered again on the globally placed flops. On
  a copy of top-route-4 the placed scan wire went from 5.21% to 2.39%.
* The grid carries M7 pairs at 2.7 um over the banks and 2 um M8 bump rows.
  A model of the placed top put the outer banks' drop at 1.87% (VDD) and
  1.41% (VSS), against 2.76% and 2.53% for the old grid.

Build A fed the gate's enable from ``req_valid`` and ``snp_credit``. A port
input arrives 560 ps after the registers' clock, later than a gate at the root
can take it, and that path missed setup by 179 ps after the tree and 328 ps
after global routing. Build B keeps the ingress units and snoop ports on the
ungated clock, and a held request opens the gate in the next cycle. Every port
of all 12 bench runs is unchanged cycle for cycle against the RTL before the
gate, and the gate closed in each of them (4,934 of 5,885 cycles in the idle
run).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-4
     - Build A
     - Build B
   * - Synthesized cells
     - 49,920
     - 51,178
     - 50,434
   * - Placed setup WNS / TNS (SS)
     - -36.5 ps / -1.44 ns
     - -28.8 ps / -0.36 ns
     - -109.8 ps / -2.89 ns
   * - Setup after the tree (estimate), worst endpoint
     -
     - -179.4 ps, the root gate's enable
     - -112.6 ps, ``u_completion_queue.stored[3]``
   * - Hold buffers after the tree
     - 4,667
     - 6,091
     - 8,520
   * - Global route wire
     - 843.8 mm
     - 915.9 mm
     - 851.7 mm
   * - Repair after global routing (estimate)
     - -5.2 ps
     - -327.6 ps at the gate's enable, 83 endpoints
     - -49.5 ps, 85 endpoints, TNS -2.27 ns
   * - Detailed route
     - 0 violations, 55 minutes, 730 mm
     - 0 violations, 57 minutes, 803 mm
     - 0 violations, 45 minutes, 731 mm

The scan reorder roughly doubles the hold buffers after the tree, because the
shorter scan paths carry less delay.

Sign-off of build B
-------------------

``make signoff-top`` ran on build B from its own worktree at commit 12709af,
whose RTL is the RTL on ``main``. These checks pass: lock, placement, size,
grid, design, structure, equivalence, crossings, parasitics, corners, LVS,
bench, coverage, macros, power, routing, gate-level simulation, constrained,
exceptions, SDC and the RTL comparison. These stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-4
     - top-route-5 (build B)
   * - Setup at SS, internal
     - -81.5 ps, 68 endpoints
     - -20.8 ps, 12 endpoints (race table state into the snoop ports'
       payload registers)
   * - Setup at SS, outputs
     - -14.0 ps at ``home_payload[33]``
     - -2.4 ps at ``home_payload[33]``
   * - Hold
     - -2.6 ps at FF, 10 endpoints
     - -17.9 ps at SS, 22 endpoints, from ungated ingress and ring
       registers into gated ones
   * - Slew pins over 0.32 ns at SS
     - 7, worst 0.351 ns
     - 5, worst 0.367 ns (an output port's buffer)
   * - TAP clock slew at TT
     - 178.1 ps at 32 pins
     - 114.9 ps at 9 pins
   * - Static IR drop
     - 2.88% VDD at bank 3, 2.60% VSS at bank 0
     - 2.32% VDD at the staging register file; the outer banks are off the
       list

DRC passes. The first run, in the worktree, ended::

   SIGNOFF FAIL snoop_filter (not signed off): 22 passed; failed: mutants, levels; open: ir, slack, clocks, electrical, goals

Its pending list did not yet carry the control-mutant row (65% against 70%),
and its copy of the bank's GDS had no bank run of its own in that build
folder. Build B was then copied into the build folder of ``main`` and signed
off again with ``make signoff-top``, with the same figures::

   SIGNOFF FAIL snoop_filter (not signed off): 22 passed; failed: levels; open: mutants, ir, slack, clocks, electrical, goals

Levels fails because the bank's own sign-off record lists the top's RTL among
its inputs (the bank is tested where it stands, in the top's testbench), and
the root clock gate changed four top files after that run. The bank's GDS is
unchanged. The throughput goal stays at 498.

The hold misses are new. The ingress units and the ring's core side now
launch from the ungated clock, which reaches its registers earlier than the
gated tree reaches the registers that they feed, and the flow's hold repair
left those paths short.

Gate-level runs, flat timing and measured figures
-------------------------------------------------

These ran on build B in the build folder of ``main``, after its sign-off run.

* ``make scan-flush``: PASS, all 16 chains of the final netlist flush.
* ``make mbist-gate``: PASS. Every macro's status reads as expected through
  the TAP, and the planted fault in macro 6 at address 90 is reported.
* ``make reset-x``: PASS, the control outputs stay known for 600 cycles after
  reset.
* ``make flat-timing``: 9 of 16 checks miss. Setup at SS reads -20.8 ps flat,
  as the top alone. Hold reads -19.2 ps at SS (-17.9 ps for the top alone) and
  -10.4 ps at FF (-5.6 ps), in func, capture and mbist. Shift passes at both
  corners.
* ``make figures``: every target is met but IR drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - top-route-4
     - top-route-5 (build B)
   * - Idle power of the top's standard cells
     - at most 15% of full load
     - 40.1% (4.98 of 12.41 mW)
     - 10.2% (1.35 of 13.23 mW)
   * - Idle power of the slice's standard cells
     - at most 15%
     - 23.8%
     - 7.8%
   * - Scan wire, top / slice
     - at most 3% of routed wire
     - 4.74% / 3.5%
     - 2.18% / 2.14%
   * - IR drop of the top, lookups / MBIST
     - at most 2.0%
     - 2.88% / 2.33%
     - 2.32% / 1.48%
   * - IR drop of the slice at 1.25 times the load
     - at most 3%
     - 3.87%
     - 3.17%
   * - SLVT share, top
     - at most 28%
     - 7.8%
     - 8.7%

The root clock gate brings the top's idle power within its target. The scan
order after global placement does the same for the scan wire.

The testbench has no check that the root gates close while the slice is idle.
One that worked on the RTL, and failed on a forced enable, reached into the
design through a bind, which the sign-off design check rejects, so it was
taken out. The wake steps of the credits run check instead that a single and
a paired read, credit returns, a ring register access, an MBIST start and a
BI_ACK each behave from an idle slice as from a busy one.

.. image:: images/snoop_filter_routed_5.png
   :width: 400
