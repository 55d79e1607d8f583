Testbench, throughput and mutants
=================================

bench-1 left the workload at 487 lookups per bank per 1,000 cycles and the
general mutant draw at 24 of 30. This run follows two changes.

The workload was measured with a monitor bound to a copy of the testbench.
Reads were already at the slice's bound of one read per cycle (2,987 per 3,000
cycles), because the two banks that issue in the same cycle may not both take
a read. Every empty slot had the same cause: neither bank of the pair had an
eviction at any channel's queue head, since evictions waited behind reads in
the bank queues and in the ingress. Serving reads first or shortening the read
path could not help. An eviction that enters a bank queue whose first entry is
a read is now placed ahead of that read. Per-line order holds because an L2
sends no request for a line while its read of that line is outstanding.

The testbench gained checks for the survivors that the ports can show: the
cycle in which ``req_ready`` rises after a core reset (now stated in the
interface specification), a case that fills the last staging entry of a
channel, and a case that holds most race entries busy while reads of their
lines wait.

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-1
     - bench-2
     - Target
   * - Runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Lowest bank lookups per 1,000 cycles
     - 487
     - 498
     - at least 500
   * - Same, 12 seeds of the agents (own build)
     - 474 to 488
     - 491 to 498
     -
   * - Mutants caught, general draw
     - 24 of 30
     - 27 of 30
     - 26 of 30
   * - Mutants caught, control draw
     - 15 of 20
     - 15 of 20
     - 14 of 20

Survivors of the general draw are the new eviction-ahead select stuck at 1
(one channel), the walk's free-way count of one way, and bank 0's root clock
gate enable stuck at 1. The last changes power only and nothing at the ports
can show it. Of the control survivors, the bank wake and clock gate enable,
the result stage's sharer load, the configuration reload of the pairing and
the bank's internal-step flag change nothing at the ports under the
specification's inputs, and the issue register's reset is only visible with a
core reset shorter than its minimum. The remaining slots of the workload go
empty when evictions wait in the ingress behind bank queues full of reads,
which needs the read backlog to wait in staging. Coverage and the gate-level
runs were not run.
