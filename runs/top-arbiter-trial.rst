Extra grants for waiting ingress registers (trial, not merged)
==============================================================

With the bank arbiter serving its ten requesters in turn, the workload figure
fell from 498 to 490 in the sign-off bench (quick build: 495 to 484 at the
default seed, and a mean of 496.0 to 487.3 over eight seeds). A channel whose
ingress register holds a request for a bank whose two-entry queue for that
channel is full accepts nothing else, so the other banks' slots go empty
(unused open slots rose from 57 to 173 in one measurement).

The trial (branch ``arbiter-trial``, commits fd44f93 and 7589408, on the RTL
of commit c566466, before the arbiter's second pointer) lets such
a channel take one grant ahead of its turn. That grant leaves the pointer
where it is and marks every other requester offering in the served class as
passed over, and no extra grant is given while a marked requester still
offers. The parked reads and the walk steps share one turn, which keeps the
count of others' lookups between two of one requester's at nine. A scratch
monitor counted at most 9 in the workload, stress, pairing and races runs.

.. list-table::
   :header-rows: 1

   * - Figure (quick build)
     - In turn
     - Trial
   * - Workload figure, default seed
     - 484
     - 496
   * - Workload figure, seeds 1 to 8
     - mean 487.3
     - mean 494.3
   * - Pairing figure
     - 564
     - 557
   * - Cells, by module synthesis of ``bank_issue`` and the ingress outputs
     -
     - about 730 more

It was not merged: it still misses the 498 of before the repairs, and the top
has 85 to 600 cells left under its limit (top-place-4 and the CI build of
commit 36db696). The sign-off bench was not
run on it.
