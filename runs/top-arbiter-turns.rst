Grants ahead of turn for waiting ingress registers
===================================================

With the bank arbiter serving its ten requesters strictly in turn, the
workload figure of the sign-off bench (seed 1) was 488 lookups per bank per
1,000 cycles, against 498 before the repairs. The arbiter now serves a
channel whose ingress register waits on the bank ahead of its turn, at most
three times between two grants in turn, which bounds every requester's wait
at 39 lookups of others in its class. This record compares the variants that
were built to choose that rule. All figures come from the quick Verilator
build of the top testbench (``+test=workload``), which gives the sign-off
bench's figure at seed 1.

Where the slots go
------------------

A monitor bound to the four arbiters counted each open slot in the workload
window of the rule e3 below at seed 0 (seed 1 gave the same picture). No slot
found an arbiter without a requester. Every lost slot was one in which the
bank held only reads at its queue heads and the partner bank took the read
turn::

  PROFILE bank 0 open 1500 served 1486 none 0 readlost 14 other 0
  PROFILE bank 1 open 1500 served 1484 none 0 readlost 16 other 0
  PROFILE bank 2 open 1500 served 1491 none 0 readlost 9 other 0
  PROFILE bank 3 open 1500 served 1486 none 0 readlost 14 other 0

The workload asks half reads, and a pair of banks issues at most one read per
issue cycle, so the read turn runs at its limit and the figure stays a few
lookups under 500 whichever arbiter rule is used.

Variants
--------

Each variant was run at seeds 1 to 20 with the workload window lengthened to
10,000 cycles after 3,000 of warm-up, to see the rule rather than the seed.
The adopted rule and the two references were then run at seeds 1 to 30 with
the bench's own window (3,000 cycles after 1,200).

.. list-table::
   :header-rows: 1

   * - Rule
     - 10,000-cycle window, 20 seeds: mean
     - Bench window, 30 seeds: mean (range), seed 1
     - Wait bound
   * - Before the repairs (commit 8cb18cd): waiting channels first, one pointer
     - 496.0
     - 495.5 (491 to 498), 498
     - none
   * - Strictly in turn (commit 36848bb)
     -
     - seeds 0 to 4: 493, 488, 488, 480, 492
     - 9
   * - Waiting channels first, one pointer for both classes
     - 496.0
     -
     - none
   * - Waiting channels first, one pointer per class
     - 495.6
     -
     - none
   * - Ahead of turn at most 3 times, turn pointer per class (e3)
     - 495.2
     - 494.5 (489 to 498), 495
     - 39
   * - The same, counted as a turn when the waiting winner is also the one in turn
     - 495.5
     -
     - 39
   * - Ahead of turn at most 3 times, in turn from a shared pointer (adopted)
     - 495.8
     - 495.2 (492 to 498), 497
     - 39
   * - The same, at most 7 times
     - 495.7
     -
     - 79

The adopted rule gives 497 in the sign-off bench against 498 before the
repairs. Over 30 seeds its mean is 0.3 below the RTL before the repairs, and
that RTL reaches 498 in 5 of the 30 seeds, so the 498 of before was a
favourable seed rather than a level that the old rule held. The floor of 498
at seed 1 is missed by one lookup, which the pending goals row lists.

Cells
-----

The top was synthesized with the project's flow and counted by the sign-off
size check (logic cells, buffers and ties aside). The first form of the
snoop queue change read the victim's race-table entry with an indexed select
of the packed array, which Yosys built as a shifter over all 32 entries:

.. list-table::
   :header-rows: 1

   * - RTL
     - Logic cells
     - Registers
   * - Commit 36848bb (before both changes)
     - 47,394
     - 9,931
   * - Snoop queue change, indexed select
     - 50,001
     - 9,883
   * - Both changes, grants ahead of turn with one pointer per class, indexed select
     - 48,565
     - 9,899
   * - Both changes, shared pointer, one-hot select (adopted)
     - 47,161
     - 9,931

The limit is 48,000. The count still moves by several hundred cells with
small edits elsewhere in the top.

Not run
-------

The variants other than the adopted one were not run through the other
eleven bench runs.
