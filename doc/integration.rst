=================
Integration notes
=================

The slice is delivered as one hardened top level (``snoop_filter``) that
contains four placed and routed copies of the bank partition. You connect it to
the cluster's eight L2 caches, the home agent, the register ring, the chip's
TAP chain and the scan compression logic. The ports and registers are
specified in the interface specification, and this document lists what the
rest of the chip must provide and what it receives.

Views
=====

The Makefile builds the hand-off views from a clean checkout. `make signoff`
runs both levels to GDS (the top's LEF and Liberty are written by
`make top-views`, one corner a session and without port drivers or loads) and
then the sign-off command and the project's own checks. The chain table of the test
definitions is written by `make scan-flush`, which traces every chain in the
final netlists before it shifts a pattern through them. `make handoff`, the
last step of `make signoff`, collects the package in `build/handoff/`, where
`MANIFEST.txt` lists each file with its size, SHA-256 digest and source, and
the commit it was built from. It refuses to write a package when any view is
missing.

The constraints in `constraints/` take their port budgets from the mean clock
arrival of the registers, which a helper of the sign-off command computes. The
package holds them resolved on the final netlist instead, as plain SDC in
which each port delay refers to one register clock pin (`-reference_pin`).
The kit's extraction rules have one RC corner, so one SPEF of each level
serves SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - layout of the top with the banks merged
   * - LEF
     - abstract of the top, pins on the south, north and west edges, signals
       up to M7, power on M9
   * - Liberty
     - timing model of the top at SS, TT and FF, one arc per clocked output.
       The SS view gives each output's latest clock-to-output delay, for
       setup. The FF view gives the earliest, for hold, so it understates
       setup delays at FF. Time setup with the SS view and hold with the FF
       view. The banks inside the top are modelled the same way.
   * - Netlist
     - the top and the bank partition, with scan inserted
   * - SPEF
     - parasitics of the top and the bank
   * - SDC
     - one file per mode (``func``, ``shift``, ``capture``, ``mbist``)
   * - Test definitions
     - the 16 chains with their lengths, parity and order of flops, and the
       interface specification with the TAP instructions and data registers
   * - IR report
     - static drop per rail at each level, at the workload and in MBIST, and
       the measured figures

Clocks and resets
=================

The three clocks are asynchronous to each other, and you may derive them from
any sources. You give ``core_clk`` 1.25 ns in function, capture and MBIST and
10 ns in shift, ``ring_clk`` 10 ns, and ``tap_tck`` 40 ns. In shift,
``core_clk`` and ``ring_clk`` must be in phase. The port budgets assume
external delays of 560 ps on the core channels, 680 ps on the home agent, 4 ns
on the ring and 20 ns on the TAP. The TDO budget is counted from the falling
edge of ``tap_tck``.

Each reset is active low and may be asserted asynchronously. Its clock must run
while it is low, and it must be held for at least 16 ``core_clk``, 4
``ring_clk`` or 2 ``tap_tck`` cycles. The L2s' credit state must reset with
``core_rst_n``. After a core reset the slice initializes its directory and
raises ``req_ready`` within 600 cycles.

L2 obligations
==============

Each L2 must:

* accept every snoop in the cycle it arrives, and return exactly one credit
  (one cycle of ``snp_credit``) for every snoop once it has room again,
* acknowledge every BACK_INVAL with exactly one BI_ACK, also for a line it
  has already evicted, and never hold a BI_ACK back behind its own requests,
* follow the GRANT rule for a BACK_INVAL that meets an outstanding read,
  acknowledging at once before GRANT and after invalidating the fill once
  GRANT has arrived,
* have at most 8 reads outstanding, counted from the request transfer to the
  fill,
* send no request for a line while it has a read of that line outstanding,
  BI_ACK excepted,
* put its own channel number in the core ID field.

To sustain one GRANT every 8 cycles per channel, an L2 must return each
credit within a round trip of 32 cycles.

In lock mode pair p uses channel 2p alone, with core ID 2p. The cluster's
lockstep logic feeds the redundant L2 from channel 2p. Channel 2p+1 is not
ready, receives no snoop and may leave ``snp_credit`` at any value. Before you
lock or unlock a pair, you should stop that pair's reads, because reads queued
across the change are executed under the new pairing.

