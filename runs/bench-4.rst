Testbench cases for the RTL repairs after the freeze
====================================================

Faults were found at the ports and against the requirements after the RTL
freeze. Each got a testbench case, written from the interface specification
and the specification, that fails on the RTL of commit 047999d, and a repair in
the RTL. The cases sit in the existing runs, since the bench has its twelve.
The table gives, for each fault, the case, what it printed on the RTL before
the repair, and the commit of the repair. Every case passes on the repaired RTL
of this landing.

.. list-table::
   :header-rows: 1
   :widths: 22 18 38 22

   * - Fault
     - Case (run)
     - Before the repair
     - Repair
   * - One MBIST_START started MBIST twice, at the start pulse's rise and
       again at its fall, or whenever TCK resumed after stopping
     - ``mbist_tck_stopped``, ``mbist_slow_tck`` (mbist)
     - ``request channels closed (req_ready 00000000), so MBIST started
       again`` after TCK resumed; two runs at a 200 kHz TCK
     - 609d8bf: the core starts on the pulse's synchronized rising edge, and
       a core reset leaves the detector as if the pulse were high
   * - A core reset before MBIST_START reached the core left a run that
       nobody started
     - ``mbist_reset_sweep`` (reset_min): core_rst_n at 42 offsets from
       before the Update-DR edge to one TCK period after the start reached
       the core
     - ``channels still closed 540 cycles after the release, so MBIST ran
       after the reset``
     - 609d8bf
   * - A ring access answered across a core reset returned the register
       value from before the reset
     - ``ring_reset_sweep`` (reset_core): a write and a read of ECC_INJECT
       with core_rst_n at every core cycle from the frame's last byte to the
       response, ring_clk 10.037 ns, each access read back after it
     - ``write of ECC_INJECT with a core reset 15 cycles after the frame's
       last byte returned 00000008, but the register then reads 00000000``
     - c7abc96: the ring node sees the core reset through its own
       synchronizer and repeats the access as a read
   * - Parked reads were taken lowest entry first, so high channels starved
     - ``parked_read_turns`` (stress)
     - ``channel 5 took 54 GRANTs in 2500 cycles, below a third of the mean
       of 182``; longest wait 3,479 cycles
     - 7115b80: a pointer per bank over the 64 staging entries
   * - The arbiter served waiting ingress registers first and starved the
       other requesters
     - ``queued_reads_beside_traffic`` (races)
     - ``14 reads of other channels completed ahead of channel 0's first``
       (limit 13), 635 counted to the end
     - 2fa723c: all ten requesters in turn
   * - Reads and evictions shared one pointer, so a bank that lost the read
       turn moved it past a waiting read
     - ``reads_beside_lost_turns`` (races)
     - ``channel 3 completed 0 reads of bank 0 in 400 cycles, at least 9
       expected``; waits of 438 cycles against 134
     - 479fb00: a pointer per class
   * - A pairing walk took every bank slot, so evictions stopped and channels
       went unready
     - ``walk_slot_traffic``, ``walk_freed_way`` (pairing)
     - ``req_ready of channel 2 low for 61 cycles in a row during the walk,
       limit 60``; a line dropped although a way of its set had been freed
     - 0e778ce: the walk steps are the tenth requester
   * - A victim's BACK_INVAL left after later snoops of its channel
     - ``victim_snoop_order`` (races)
     - ``on channel 5 the BACK_INVAL left at cycle 27230 and the GRANT at
       27229``
     - c566466: a back-invalidation takes the push port ahead of a read of
       the same cycle
   * - ring_out_valid stayed high at the first ring_clk edge of a ring reset
     - ``ring_reset_in_response`` (reset_ring)
     - ``ring_out_valid still 1 after ring_rst_n fell with byte 0 on the
       output``
     - eae6b6c: the output is gated with ring_rst_n after its register
   * - An ECC injection was lost when its set was looked up in the bank's
       next slot
     - ``ecc_next_slot`` (ecc)
     - ``lookup in the next slot flags corrected 0 uncorrectable 0, expected
       0 and 1``
     - 576ef1d (bank-route-4)
   * - The bank's lookup assertion failed on a legal read at a pairing
       switch
     - ``pairing_switch_reads`` (pairing)
     - ``Assertion failed in snoop_filter_tb.dut.u_bank_0``
     - ac62802, 2461aca (bank-route-4)
   * - The scan chains entered each bank without a lockup latch
     - the scan trace (``make scan-flush``) needs a latch ahead of a chain's
       first partition flop, and ``scan-flush-bad`` sees it fail
     - not run: no top netlist of the old RTL was at hand
     - c8aaa03: a lockup latch on core_clk ahead of each bank's scan input

``make bench`` on the repaired RTL (``signoff run signoff/snoop_filter.toml
--only lock,design,bench,coverage,mutants``, at commit 6c36fd3, before the
ring sweep's read-back after reads was added) ended::

  PASS  bench        17 of 17 items passed, 353 s
  PASS  coverage     3 of 3 items passed, 618 s
  OPEN  mutants      1 of 2 items passed, 937 s
          fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
  figures: ... bench_bank_lookups_per_kcycle=488 ... bench_pairing_change_cycles=554

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the repairs
     - After
   * - Lookups per bank per 1,000 cycles (workload run)
     - 498
     - 488
   * - Pairing change, widest completion gap (pairing run)
     - 535 cycles
     - 554 cycles
   * - Worst request to GRANT (races run)
     - 13 cycles
     - 13 cycles
   * - Line / branch coverage
     - 99.3% / 97.5%
     - 99.3% / 97.8%
   * - Top mutants, general / control
     - 28 of 30 / 13 of 20
     - 27 of 30 / 13 of 20
   * - Simulated time of all twelve runs (sign-off's build)
     - 20.8 s
     - 28.1 s

The CI dry run of commit 36db696, after the read-back and the staging load
turn's move to the free clock, gave the same figures, coverage and mutant
counts.

The workload figure falls because the arbiter now serves its ten requesters in
turn. Serving the channels whose ingress register waits on the bank first had
kept those channels flowing to the other banks, at the cost of starving the
rest. A trial that lets such a channel take one grant ahead of its turn while
the fairness bound still holds gave a mean of 494.3 over eight seeds in the
quick build, against 487.3, for about 730 more cells, and was not merged. The
pairing change stays within 600 cycles, with reads moved to staging now
sharing the bank slots with the walk.

The control survivors are the seven of top-route-13 (92, 94, 96, 98, 103,
106 and 108). General survivor 4, a tag bit of bank 0's lookup history, is new
in this draw.

Weaknesses found and not mended:

- The snoop queue's push order is repaired for a back-invalidation and a read
  of the same cycle. A back-invalidation produced while a displaced read still
  waits in the queue's one holding register waits behind reads that arrive in
  every cycle, and waiting back-invalidations leave lowest race-table entry
  first rather than oldest first. This was found by reasoning and is not shown
  by a test (pending row ``snoop_order``).
- The ring node sees a core reset through a synchronizer that asserts at once.
  A core reset that falls within the flops' setup and hold window of the
  ``ring_clk`` edge that would send a response's first byte can leave the node
  sending a fragment, which the next node discards, or losing the response
  until the master times out.
- A walk step one slot behind a single-bit ECC injection is held and repeats,
  as every forwarded walk step does, so it reports the corrected error once and
  writes back the held entries, where a read of the macro data would have
  moved them in that step. The final state is the same.
- The testbench's MBIST start sweep checks the next start at two of its 42
  offsets.
- The top's placement trial (top-place-4) ran at 6 threads and is not a
  recorded layout.
