Top with a stronger root gate and the route ECO
===============================================

The RTL is that of top-route-5 (commit 12709af). The top was rebuilt with
``make top-final`` at 7 threads from the signed bank of bank-route-3, with
five changes to the flow, each aimed at a miss in the sign-off of top-route-5.
The RTL is frozen at that commit: a later RTL change needs a reason from a
report, a review finding or a failing test.

.. list-table::
   :header-rows: 1

   * - Miss in top-route-5
     - Cause found in the reports
     - Change
   * - Setup -20.8 ps (race table into the snoop ports), hold -17.9 ps
       (ungated ingress into gated registers)
     - The root gate was the wrapper's ICGx1. It drove its 45 um net at
       0.297 ns of slew at SS, took 153 ps, and put the gated registers about
       80 ps behind the ungated ones after extraction, while the tree was
       balanced on the estimate.
     - ``post_global_place.tcl`` sizes the root gate to ICGx4. The top
       repairs hold to 20 ps (15 before).
   * - 5 slew pins up to 0.367 ns
     - The nets from the spine to the home agent's output buffers run 130 um
       up a channel between banks and read 43% slower than the estimate.
     - The top repairs slew to 35% inside the limit (20% before).
   * - TAP clock slew 114.9 ps at TT
     - The TAP's data register spans the spine, and its leaf nets were up to
       114 um long.
     - A top hook after the tree splits every clock wire longer than 50 um
       (38 buffers in 29 nets).
   * - IR drop 2.32% at the staging register file
     - Its supply pin read 8 mV below the cells beside it.
     - The register files' own M5 straps run at 1.35 um (2.7 um before).
   * - Hold misses that the estimate does not see
     - Trial on a copy of top-route-5 (below).
     - The route ECO (``flow/common/route_eco.tcl``) now repairs slew, load
       and hold only, and ``top-final`` runs it ahead of the stream-out.

Route ECO trial
---------------

On a copy of top-route-5, the ECO with slew, load and hold repair only (10 ps
hold margin) changed 101 cells, routed 223 nets again and reached 0
violations in about 45 minutes at 4 threads. On its own extraction with the
flow's constraints, hold went from -17.9 to +10.3 ps and slew violations from
5 to 0, while setup went from -36.9 to -37.6 ps. With setup repair as well,
top-route-4 had come out worse in setup and hold, because the repair times
its new nets by estimate.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-5 (build B)
     - top-route-6
   * - Synthesized cells
     - 50,434
     - 50,434
   * - Placed setup WNS / TNS (SS)
     - -109.8 ps / -2.89 ns
     - -74.6 ps / -1.48 ns
   * - Hold buffers after the tree
     - 8,520
     - 12,079
   * - Global route wire, overflow
     - 851.7 mm, 0
     - 863.8 mm, 0
   * - Repair after global routing (estimate)
     - -49.5 ps
     - +3.8 ps, 315 buffers for 194 slew violations, 617 hold buffers
   * - Detailed route
     - 0 violations, 45 minutes
     - 0 violations, 66 minutes (other runs shared the machine)
   * - Route ECO, own extraction, flow constraints
     - not run
     - before: setup +20.0 ps, hold -15.0 ps, 0 slew violations; after 56
       new or resized cells and 128 nets routed again: setup +7.0 ps, hold +5.9 ps,
       0 slew violations, 0 route violations, 737.5 mm

The placed WNS misses the -62 ps target of the placement stage. The tree and
the repairs after it close it, as the table shows. The wider hold margin and
the shorter scan paths cost 3,559 more hold buffers.

Sign-off
--------

Before the full run, ``signoff run --only slack,electrical,clocks,ir`` was run
on the final layout to settle the pending rows. Setup, hold and slew pass in
every mode and corner, so their rows were removed:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-5 (build B)
     - top-route-6
   * - Setup at SS, internal / outputs
     - -20.8 ps / -2.4 ps
     - +20.7 ps / +2.8 ps
   * - Hold, worst corner
     - -17.9 ps at SS
     - +7.0 ps at FF (+27.4 ps at SS)
   * - Slew pins over 0.32 ns
     - 5, worst 0.367 ns
     - 0, worst 0.268 ns
   * - TAP clock slew at TT
     - 114.9 ps at 9 pins
     - 53.0 ps, 0 pins over 60 ps
   * - core_clk port skew at SS
     - 53.1 ps
     - 69.4 ps at 14 of 1,197 port registers, against 62.5 ps
   * - Static IR drop on VDD
     - 2.32% at the staging register file
     - 2.06% at the same place

The port skew is new. The snoop ports' valid flags are clocked at 613 ps
against a mean of 544 ps over the port registers at SS. It passes at TT and
FF. The flow does not balance the port registers on their own, and no fix was
tried in this run.

The full ``make signoff-top`` run then ended::

   SIGNOFF OPEN snoop_filter (not signed off): 25 passed; open: mutants, ir, clocks, goals

Lock, size, placement, grid, structure, design, crossings, equivalence,
parasitics, electrical, slack, corners, bench, coverage, macros, LVS, power,
exceptions, constrained, SDC, gate-level simulation, routing, the RTL
comparison, DRC and levels pass (the bank was signed off again first, on the
RTL of the top that it is tested in). Every open item is on the pending list:
the control mutants (13 of 20, 65% against 70%, the same draw and survivors as
top-route-5), the IR drop, the port skew and the throughput goal (498 against
500).

Gate-level runs and flat timing
-------------------------------

* ``make scan-flush``, ``make mbist-gate`` and ``make reset-x`` pass on the
  final netlists. The gate-level cell models gained the ICGx4 root gate.
* ``make flat-timing`` passes all 16 checks. The worst are setup +12.3 ps at
  SS and hold +1.8 ps at FF in func, capture and mbist, against +2.8 ps and
  +7.0 ps for the top alone. Hold through the banks' netlists reads up to
  5.2 ps below the top's own figure, which the banks' views hide.

Measured figures
----------------

``make figures`` meets every target but the top's IR drop:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - top-route-5 (build B)
     - top-route-6
   * - Idle power of the top's standard cells
     - at most 15% of full load
     - 10.2%
     - 10.0% (1.36 of 13.50 mW)
   * - Idle power of the slice's standard cells
     - at most 15%
     - 7.8%
     - 7.7%
   * - Scan wire, top / slice
     - at most 3% of routed wire
     - 2.18% / 2.14%
     - 2.44% / 2.28%
   * - IR drop of the top, lookups / MBIST
     - at most 2.0%
     - 2.32% / 1.48%
     - 2.06% / 1.48%
   * - IR drop of the slice at 1.25 times the load
     - at most 3%
     - 3.17%
     - 2.85%
   * - SLVT share, top / slice
     - at most 28%
     - 8.7% / 10.4%
     - 8.4% / 10.2%
   * - Clock skew / insertion of the top at SS
     - recorded
     -
     - 179.6 ps / 543.6 ps

Not done
--------

No fix was tried for the port skew, and the IR drop at the staging register
file still misses by 0.06%. The next step for it is a VDD strap on M8 below
the first bump row, which needs new bump pins. The control mutants and the
throughput goal are unchanged from top-route-5.


.. image:: images/snoop_filter_routed_6.png
   :width: 400
