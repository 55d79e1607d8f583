Arbiter early-grant limit against the workload floor
====================================================

A channel whose ingress register waits on a full bank queue holds back its
requests for the other banks, so the bank arbiter serves such channels ahead
of their turn. The limit on those early grants between two grants in turn
was 3, and the workload settled below the floor of 498 lookups per bank per
1,000 cycles on some seeds. The limit is now 15, which bounds a requester's
wait at 159 lookups of others in its class (specification, request crossbar
item).

The figures below are the lowest bank's accepted lookups per 1,000 cycles
over 30,000 cycles after 3,000 of warm-up, from scratch builds of the
quick testbench (Verilator at -O0) with the workload run of the long window,
and the RTL of commit 590dced with only ``EARLY_LIMIT`` changed. "Unlimited"
is a limit of 1,000.

With 64 private lines per bank (256 per channel, the pool of the earlier
workload run) no limit reaches the floor, because the read turn of each
pair of banks runs at its bound and the mix at the queue heads decides the
loss:

.. list-table:: 256 private lines per channel, seeds 1 to 6
   :header-rows: 1

   * - Limit
     - Lowest bank per seed
     - Mean
   * - 3
     - 496.3 495.6 495.4 495.9 496.9 496.2
     - 496.05
   * - 15
     - 496.6 497.0 497.3 497.8 497.1 497.5
     - 497.21
   * - 31
     - 496.4 498.2 495.4 495.8 498.1 497.6
     - 496.92
   * - unlimited
     - 496.8 496.6 496.5 497.4 495.4 497.2
     - 496.67

The specification's workload uses 64 private lines per channel, 16 in each
bank. With that pool:

.. list-table:: 64 private lines per channel
   :header-rows: 1

   * - Limit
     - Seeds
     - Lowest (seed)
     - Mean
     - Seeds below 498
   * - 3
     - 1 to 40
     - 497.0 (6)
     - 499.01
     - 6
   * - 15
     - 1 to 40
     - 498.2 (9)
     - 499.31
     - none
   * - 31
     - 1 to 40
     - 497.2 (8)
     - 499.25
     - 8
   * - unlimited
     - 1, 2, 3, 8, 20, 36
     - 498.9 (3)
     - 499.32
     - none

The effect of the limit is not monotonic, and 31 does worse than 3 on its
low seeds. The cause was not traced further.

Size
----

The top's synthesized logic cells (buffers and ties aside, as the sign-off
size check counts them, limit 48,000) with each form of the counter:

.. list-table::
   :header-rows: 1

   * - RTL
     - Logic cells
   * - limit 3, counting up (commit 8a24666, top-place-5)
     - 47,161
   * - limit 15, counting up
     - 48,035
   * - limit 31, counting up
     - 47,643
   * - limit 7, counting up
     - 47,301
   * - limit 15, counting up, with a registered early-open flag
     - 47,679
   * - limit 15, counting the early grants left down to zero (adopted)
     - 47,272

The counter change adds a few tens of cells of logic. The rest of each
difference is the mapper, which recovers area off its slowest path only. The
adopted form counts the early grants left and restores the limit at each
grant in turn, which behaves exactly as the up counter does.

Not run
-------

The adopted RTL was not simulated over seeds 1 to 40 at -O1 or by
``make workload-seeds`` in this record; see bench-6. The unlimited case was
run on six seeds only.
