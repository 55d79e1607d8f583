Route ECO of top-route-10 with stronger TAP clock leaf drivers
==============================================================

The RTL is the frozen RTL of commit 12709af. Synthesis, floorplan, placement,
clock tree and detailed routing are those of top-route-10 (``make top-final``
at 12 threads, commit 4e1b90d). Its stage stamps match the flow of commit
9ea1333 up to detailed routing, since that commit changes only the route
ECO's slew repair, which is an input of the ECO stage alone. The route ECO,
fill, stream-out and views were then run again by ``make top-final`` with
the flow of commit 9ea1333 at 10 threads. A rebuild from a clean checkout at
12 threads repeats the stages to detailed routing exactly; the ECO's detailed
route at another thread count may differ in detail. The bank is the layout of
bank-route-3, and ``make signoff-bank`` on this build folder ends SIGNOFF
PASS, 27 passed.

Why the TAP clock's leaves
--------------------------

In top-route-10 sign-off failed only the clock slew at TT: 65.1 ps against
60 ps at ``u_tap.data_shift[80]``, 16 of 9,808 clock pins. Two BUFx8 leaf
buffers of the TAP clock, ``clkbuf_4_12__f__47154_`` and
``clkbuf_4_9__f__47154_``, drive the TAP's data shift registers at the
spine's top edge, 25 to 42 um away, at about 22 fF.

``flow/common/slew_eco.tcl`` now also reads the slew at every register clock
pin at SS on the extracted wires. Where one exceeds 62 ps (about 54 ps at TT
on these leaves), the driver of its clock net becomes a BUFx16f of the same
threshold voltage, in place, with no new net. In this run it changed exactly
those two buffers. It finds slow pins by their timing names, so that bus
bits in escaped names are read.

.. list-table::
   :header-rows: 1

   * - Route ECO, own extraction, flow constraints
     - Before
     - After
   * - Setup WNS at SS
     - -9.4 ps
     - +12.6 ps
   * - Hold WNS
     - -31.2 ps
     - +10.4 ps
   * - Loads over the slew limit
     - 6
     - 0
   * - Repairs
     -
     - 81 buffers and 8 resized cells for slew and load by estimate; 2
       stronger data drivers, 4 buffers and 2 stronger clock leaf drivers
       for the extracted slews; 5 cells resized for setup; 529 hold buffers
       (631 new or resized cells, 1,231 nets routed again)
   * - Detailed route
     - 0 violations
     - 0 violations, 805.4 mm

Sign-off
--------

``make signoff-top`` (9 threads, 41 minutes) on this layout ended::

   SIGNOFF OPEN snoop_filter (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-8
     - top-route-10
     - top-route-11
   * - Verdict
     - OPEN
     - FAIL (clocks)
     - OPEN
   * - Setup at SS, worst
     - +15.9 ps
     - +12.1 ps
     - +12.6 ps (``g_issue[2].u_issue.check_tag[0]`` to
       ``u_staging.block_race[1]``)
   * - Hold at FF, worst
     - +4.0 ps
     - +5.5 ps
     - +5.4 ps (``u_bank_1/mbist_fail_addr[17]`` to ``mbist_status[63]``)
   * - Hold at SS, worst
     - +25.1 ps
     - +30.1 ps
     - +30.1 ps
   * - Clock slew at TT, at most 60 ps
     - 51.4 ps
     - 65.1 ps, 16 pins over
     - 58.6 ps at ``u_tap.data_shift[80]``, 0 of 9,808 pins over
   * - core_clk port skew at SS, at most 62.5 ps
     - 62.47 ps
     - 47.1 ps
     - 47.1 ps (``u_completion_queue.transfer_seen`` at 579.3 ps against
       the mean of 532.2 ps)
   * - Static IR drop, VDD / VSS
     - 1.98% / 1.49%
     - 1.54% / 0.98%
     - 1.54% at the staging register file / 0.98% at bank 0
   * - Routed wire
     - 736.5 mm
     - 805.5 mm
     - 805.4 mm

The TAP clock's slew at TT now passes by 1.4 ps. The project's own estimate
of it in the ECO's session read 58.6 ps here and 68.7 ps on top-route-10,
where sign-off read 65.1 ps; that estimate is not a substitute for the
check. The control mutants (13 of 20) and the throughput goal (498) are as
before and stay on the pending list.

This layout replaces top-route-8 as the recorded layout: the committed flow
builds it, and its verdict is the same. Its figures are in
``runs/signoff.csv``.

Gate-level runs and flat timing
-------------------------------

* ``make scan-flush`` (16 chains, 15,169 flops), ``make mbist-gate`` (18
  macros, and the planted fault reported) and ``make reset-x`` pass on the
  final netlists of this build.

* ``make flat-timing`` passes all 16 checks. Setup at SS is +12.6 ps, as for
  the top alone. Hold at FF is +4.4 ps in func, capture and mbist, 1.0 ps
  below the top alone.

Measured figures
----------------

``make figures`` on this build meets all 15 targets: idle power 9.4% top and
7.5% slice, scan wire 2.37% top and 2.25% slice, top IR 1.54% at lookups and
1.09% in MBIST, slice IR 2.20% at 1.25 times the load, SLVT 8.8% top and
10.4% slice, top clock skew 142.9 ps and insertion 532.2 ps at SS. The top
has 71,819 cells after the ECO.

Not done
--------

* Placed WNS is -73.0 ps (the placement of top-route-10) against the
  placement target of -62 ps.
* The hold repair after global routing stopped at -34.3 ps at FF on scan
  inputs from the ungated ingress registers; the route ECO closed them with
  529 hold buffers.
* The TAP clock's slew at TT passes by 1.4 ps. The TAP's data shift
  registers still stand in the rows at the spine's top edge where the home
  side of the completion queue is gathered.
* The control mutants and the throughput goal are unchanged.

.. image:: images/snoop_filter_routed_11.png
   :width: 400