The home agent supplies the data of every completion. When the completion's
owner valid bit is set, the named owner core sends the data. ``home_ready``
may be low at any time, which stalls reads and leaves evictions and BI_ACKs
flowing.

Ring master obligations
=======================

The ring master must send at most one request at a time and wait for its
response before sending the next. A node is addressed by hop count, 0 for the
first node after the master. The masks must be written after core reset and
before the first request, because later mask writes are refused.
``PAIR_LOCK`` must be written only while its bit [8] reads as 0. A write that
overlapped a core reset must be checked against the returned value and
repeated if needed.

Scan and MBIST
==============

Scan uses 16 chains. Chain k enters at ``scan_in[k]`` and leaves at
``scan_out[k]`` beside bank (k div 4) on the south edge, so the compression
logic's connections should come from below each bank. For shift, hold
``test_mode`` and ``scan_en`` high and clock ``core_clk`` and ``ring_clk`` at
10 ns in phase. For at-speed capture, keep ``test_mode`` high, lower
``scan_en`` at least one shift period (10 ns) before the first capture pulse,
and pulse ``core_clk`` at 1.25 ns. The flow times ``scan_en`` to the scan
flops within a shift period only. ``test_mode`` bypasses the reset
synchronizers, so the tester drives the resets directly. The TAP and its
registers are not on the chains, and the chain lengths are given in the test
definitions.

Chain k runs through chain (k mod 4) of its bank and then through a segment
of top flops. In the layout of top-route-14 the bank chains hold 352 or 353
flops and the top segments 605 or 606, 957 to 959 flops a chain, and the
chain table of the test definitions gives each chain's length. A lockup latch
on ``core_clk`` leads each ``scan_in`` into its bank, another follows every
clock change and one ends each segment, so a chain's shift length is its flop
count. The
scan flops have only an inverting output, so the data inverts at every flop,
and the chain table gives each chain's parity. The bank chain's output enters
the top segment through a gate with ``scan_en``, and every ``scan_out`` is
gated with ``scan_en`` and reads 0 outside shift.

MBIST is run through the TAP with ``core_clk`` at 800 MHz and the L2s empty,
for example after core reset and before the first request. The sequence is:

#. Load MBIST_START, shift in a 1 and pass Update-DR.
#. Wait about 3,100 ``core_clk`` cycles for the march and 520 for the
   initialization walk that follows it.
#. Load MBIST_STATUS, and shift out the 180 bits, LSB first.

A macro has passed when its done bit is 1 and its fail bit is 0. ``STATUS[4]``
and ``STATUS[5]`` give the same result through the ring. The manufacturer
field of IDCODE is 0 and must be assigned when the slice joins the chip's TAP
chain.

Power
=====

The slice's M9 straps are fed from bumps on a 50 um pitch per rail, with the
VDD and VSS arrays offset by 25 um in x and y, and each bump feeds the straps
under its pad. The slice must meet 3% static drop per rail from its bumps at 1.25
times its worst load, which leaves 2.4% at the workload's power, budgeted as
0.4% in the banks and 2.0% at the top. The measured drop is 0.22% in the bank
and 1.58% at the top, 2.24% for the slice at 1.25 times the load
(top-route-14, on the bank of bank-route-4). Drops in the package and above the bumps belong to
the chip's own budget. With no requests, the banks' root clock gates close,
and 16 cycles after the last activity the top's root clock gate closes too.
The idle power is recorded against its target in the run records.

Estimates
=========

These figures are estimates and are marked so wherever they appear:

* The macro timing, because the kit's fakeram views are typical only. Every
  macro path carries a 10% derate.
* The macro power in IR analysis, counted as 5 mW per ``fakeram_256x128``
  and 3 mW per two-port macro.
* The bank's port budgets, which are derived from the top's registers at the
  bank's pins.

The planned cell counts (about 24,000 per bank and 16,000 in the top) were
replaced by synthesis: 15,468 cells per bank at WAYS 8 (bank-route-4) and
47,272 logic cells in the top (top-route-14).

Measured figures (cell counts, slack, power, IR drop and scan wire) are
recorded in the run records.
