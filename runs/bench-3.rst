Testbench, mutants and coverage on the changed top RTL
======================================================

The race-table, staging and ingress changes of this landing leave every port of
all 12 testbench runs unchanged cycle for cycle, so the bench's figures stand:
498 lookups per bank per 1,000 cycles, 13 cycles from request to snoop port and
535 cycles for a pairing change.

The changed RTL drew a new set of mutants, and the top's mutation check caught
25 of 30 of them. The testbench was then extended around the pairing walk: it
places lines in chosen ways, walks sets with every amount of room in the new
group, checks each walk's drops, and probes every tracked line of the walked
sets from both groups, so that every entry's presence, sharers and state are
compared with the directory. Reads across the groups cover lines held shared or
unique in every way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top, general mutants caught
     - 25 of 30
     - 26 of 30 (at least 85%)
   * - Top, control mutants caught
     - 15 of 20 (2 equivalent)
     - 15 of 20 (2 equivalent)
   * - Bank, general mutants caught
     - 18 of 30
     - 27 of 30
   * - Bank, control mutants caught
     - 80%
     - 17 of 20 (3 equivalent, 1 set aside)
   * - Line / branch coverage of the RTL
     - 99.5% / 97.7%
     - not rerun

Among the top's four survivors are an eviction placed ahead of a queued read whose opcode
compare is stuck (``request_ingress``), a core mask bit of the race check
(``bank_issue``), and a bank's root clock-gate enable stuck at 1, which no run
can see because it changes only power (the idle run measures power but
does not check it). Coverage was measured by
``make coverage`` before the new testbench cases, with three exclusions, and
its remaining misses are listed in the coverage report.
