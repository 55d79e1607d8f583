Deeper bank queues in the ingress, a trial
==========================================

The workload gives 498 lookups per bank per 1,000 cycles against the goal of
500, and the remaining empty slots were taken to need more eviction storage.
This trial measures how much. On a branch (``depth``, commits 8e1ca7c,
dc5e46e and 69aacd8, not merged), the depth of each channel's per-bank queue
became a parameter (``QUEUE_DEPTH``), with the entry selects to the issue
logic widened to match. Entries keep their slots, a list of slot numbers keeps
their order, and evictions stand ahead of queued reads as before. At depth 2
the branch traces every output port of all twelve bench runs cycle for cycle
as the RTL of main does.

Each depth ran the bench through ``signoff run --only lock,design,bench``,
the workload at Verilator seeds 2 to 13 (``+verilator+seed+N``; the bench's
own run passes seed 1), and ``make top-synth``. Logic cells are the
synthesized cells without buffers, ties and the six macro instances, counted
as for main (47,894).

.. list-table::
   :header-rows: 1

   * - Queue depth
     - Workload, seed 1
     - Seeds 2 to 13
     - Logic cells (all)
     - Flops
     - Bench runs passing
   * - 2 (main)
     - 498
     - 491 to 498
     - 47,894 (52,104)
     - 9,791
     - 12 of 12
   * - 3
     - 499
     - 498 to 500
     - 52,101 (56,758)
     - 11,199
     - 11 of 12
   * - 4
     - 499
     - 497 to 500
     - 59,194 (64,283)
     - 12,607
     - 11 of 12

The branch at depth 2 synthesized to 47,036 logic cells with the same flops
and behaviour, which is the mapper's spread already seen in
top-synthesis-area, not a saving.

At depths 3 and 4 the ``races`` run fails its round-robin case at bank 0 (10
requests of other channels between two of channel 3, where it allows 9). The
testbench leaves out the first four requests of each channel, a number that
assumes two ingress registers and a two-entry queue. With that number set to
2 plus the depth in a scratch copy of the testbench, ``races`` passed at both
depths with at most 7 requests between two of one channel. The testbench was
not changed.

A monitor in a scratch copy classified every empty slot of the window over
seeds 1 to 13 (78,000 slots of the four banks). Every empty slot is a bank
with only reads at its queue heads in a cycle in which its partner bank took
the read turn.

.. list-table::
   :header-rows: 1

   * - Queue depth
     - Empty slots
     - Eviction behind a full queue
     - Eviction in an ingress register, queue not full
     - No eviction for the bank at the ingress
   * - 2
     - 570
     - 563
     - 4
     - 2
   * - 3
     - 114
     - 74
     - 17
     - 23
   * - 4
     - 93
     - 24
     - 52
     - 17

Decision
--------

Not merged. A third queue entry cuts the empty slots by a factor of five but
reaches 500 at 2 of 13 seeds, and adds 4,207 logic cells to a top that is 106
under its limit of 48,000. At depth 4 most of the slots that remain come from
evictions that are still on their way into the queues, which more storage
does not reach. The goal stays open on the pending list.

The workload's figure counts requests accepted at the ports for each bank, not
lookups issued by the bank, so it can exceed 500 when queues fill during the
window (1,501 acceptances in 3,000 cycles at seed 6 on main). Over the
3,000-cycle window the two counts differ by at most the change in queue
occupancy. This is noted, and the testbench was not changed.
