Top through the clock tree and into routing
===========================================

The top was taken from synthesis through placement, the clock tree and global
routing with the routed bank's abstract, twice. The first pass (top-trial)
ran on the RTL before the race-table and staging changes, the second
(top-route-1) on the RTL of this landing with a taller spine and chains ordered
by clock branch.

The trial placed with WNS -165 ps and TNS -78.8 ns at SS, and its clock tree
needed 8,719 hold buffers, 4,430 of them on scan inputs between chain
neighbours on different branches of the tree. Its global route did not
converge. Overflow lay along the spine's top rows under the banks' pins, up to
1,484 markers in a 20 by 40 um tile, and nets detoured over the banks, where
only M7 is free because the bank's abstract blocks M1 to M6. The trial was
stopped in its third round of congestion iterations.

For top-route-1 the spine is sized at 35% utilization of the synthesized cells
(55 um high in place of 43 um, die 414.1 x 213.8 um), and the stitch orders
each chain by clock branch. Placement then gave WNS -93.7 ps and TNS -5.5 ns,
and the clock tree needed 4,221 hold buffers. After the tree and its repair
the setup WNS was -115 ps (TNS -18.7 ns, 493 endpoints), led by the bank
issue logic's pre-issue set register. The banks' registers are clocked about
90 ps after the top's: the tree's registers arrive at 337 ps, and a bank pin
fed straight from the clock port still adds the bank's own 394 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-trial
     - top-route-1
   * - Spine height, spine utilization
     - 43 um, 51.4%
     - 55 um, 36.1%
   * - Placed cells (top only)
     - 59,226
     - 53,382
   * - Placed setup WNS / TNS
     - -165.0 ps / -78.8 ns
     - -93.7 ps / -5.5 ns
   * - Hold buffers after the tree
     - 8,719
     - 4,221
   * - SLVT share
     - 12.0%
     - 8.7%
   * - Scan chains (top segment)
     - 16 of 613 to 614 flops
     - 16 of 609 to 610 flops

The bank with chains ordered by clock branch (bank-route-2) then replaced the
first routed bank, and the top was rebuilt from its floorplan on the new bank's
views. After this second tree the setup WNS was -132 ps (TNS -16.7 ns, 548
endpoints, led by the issue logic's check tag), with 4,627 hold buffers and
hold met at a 15 ps margin.

Global routing still overflowed in the spine's centre, between the two register
files, in four rounds of 20 iterations. The route was restarted with the
capacity adjustment at 0.3 and five congestion iterations a round, with
detailed routing allowed to start on the remaining overflow and bounded at six
iterations. The global router kept retrying with fewer non-default rules on
the clock nets, and after 26 rounds it had not finished, so the run was
stopped before detailed routing. The next floorplan must give the spine's
centre more tracks: the register files and the race table sit between the
banks' pin rows, and the banks' south pins bring 1,236 nets into a 55 um strip.
