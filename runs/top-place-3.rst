Top placement with the race check registered ahead
===================================================

The worst paths of top-place-2 all ran through the race check in three slow
stages: the issue logic decoded its registered request kind into the check's
valid bit, which then drove a late select of the line, read flag and core for
each race-table port (about 350 ps before the compare started), the 32-entry
compare itself, and the consumers of the conflict (park, issue, the ECC-inject
bit, the reservation counters and the entry update).

The check's fields are now formed in the pre-issue stage and registered on
their own: a valid bit, the tag and set, and a one-hot mask that is all ones
for a read and the core's bit for an eviction. The fields are zero without a
grant, so the two banks that issue in the same cycle share a port through an
OR in place of a select. The race table matches on the mask against the
pending vector, the conflict is the last gate of the issue decision, and both
reservation counts are formed ahead so that the cancel picks one at the end.
The ECC-inject bit no longer waits for the issue decision, because the bank
takes it only with ``lookup_valid``. Behaviour at the ports is unchanged cycle
for cycle: all 12 testbench runs and the mutants pass, and the workload still
gives 498.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2
     - top-place-3
   * - Placed cells (top only)
     - 52,966
     - 57,324
   * - Setup WNS / TNS, slow corner
     - -144.3 ps / -14.9 ns
     - -113.5 ps / -17.9 ns
   * - Hold WNS before the clock tree
     - -3.36 ps
     - +8.03 ps
   * - SLVT share
     - 10.1%
     - 12.4%

The worst path is now the race table's own entry state (``u_race_table.state``,
-113.5 ps), followed by the staging buffer's blocked index (-87.7 ps). Both are
still downstream of the conflict: the race table should derive its allocate
hold from its own conflict rather than from the park decision of the issue
logic, and staging can choose its blocked index late in the same way. The
repair added about 4,400 cells, so TNS grew while WNS improved. The
placed-design gate of the flow still reports the top's grid (PSM-0025) and
flags the three resets as inputs without an input delay, which the flow's own
gate must learn to accept for asynchronous inputs bounded by a maximum delay.
This run was made in its own build folder from the same flow settings as
top-place-2.
