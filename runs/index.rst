Run records
===========

Each run that decided something has a record beside this page. Figures are at
the slow corner (SS, 0.63 V, 100 C). Placement runs have ideal clocks and hold
before the clock tree; routed runs give the sign-off command's worst slack over
the four modes (setup at SS, hold at FF). DRC counts the sign-off deck's
judged markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - bank-synthesis-ways
     - bank
     - synthesis at WAYS 8, 10, 12
     -
     -
     -
     -
     -
     - 15,550 / 20,313 / 26,086
     - 7,510 / 9,480 / 11,500
   * - bank-place-1
     - bank
     - global placement
     - +99.4
     - 0
     - -0.13
     -
     -
     - 16,220
     - 7,852
   * - bank-place-2
     - bank
     - global placement
     - +173.6
     - 0
     - +0.04
     -
     -
     - 15,411
     - 7,796
   * - top-place-1
     - top
     - global placement
     - -149.3
     - -20.2
     - -1.54
     -
     -
     - 53,542
     - 68,494 (with banks)
   * - top-place-2
     - top
     - global placement
     - -144.3
     - -14.9
     - -3.36
     -
     -
     - 52,966
     - 68,169 (with banks)
   * - top-place-3
     - top
     - global placement
     - -113.5
     - -17.9
     - +8.03
     -
     -
     - 57,324
     - 68,368 (with banks)
   * - bank-route-1a
     - bank
     - GDS, sign-off in every mode
     - +36.9
     - 0
     - +9.7
     - 0
     - 0
     -
     - 2,309
   * - bank-route-1b
     - bank
     - GDS, sign-off in every mode
     - +54.1
     - 0
     - +11.8
     - 0
     - 0
     - 17,809
     - 2,328
   * - bank-route-2
     - bank
     - GDS, sign-off in every mode
     - +48.9
     - 0
     - +11.2
     - 0
     - 0
     - see record
     - 2,274
   * - bench-1
     - top
     - RTL testbench
     -
     -
     -
     -
     -
     -
     -
   * - bench-2
     - top
     - RTL testbench and mutants
     -
     -
     -
     -
     -
     -
     -
   * - top-trial
     - top
     - global routing, stopped
     - -165.0 (placed)
     - -78.8
     -
     - not converged
     -
     - 59,226
     -
   * - top-route-1
     - top
     - clock tree, in global routing
     - -93.7 (placed), -132 (tree)
     - -5.5, -16.7
     - repaired at the tree
     - in the spine's centre
     -
     - 53,382
     -
   * - bench-3
     - top
     - RTL testbench, mutants and coverage
     -
     -
     -
     -
     -
     -
     -
   * - top-spine-trials
     - top
     - global routing trials A to F
     - -19.9 to -75.9 (placed)
     - -0.06 to -1.68
     -
     - 10,359 down to 209
     -
     -
     -
   * - bank-route-3
     - bank
     - GDS, SIGNOFF PASS in every mode
     - +39.7
     - 0
     - +12.5
     - 0
     - 0
     -
     -
   * - top-route-2
     - top
     - GDS, views, SIGNOFF OPEN
     - -228 (routed), -7.9 (placed)
     - -36.9
     - -245 (shift), -33 (FF)
     - 0
     - 0
     - 54,039
     - 69,023 (with banks)
   * - top-synthesis-area
     - top
     - synthesis, one placement
     - -47.2 (placed)
     - -2.66
     -
     -
     -
     - 45,985 logic (49,920 with buffers), 51,476 placed
     -
   * - top-route-3
     - top
     - GDS, views, SIGNOFF FAIL (structure, exceptions)
     - -296 (routed), -23.3 (placed)
     - -16.7
     - -311 (shift), -9 (FF)
     - 0
     - 0
     - 54,557
     - 68,400 (with banks)
   * - top-route-4
     - top
     - GDS, views, SIGNOFF FAIL (size and structure rows left listed)
     - -81.5 (routed), -36.5 (placed)
     - -2.08
     - -2.6 (FF)
     - 0
     - 0
     - 59,360
     - 68,062 (with banks)
   * - top-route-5
     - top
     - GDS, views (builds A and B), SIGNOFF FAIL (B, run again in the main build folder: levels, since the bank's record predates the top's RTL)
     - -20.8 (routed), -109.8 (placed)
     - -0.088
     - -17.9 (SS)
     - 0
     - 0
     -
     -
   * - top-route-6
     - top
     - GDS, views, route ECO, SIGNOFF OPEN (mutants, IR, port skew, goals)
     - +2.8 (routed), -74.6 (placed)
     - 0
     - +7.0
     - 0
     - 0
     -
     -
   * - top-route-7
     - top
     - GDS, views, route ECO, SIGNOFF OPEN (mutants, goals); flat hold misses at FF
     - +15.9 (routed), -74.6 (placed)
     - 0
     - +5.5
     - 0
     - 0
     -
     -
   * - top-route-8
     - top
     - route ECO of top-route-7 with corrected bank views, GDS, views, SIGNOFF OPEN (mutants, goals); flat timing passes
     - +15.9 (routed)
     - 0
     - +4.0
     - 0
     - 0
     -
     -
   * - top-route-9
     - top
     - top-route-8 with a second M8 strap a rail, GDS, SIGNOFF FAIL (port skew 62.80 ps against 62.5 ps); IR 1.54%; not adopted
     - +15.7 (routed)
     - 0
     - +4.2
     - 0
     - 0
     -
     -
   * - top-route-10
     - top
     - full rebuild with the committed flow, GDS, views, SIGNOFF FAIL (TAP clock slew 65.1 ps at TT against 60 ps); port skew 47.1 ps, IR 1.54%; not adopted
     - +12.1 (routed), -73.0 (placed)
     - 0
     - +5.5
     - 0
     - 0
     - 71,819
     -
   * - top-route-11
     - top
     - route ECO of top-route-10 with stronger TAP clock leaf drivers, GDS, views, SIGNOFF OPEN (mutants, goals); TAP clock slew 58.6 ps at TT; flat timing passes; recorded until top-route-12
     - +12.6 (routed)
     - 0
     - +5.4
     - 0
     - 0
     - 71,819
     -
   * - top-route-12
     - top
     - full rebuild with the completion queue's count formed ahead of home_ready and the route ECO's second pass, GDS, views, SIGNOFF OPEN (mutants, goals); port skew 40.2 ps, TAP clock slew no longer the worst (55.3 ps at TT); flat timing passes; recorded until top-route-13
     - +11.8 (routed), +5.5 (placed)
     - 0
     - +3.9
     - 0
     - 0
     - 76,096
     -
   * - survivors-1
     - top
     - RTL port traces of the seven control mutant survivors
     -
     -
     -
     -
     -
     -
     -
   * - top-eco-hold-trial
     - top
     - route ECO again from top-route-12's filled route with 20 ps of hold margin in the second pass; stopped after it, rejected
     - -18.4 (ECO's own)
     -
     - +7.8 (ECO's own)
     -
     -
     -
     -
   * - top-route-13
     - top
     - route ECO again from top-route-12's filled route, 10 ps more hold at the registers that capture from the banks; GDS, views, SIGNOFF OPEN (mutants, goals); flat hold at FF +3.4 ps (was +1.6); recorded until top-route-14
     - +11.8 (routed), +5.5 (placed in top-route-12)
     - 0
     - +7.8
     - 0
     - 0
     - 76,256
     -
   * - handoff-1
     - top
     - hand-off package of top-route-13's layout (made again from top-route-12's filled route, netlist and DEF identical); resolved SDC of four modes time the top alike
     -
     -
     -
     -
     -
     -
     -
   * - top-queue-depth-trial
     - top
     - bank queues of 3 and 4 entries on a branch: workload 499 at seed 1 (498 to 500 and 497 to 500 over 12 seeds), synthesis only; not merged
     -
     -
     -
     -
     -
     - 52,101 and 59,194 logic
     -
   * - bank-route-4
     - bank
     - GDS from the repaired bank RTL, SIGNOFF PASS in every mode
     - +92.7
     - 0
     - +11.6
     - 0
     - 0
     - 15,468
     - 14,308 (core)
   * - bench-4
     - top and bank RTL
     - testbench cases for the RTL repairs after the freeze; workload 488, pairing change 554 cycles, coverage 99.3% / 97.8%, mutants 27 of 30 and 13 of 20
     -
     -
     -
     -
     -
     -
     -
   * - top-place-4
     - top
     - global and detailed placement of the repaired RTL at 6 threads (trial), floorplan check passed
     - +6.8
     - 0
     -
     -
     -
     - 47,915 logic, 56,971 placed
     - 68,541 (design)
   * - top-arbiter-trial
     - top RTL
     - extra grants for waiting ingress registers within the fairness bound, on a branch: workload mean 494.3 over 8 seeds in the quick build against 487.3, about 730 more cells; not merged
     -
     -
     -
     -
     -
     -
     -
   * - top-arbiter-turns
     - top RTL
     - grants ahead of turn for waiting ingress registers, eight rules over 20 and 30 seeds: adopted rule 497 at the bench's seed, mean 495.2 over 30 seeds against 495.5 before the repairs; 47,161 logic cells
     -
     -
     -
     -
     -
     - 47,161 logic
     -
   * - top-place-5
     - top
     - global and detailed placement of the RTL with ordered snoops and grants ahead of turn at 8 threads, floorplan check passed
     - +29.3
     - 0
     -
     -
     -
     - 47,161 logic, 55,938 placed
     - 68,426 (design)
   * - bench-5
     - top RTL
     - make bench on the RTL with ordered snoops and grants ahead of turn: bench passed, coverage 99.3% / 97.9%, mutants 28 of 30 and 13 of 20, workload 497 (make workload-floor fails against 498)
     -
     -
     -
     -
     -
     -
     -
   * - top-cts-5
     - top
     - clock tree from top-place-5 at 8 threads, four tries: the flow cannot repair hold at the scan entry latches (-120.6 ps); buffers ahead of them, kept from the resizer; the fourth checked on a saved tree only
     - 0.0
     - 0
     - -36.5 (try 2)
     -
     -
     -
     -
   * - top-early-limit
     - top RTL
     - early-grant limits 3, 15, 31 and unlimited over 30,000 cycles: with 64 private lines per channel limit 15 keeps 498.2 or more over 40 seeds (limit 3: 497.0 at seed 6); with 256 lines no limit reaches 498; limit 15 as a count of grants left, 47,272 logic cells
     -
     -
     -
     -
     -
     - 47,272 logic
     -
   * - bench-6
     - top RTL
     - make bench on the early-grant limit of 15 with the workload over 30,000 cycles: bench passed, coverage 99.3% / 97.9%, mutants 28 of 30 and 13 of 20, workload 499 (498 to 499 over seeds 1 to 40)
     -
     -
     -
     -
     -
     -
     -
   * - top-route-14
     - top
     - make top-final at 12 threads from a clean build of the RTL of 5440c1c: placed +43.9 ps, detailed route clean, route ECO; first sign-off failed (supply pins of 84 kept cells on no net, port skew 67.2 ps); final ECO (supply connection, 7 clock buffers to SLVT), GDS, views, SIGNOFF OPEN (mutants, goals); port skew 49.7 ps; flat timing misses (setup -5.8 ps, hold -0.4 ps); recorded layout
     - 0.0 (routed, entry latches borrowing), +43.9 (placed)
     - 0
     - +10.6
     - 0
     - 0
     - 47,272 logic, 73,211 placed
     -

The CI build of every landing repeats the bank through global placement; its
figures are printed in the CI log and are not recorded here.
