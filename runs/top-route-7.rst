Top with a low VDD strap and a shorter ungated clock feed
=========================================================

The RTL is the frozen RTL of commit 12709af. The top was rebuilt with
``make top-final`` at 7 threads from the signed bank of bank-route-3, with two
changes to the flow, each aimed at an open item of top-route-6.

.. list-table::
   :header-rows: 1

   * - Open item in top-route-6
     - Cause found in the reports
     - Change
   * - core_clk port skew 69.4 ps at SS against 62.5 ps
     - The late port registers (the snoop ports' valid flags) sit in the tree
       of the registers outside the root clock gate. The tree was fed from
       ``core_clk`` through 16 delay buffers of about 22 ps each at SS, which
       balanced it with the latest gated leaves and put its 186 registers
       about 50 ps behind the mean of all core_clk registers. The clock
       path of the latest port register at SS (arrival in ps, one period
       added)::

          delaybuf_93_core_clk/Y   1666.864 ^
          clkbuf_regs_0_core_clk/Y 1688.394 ^
          clkbuf_4_10__f_core_clk_regs/Y 1819.964 ^
          g_snoop_port[2].u_port.snp_valid$_SDFF_PN0_/CLK 1826.028 ^

     - A top hook after the tree (``flow/snoop_filter/post_cts.tcl``) takes
       single-load delay buffers out of that feed until the tree's mean
       arrival is nearest the mean of all core_clk registers. In this build
       it took out 1 of 16 (582.0 ps against 557.6 ps by estimate, 25.2 ps a
       buffer).
   * - IR drop 2.06% on VDD at the staging register file
     - The register files stand below the first VDD bump row. Their current
       came down 15 um of M7 from the low VDD strap on M8 at 32.7 um, and the
       nearest VDD M9 strap is 11 um beside the staging register file.
     - ``flow/snoop_filter/pdn.tcl`` adds a second VDD strap on M8 at
       19.7 um, across the middle of both register files, under the first
       VSS bump row. It is fed down the VDD M9 straps. ``bumps.tcl`` now
       draws a supply pin only where a rail's M9 strap lies within one of
       its own 16 um pads, so the new strap takes no pin, and the pins of
       the first VDD row no longer reach 7 um below their pads (96 VDD pins
       against 120, 125 VSS pins as before).

Grid trial
----------

Before the build, the new grid was drawn again on the routed top-route-6 and
``signoff run --only ir`` was run on it: 1.56% on VDD at the staging register
file (2.06% before) and 1.18% on VSS. That layout was not routed with the new
strap. It was used for this judgement only.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-6
     - top-route-7
   * - Synthesized cells
     - 50,434
     - 50,434 (the same netlist)
   * - Placed setup WNS / TNS (SS)
     - -74.6 ps / -1.48 ns
     - -74.6 ps / -1.48 ns (the grid change does not reach placement)
   * - Hold buffers after the tree
     - 12,079
     - 12,016
   * - Global route wire, overflow
     - 863.8 mm, 0
     - 861.2 mm, 0
   * - Repair after global routing (estimate)
     - +3.8 ps
     - -5.2 ps at ``home_payload[46]``, 306 buffers in 176 nets, 1,044 hold
       buffers
   * - Detailed route
     - 0 violations, 66 minutes
     - 0 violations, 58 minutes
   * - Route ECO, own extraction, flow constraints
     - setup +20.0 / +7.0 ps, hold -15.0 / +5.9 ps
     - setup +20.0 / +20.3 ps, hold -16.3 / +4.0 ps (before / after), 57 new
       or resized cells, 134 nets routed again, 0 route violations, 736.6 mm

Sign-off
--------

Before the full run, ``signoff run --only slack,electrical,clocks,ir`` was run
on the final layout. It reported that nothing failed under the pending rows of
the clocks and IR checks, so both rows were removed.

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-6
     - top-route-7
   * - Setup at SS, worst
     - +2.8 ps (outputs)
     - +15.9 ps
   * - Hold, worst corner
     - +7.0 ps at FF
     - +5.5 ps at FF (+25.1 ps at SS)
   * - Slew pins over 0.32 ns
     - 0, worst 0.268 ns
     - 0, worst 0.258 ns
   * - TAP clock slew at TT
     - 53.0 ps
     - 51.4 ps
   * - core_clk port skew at SS
     - 69.4 ps, 14 of 1,197 port registers over 62.5 ps
     - 62.47 ps, 0 over (latest 598.7 ps against a mean of 536.2 ps)
   * - Static IR drop, VDD / VSS
     - 2.06% at the staging register file / 1.49% at bank 0
     - 1.98% at bank 3 (363.5, 152.1 um) / 1.49% at bank 0

Both closed items pass by thin margins. The port skew is 0.03 ps inside its
limit, and the latest port registers are still the snoop ports' valid flags.
After the tree the estimate put the ungated registers 24 ps behind the mean of
all core_clk registers, so the hook took out one buffer. After extraction the
latest of them is still 62.5 ps behind the port registers' mean, so the
estimate reads the gap at about half its extracted size, and a second buffer
would have centred the tree. The VDD drop at the staging register file is
now below the drop at bank 3, which sets the figure 0.02% inside the top's
share.

The full ``make signoff-top`` run (11 threads, 33 minutes) then ended::

   SIGNOFF OPEN snoop_filter (not signed off): 27 passed; open: mutants, goals

Every check but the control mutants and the throughput goal passes, among
them clocks, IR, slack, electrical, DRC, LVS, equivalence, the RTL
comparison, gate-level simulation and levels. The control mutants stay at 13
of 20 (65% against 70%) with the same survivors. Copies of survivors 94, 98,
103, 106 and 108 were made by hand, and every output port of all twelve runs
matches the unmodified design in every cycle. Mutant 96 trips only the
bank's lookup assertion, which the mutant check leaves out. The goal stays at
498 lookups per bank per 1,000 cycles against 500.

Gate-level runs and flat timing
-------------------------------

* ``make scan-flush``, ``make mbist-gate`` and ``make reset-x`` pass on the
  final netlists.
* ``make flat-timing`` misses hold at FF in func, capture and mbist by
  5.4 ps (TNS -20.6 ps), against +5.5 ps for the top alone. Setup passes
  (+21.8 ps at SS) and shift passes. The failing paths run from the banks'
  output registers into the top's result stage and MBIST status register,
  for example::

     CROSS func FF hold -0.0054 u_bank_1/result_opcode[1]$_DFFE_PP_/QN u_result_stage.is_walk[1]$_SDFF_PN0_/D
     CROSS func FF hold -0.0048 u_bank_1/g_macro[2].u_mbist.fail$_SDFFE_PP0P_/QN mbist_status[61]$_SDFF_PN0_/D

  The banks' fast views hide 10.9 ps of hold on these crossings (5.2 ps in
  top-route-6). The route ECO repairs hold at the flow's slow corner with a
  10 ps margin, so it does not see them. The miss is on the pending list.

