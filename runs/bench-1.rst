Testbench on the RTL, first passing set
=======================================

The twelve runs of the top testbench were run by the sign-off command
(``--only bench``) on the RTL of the commit that fixed the race check port.
Together they simulate in about 6 s (70 s with the Verilator build).

The first runs against the RTL found four faults. Banks 1 and 2 took their
race-check answer from the other bank pair's port, so their reads of a victim
line issued while its back-invalidation was pending (``races`` at cycle 3754,
``stress`` at 1693). A read without a race entry or reservation stayed at its
queue head, which could deadlock once the race table filled with entries
waiting for BI_ACK. The TAP's reset passed a synchronizer, so the first TCK
edge after ``tap_trst_n`` rose was lost. The banks' reset pipeline had no
reset of its own, so from a random start a bank ran its first cycle with a
random reset and its protocol assertion fired (``reset_min`` at 1 ns). Each
fault was fixed in the RTL. The bench itself had a race in its ring master
(bytes driven on the sampling edge), which was fixed in the bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fixes
     - bench-1
     - Target
   * - Runs passing
     - 7 of 12
     - 12 of 12
     - 12 of 12
   * - Lowest bank lookups per 1,000 cycles
     - 482
     - 487
     - at least 500
   * - Request to GRANT without contention
     - 13 cycles
     - 13 cycles
     - at most 14
   * - Pairing change of one pair, no drops
     - 535 cycles
     - 535 cycles
     - at most 600
   * - Mutants caught, general draw
     - not run
     - 24 of 30
     - 26 of 30
   * - Mutants caught, control draw
     - not run
     - 15 of 20 (2 more proved equivalent)
     - 14 of 20

The workload falls short of 500 because its reads wait in the bank queues.
Every channel offers a request in every cycle, the eight channels share each
bank's slot every two cycles, and a read spends about 60 cycles between its
request and its fill. With at most 8 reads outstanding per core, the channels
then run out of reads and offer evictions of lines they hold, and sometimes
nothing for the bank in turn. The next change is to serve reads ahead of
evictions at each bank's arbiter, which keeps per-line order because a line
maps to one queue of one channel.

The surviving mutants of the general draw were a staging index bit, the phase
counter's reset value, the walk's free-way count, a race-table free index bit,
a bank root clock gate enable stuck at 1 and the bank-open condition during
the init walk. Their directed cases are being added to the testbench. Coverage
and the gate-level runs were not run.
