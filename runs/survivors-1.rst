Port traces of the control mutant survivors
===========================================

The top's mutant check catches 13 of its 20 control mutants, one short of the
14 that it requires. This run made each of the seven control survivors by hand
and compared every output port of the slice with the unmodified RTL over the
twelve bench runs. It ran ``make survivors`` and ``make survivors-bad`` on the
RTL of main at 70369d6 (RTL unchanged since 8cb18cd), with Verilator 5.046,
three benches built at a time with three compile jobs each.

Each copy is the RTL with the edits of ``tests/survivors/variants.toml``: the
change that the survivor's row in ``mutants.csv`` states, made in the one bank,
issue unit or result-stage field that the row names. The benches are built
with assertions left out, as the mutant check simulates, and with
``tests/survivors/port_trace.sv`` bound into the bench, which prints all 467
output bits whenever one of them changes at either edge of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Runs with the same trace
     - Runs ending BENCH PASS
   * - m92
     - bank 0's ``wake`` stuck at 1
     - 12 of 12
     - 12
   * - m94
     - bank 1's sharers in the result stage loaded while ``result_valid`` is low
     - 12 of 12
     - 12
   * - m96
     - ``cfg_dirty || pair_locked != cfg_pair_lock`` inverted in ``cfg_change``
     - 12 of 12
     - 12
   * - m98
     - the race table's empty flag ignores entry 29
     - 12 of 12
     - 12
   * - m103
     - bank 1's ``l2_internal`` stuck at 0
     - 12 of 12
     - 12
   * - m106
     - the core reset of bank 1's ``lookup_valid`` lost
     - 12 of 12
     - 12
   * - m108
     - the race table's empty flag held false
     - 12 of 12
     - 12
   * - bad_m91 (must fail)
     - ``ring_state == RING_SEND`` stuck at 0 in ``send_byte``
     - 0 of 12
     - 0
   * - bad_m111 (must fail)
     - snoop port 1's payload never loaded
     - 1 of 12 (``idle``)
     - 1

The unmodified RTL passes all twelve runs with the trace module bound in.
``make survivors`` passed in about 8.5 minutes (eight builds of about 95 s,
then about 21 s of runs for each). ``make survivors-bad`` failed the
comparison for both caught mutants, as it must: the first differing trace
line of bad_m111 in the ``workload`` run is at 1,932.81 ns, where snoop port
1's payload holds its old value.

What this shows: no output port of the slice differs from the unmodified RTL
in any sample of the twelve runs for any of the seven survivors. It does not
show that no input sequence could make one differ; the reasons in
``tests/mutant_survivors.rst`` are read from the RTL and are not proved. The
entry numbers of mutants 98 and 108 are those that the survivor table gives;
for 108 any entry gives the same change, since one term of the flag's AND
held at 0 holds the flag at 0.

Log excerpt (``make survivors``)::

    survivors: as expected: m92 (u_bank_0.wake stuck at 1 (filter_bank.sv, the root gate's enable)): 12 of 12 runs trace the same ports in every sample; 0 runs fail the bench
    survivors: as expected: m106 (the core reset of bank 1's lookup_valid lost (bank_issue.sv)): 12 of 12 runs trace the same ports in every sample; 0 runs fail the bench
    survivors: PASS: m92, m94, m96, m98, m103, m106, m108 as expected
