Bank laid out again from the repaired RTL
=========================================

Two faults of the bank partition were mended in its RTL, so the bank was laid
out again from synthesis. An ECC injection was lost when its set was looked up
in the bank's next slot: the lookup behind took the forwarded update, whose ECC
flags the bank masked, and wrote the clean entries back. The lookup behind now
reads the set as invalid and uncorrectable after a double-bit injection, as the
macro would return it, and takes the forward with a corrected error after a
single-bit one (commit 576ef1d). The bank's lookup assertion compared the lock
bit of a lookup with the bank's copy of the pairing, which was loaded two
cycles after the switch while reads resumed at once, and failed on a legal
read. The copy fed only that assertion, so it and the ``cfg_pair_lock`` input
are gone, and the assertion now checks that a locked lookup names core 2p
(commits ac62802 and 2461aca).

``make bank-final FLOW_THREADS=8`` took 67 minutes from synthesis to the views.
Global routing ended without overflow and detailed routing with no violation
after six iterations. ``signoff run signoff/filter_bank.toml --record`` on it
ended::

  PASS  slack        72 of 72 items passed, 757 s
  PASS  ir           2 of 2 items passed, 1097 s
  PASS  gatesim      24 of 24 items passed, 1250 s
  PASS  mutants      2 of 2 items passed, 1436 s
  SIGNOFF PASS filter_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-3
     - bank-route-4
   * - Synthesized cells
     - 15,546
     - 15,468
   * - Floorplan utilization, aspect
     - 53.9%, 1.607
     - 53.9%, 1.607
   * - Setup slack, worst mode (SS)
     - +39.7 ps
     - +92.7 ps
   * - Hold slack, worst mode
     - +12.5 ps
     - +11.6 ps
   * - IR drop, lookup window (VDD)
     - 0.216%
     - 0.216% (1.51 mV), at a directory macro
   * - Power, lookup window (TT)
     - 31.84 mW
     - 31.83 mW
   * - Mutants, general / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - Line / branch coverage (bank RTL)
     - not recorded
     - 98.9% / 97.5%

The worst setup path is now a directory read state into the lookup history
(``read_state`` to ``history_tag``). The sign-off's testbench and mutant runs
used the top RTL of commit e12488a, which stands around the bank in that bench.
The top's later changes of its arbiter pointers (commit 479fb00) and of its
staging load turn (commit 36db696) are not in that run. Not checked here: the top's timing against the new views, and the bank's
SLVT share and idle power, which the figures script measures only with a routed
top.

.. image:: images/filter_bank_routed_4.png
   :width: 300