Measured figures
----------------

``make figures`` meets all 15 targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - top-route-6
     - top-route-7
   * - Idle power of the top's standard cells
     - at most 15% of full load
     - 10.0%
     - 10.0% (1.35 of 13.48 mW)
   * - Idle power of the slice's standard cells
     - at most 15%
     - 7.7%
     - 7.7%
   * - Scan wire, top / slice
     - at most 3% of routed wire
     - 2.44% / 2.28%
     - 2.42% / 2.27%
   * - IR drop of the top, lookups / MBIST
     - at most 2.0%
     - 2.06% / 1.48%
     - 1.98% / 1.48%
   * - IR drop of the slice at 1.25 times the load
     - at most 3%
     - 2.85%
     - 2.74%
   * - SLVT share, top / slice
     - at most 28%
     - 8.4% / 10.2%
     - 8.3% / 10.2%
   * - Clock skew / insertion of the top at SS
     - recorded
     - 179.6 ps / 543.6 ps
     - 182.5 ps / 536.2 ps

Not done
--------

The port skew and the top's IR drop pass with almost no margin. A hook that
corrects the tree's estimate by its extracted gap, or a denser top grid over
bank 3, would widen them. Neither was tried. The flat hold
miss needs the route ECO to repair hold at FF with the banks' fast views, or
a wider margin on the banks' output crossings. Neither was tried in this
run. The control mutants and the throughput goal are unchanged.

.. image:: images/snoop_filter_routed_7.png
   :width: 400
