Testbench: the early-grant limit of 15 and the workload over 30,000 cycles
==========================================================================

With an early-grant limit of 3 the workload run settled at about 497 lookups
per bank per 1,000 cycles on some seeds, below the floor of 498 that the
repairs had to keep. The arbiter's limit is now 15, held as a count of early
grants left (commit 5440c1c), and the bound that the specification states is
159 lookups of others in a class. The cases below were changed from the
specification (top-early-limit gives the figures per limit).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case (run)
     - Change
   * - workload (workload)
     - 3,000 cycles of warm-up and 30,000 counted, 64 private lines per
       channel (16 per bank), and a failure below 498 by default. The power
       window stays the first 3,000 cycles of the count.
   * - every fairness limit (races, stress)
     - derived from the bound of 159 (nine in turn and 15 ahead of each of
       the ten turns)
   * - round robin (races)
     - 64 evictions per channel, so that a channel held back until the others
       finish would see 420 lookups of others and fail; worst seen 14
   * - queued reads beside traffic (races)
     - starts from a core reset with every way in the split group, 320 reads
       per busy channel, six rounds near the bound; worst seen 117 ahead of
       the first read and 127 between two, against 163 and 159
   * - reads beside lost turns (races)
     - counts over 1,280 cycles (two spans of the bound), so its minimum of one
       read per reader is a check again

``make workload-seeds`` runs the workload at seeds 1 to 40 and passes, every
seed at 498 or 499 (498.2 at seed 9). ``make workload-seeds-bad`` runs the same
sweep on a copy of the RTL with the limit of 3, which fails as it must::

  workload-seeds-bad: seeds below the floor: 6
  workload-seeds-bad: the sweep fails with the early-grant limit of 3, as it must

The sign-off bench, run by the CI dry run of commit 52a3d97 (``make ci`` at 4
sign-off threads beside the top's layout run), ended as below, and the dry run
of commit 7fe6a81, with the sweeps below, gave the same verdicts and
figures::

  PASS  bench        17 of 17 items passed, 608 s
          note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 647 s
  OPEN  mutants      1 of 2 items passed, 1419 s
          fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
  figures: ... bench_bank_lookups_per_kcycle=499 ... bench_pairing_change_cycles=559

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-5
     - bench-6
   * - Lookups per bank per 1,000 cycles (workload run, seed 1)
     - 497 (3,000 cycles)
     - 499 (30,000 cycles)
   * - Pairing change, widest completion gap (pairing run)
     - 553 cycles
     - 559 cycles
   * - Worst request to GRANT (races run)
     - 13 cycles
     - 13 cycles
   * - Line / branch coverage
     - 99.3% / 97.9%
     - 99.3% / 97.9%
   * - Top mutants, general / control
     - 28 of 30 / 13 of 20
     - 28 of 30 / 13 of 20
   * - CPU time of all twelve runs (sign-off's build)
     - 34.9 s
     - 31.3 s (with the sweeps below)

The control survivors are the same seven, and ``make survivors`` passed on
this RTL in the same CI dry run. The mutant check still runs each proof under
a 20 s CPU limit (signoff 1.6d), so the ``tool:`` row stands.

Core-reset sweeps
-----------------

The sweeps of ``core_rst_n`` (16 cycles, alone) over the ring and TAP
transfers were tightened (commits 419594c to 57f6c9c):

* Ring access (reset_core run): every offset from the frame's last byte until
  three offsets in a row fall outside the window, at a ring clock of
  10.037 ns. A write must now answer the reset value 0 (the RTL gave status 0
  and data 0 at every offset, 40 writes and 40 reads at seeds 1 and 2), and
  the ring output must stay quiet for 8 ring cycles after each response.
* MBIST start (reset_min run): a reset in every core cycle from 18 before the
  Update-DR edge to one TCK period after the start reaches the core, at a TCK
  of 40.3 ns, so the pulse rose at 25 phases of ``core_clk``. A start whose
  pulse rises after the release runs exactly once, and ``req_ready`` then
  stays low through the run and the walk after it; every other start is
  cleared. The next MBIST_START is checked to run once after three of the
  cleared offsets.

Each new check was seen to fail once on a scratch copy of the bench with a
forced fault (a second response frame, a write repeated as a write, the start
detector forced), and the copy was not kept. The reset_core and reset_min
runs grew from 54,365 to 61,745 and from 48,036 to 69,517 cycles.

Weaknesses
----------

* The floor is met by 0.2 at seed 9, and the limit of 3 is told from 15 by
  seed 6 alone. A change of the bench that reshuffles its random traffic can
  turn either result.
* The twelve runs' CPU time varies with the machine's load: 44.2 s in the
  dry run of 52a3d97 (without the sweeps) beside a layout run, and 31.3 s in
  that of 7fe6a81.
* The figure depends on the pool: with 256 private lines per channel no
  early-grant limit reaches 498 (top-early-limit).
* The queued-read case shows the arbiter at its bound (127 between two reads
  of channel 0), and the lost-turns case shows uneven service (10 and 310
  reads for two readers of one bank in a rotation), both within the bound.
* The walk's ready window (960 cycles) is now longer than the walk (519
  cycles), so it can no longer catch a channel held for the whole walk; the
  check that all 24 evictions are taken during the walk still can.
* The 8 ring cycles of quiet after a response rest on the observed latency
  (about 5 ring cycles), not on a bound in the specification.
* The MBIST sweep checks starts that reach the core during the walk after a
  release; a start that arrives after the walk, with a reset just before it,
  is not swept. The next-start check covers 3 of the 56 cleared offsets.
