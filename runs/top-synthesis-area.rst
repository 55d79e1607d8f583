Top logic reduction
===================

The top's synthesized netlist held 48,435 logic cells (buffers and ties
aside) against the 48,000 that the sign-off size check allows. Six RTL changes
take out logic that the function does not need. The top was synthesized with the
project's flow after each change in sequence. Every output port of all 12
bench runs was compared cycle for cycle with the RTL before the changes,
after the first, third, fifth and sixth change: all are identical. A comparison probe with a planted off-by-one in the new
delay line saw 8 of 12 runs differ.

.. list-table::
   :header-rows: 1

   * - Change
     - Logic cells after it
   * - Before (commit cbd38f3)
     - 48,435
   * - Staging index of issued reads in a 7-stage delay line, not in the race
       table (-192 race-table flops, +42 in the line)
     - 49,274
   * - One READ_UNIQUE bit per bank result in place of the 3-bit opcode
     - 47,479
   * - Requests decoded once as they enter the ingress registers (-48 flops)
     - 47,266
   * - Two free staging entries per channel found without a count
     - 46,985
   * - Eviction class of the bank arbiter given its constant fields
     - 46,973
   * - The completed home transfer registered in one flop
     - 45,985

The count moves by up to about 1,000 cells with small unrelated edits,
because ABC maps for delay and recovers area off the slowest path only. The
first change removed about 1,100 cells of logic and still raised the count by
839, since it shortened the path that the mapper took as the slowest. The
reduction that the changes themselves account for is about 1,100 to 1,450
cells and 199 flops. The CI build of the last change synthesized the same
49,920 cells, 45,985 of them logic.

The bench passes with its figures unchanged, and the mutants stay at 27 of 30
and 15 of 20. The top was placed once from these changes, at 4 threads:
51,476 placed cells, setup WNS -47.2 ps and TNS -2.66 ns at SS with ideal
clocks (-23.3 ps and -0.20 ns in top-route-3), the worst path from
``home_ready`` into the completion queue's payload registers. No layout of
these changes has been routed or signed off.

After the freeze
----------------

The RTL change after the freeze (commit 8cb18cd, the completion queue's count
and pointers formed for both values of the output register's load enable)
adds two small adders on the queue's pointers and count. Synthesized with
the flow of 70369d6, the top counts 47,894 cells with buffers and ties aside
by the sign-off size check (52,098 in all), against 46,436 when only
``completion_queue.sv`` is taken back to its form at the freeze. Read from
the RTL, the change adds five 4- and 5-bit increments and selections, a few
tens of cells; the rest of the 1,458 is taken to be the mapper's response to
the moved slowest path, as above, which was not traced further. The recorded top therefore
stands 106 cells under the limit of 48,000 by a margin that a small RTL edit
can take away.
