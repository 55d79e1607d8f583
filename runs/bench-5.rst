Testbench: snoop order under load, the arbiter's bound, the workload floor
===========================================================================

Two faults remained at the ports after bench-4. A victim's BACK_INVAL still
left after snoops and GRANTs of later results on its channel, because a
back-invalidation took the snoop queue's push port only when no read was
held, and reads arrived in nearly every cycle. The repair of the arbiter's
fairness had also cut the workload figure from 498 to 488. The cases below
were written from the interface specification and the specification and
fail on the RTL of commit 36848bb.

.. list-table::
   :header-rows: 1
   :widths: 22 20 36 22

   * - Fault
     - Case (run)
     - On commit 36848bb
     - Repair
   * - A BACK_INVAL left after snoops and GRANTs of later results on its
       channel
     - ``snoop_order_under_load`` (stress): eight cores read and evict twelve
       lines of two sets per bank at random, in six rounds of 400 cycles; the
       scoreboard holds every channel, in every run, to the order of the
       results that produced its snoops
     - ``snoop order on channel 1: BACK_INVAL of line 00000ea7818 at cycle
       1634 (victimizing read completed at cycle 1600) left after GRANT of
       line 00000ea7018 at cycle 1625 (read completed at cycle 1624)``; the
       races run also fails at cycle 17909, a BACK_INVAL behind a later one
     - 57b68d1: each cycle's read result and its victims make one queue
       entry, sent read first
   * - Serving requesters strictly in turn left other banks' slots empty
     - ``make workload-floor``: the workload run at seed 1 with
       ``+workload_floor=498``
     - ``lowest bank took 488 lookups per 1000 cycles, below the floor of
       498``
     - ad40b26: grants ahead of turn for waiting ingress registers (still
       fails at 497, see below)

The scoreboard ties a BACK_INVAL to its victimizing read only where the tie
is exact: the n-th BACK_INVAL of a set belongs to the n-th allocation of that
set that needed a victim, counted where the model knows which allocations
needed one. Others are counted and left out. In the sign-off bench's stress
run, 73 BACK_INVALs of the new case were checked and 439 left out, and 2,275
over the whole run. On seeds 0 to 9 of the stress run and 0 to 2 of the
races run, all pass on the current RTL.

The arbiter's bound is now 39 lookups of others in a class between two of one
requester's (nine in turn and three ahead of each of ten turns). The bench
names it once and derives every fairness limit from it: the round robin case
(worst seen 28), the queued-read case (at most 43 ahead of the first read and
39 between the two, worst seen 21 and 31), the lost-turns case and the walk's
ready window. The queued-read case still fails a channel starved past 39.

``make bench`` (``signoff run signoff/snoop_filter.toml --only
lock,design,bench,coverage,mutants``, 6 threads) ended::

  PASS  bench        17 of 17 items passed, 353 s
  PASS  coverage     3 of 3 items passed, 633 s
  OPEN  mutants      1 of 2 items passed, 1060 s
          fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
  figures: ... bench_bank_lookups_per_kcycle=497 ... bench_pairing_change_cycles=553

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-4
     - bench-5
   * - Lookups per bank per 1,000 cycles (workload run, seed 1)
     - 488
     - 497
   * - Pairing change, widest completion gap (pairing run)
     - 554 cycles
     - 553 cycles
   * - Worst request to GRANT (races run)
     - 13 cycles
     - 13 cycles
   * - Line / branch coverage
     - 99.3% / 97.8%
     - 99.3% / 97.9%
   * - Top mutants, general / control
     - 27 of 30 / 13 of 20
     - 28 of 30 / 13 of 20
   * - CPU time of all twelve runs (sign-off's build)
     - 28.1 s
     - 34.9 s

The control survivors are the same seven (92, 94, 96, 98, 103, 106, 108),
and general mutant 4 of bench-4 is now caught. ``make survivors`` passed on
this RTL.

``make workload-floor`` fails, as listed in the pending file::

  FIGURE bank_lookups_per_kcycle 497
  BENCH FAIL: cycle 5732: workload: lowest bank took 497 lookups per 1000 cycles, below the floor of 498

Weaknesses
----------

* About 85% of the BACK_INVALs of the mixed case are left out, because a set
  whose victims the model cannot tie stays in doubt until the next drain. The
  exact ties rest on reasoning that the bench does not check: completions in
  lookup order within a bank, and no read in flight victimizing an entry that
  the model clears through an eviction.
* The stress run keeps every pair split, so a line that could belong to both
  groups is never tied.
* The lost-turns case's window was left at 400 cycles, so with the wider
  bound its minimum read count is 1.
* The workload floor of 498 is missed by one lookup at the bench's seed. The
  RTL of commit 8cb18cd reaches 498 there but only in 5 of 30 seeds
  (top-arbiter-turns).
