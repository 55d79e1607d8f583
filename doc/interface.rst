==============================
Snoop filter slice interface
==============================

The slice talks to eight L2 caches over request and snoop channels, to the home
agent over one completion channel, to the SoC's configuration over a register
ring, and to the chip's test logic over a TAP and 16 scan chains. Every port is
synchronous to one of three asynchronous clocks. This document gives what you
see at the ports and registers. The design behind them is described in the
specification.

Ports
=====

The request and snoop buses are packed vectors with channel c at bits
[W*c+W-1:W*c], where W is the payload width.

=====  ======================================  =======  ======  ============  ===================================
Edge   Port                                    Dir      Width   Clock         Use
=====  ======================================  =======  ======  ============  ===================================
south  ``req_valid``                           in       8       ``core_clk``  request valid per channel
south  ``req_ready``                           out      8       ``core_clk``  request ready per channel
south  ``req_payload``                         in       8 x 48  ``core_clk``  request
south  ``snp_valid``                           out      8       ``core_clk``  snoop transfer per channel
south  ``snp_payload``                         out      8 x 44  ``core_clk``  snoop
south  ``snp_credit``                          in       8       ``core_clk``  one pulse returns one credit
south  ``core_clk``, ``core_rst_n``            in       1, 1                  core clock, active-low reset
south  ``scan_in``, ``scan_out``               in, out  16, 16  ``core_clk``  scan chains, 4b to 4b+3 by bank b
north  ``home_valid``                          out      1       ``core_clk``  completion valid
north  ``home_ready``                          in       1       ``core_clk``  completion ready
north  ``home_payload``                        out      72      ``core_clk``  completion
west   ``ring_clk``, ``ring_rst_n``            in       1, 1                  ring clock, active-low reset
west   ``ring_in_valid``, ``ring_in_data``     in       1, 8    ``ring_clk``  ring input
west   ``ring_out_valid``, ``ring_out_data``   out      1, 8    ``ring_clk``  ring output
west   ``tap_tck``, ``tap_trst_n``             in       1, 1                  test clock, active-low test reset
west   ``tap_tms``, ``tap_tdi``                in       1, 1    ``tap_tck``   IEEE 1149.1
west   ``tap_tdo``                             out      1       ``tap_tck``   changes on the falling edge
west   ``scan_en``, ``test_mode``              in       1, 1                  scan shift enable, test mode
=====  ======================================  =======  ======  ============  ===================================

Request channel
===============

A request is transferred on a rising edge of ``core_clk`` at which
``req_valid[c]`` and ``req_ready[c]`` are both high. ``req_ready`` comes from
a register and does not depend on ``req_valid``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [47:44]
     - opcode
   * - [43:41]
     - core ID, which must equal the channel number
   * - [40:0]
     - line address

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Opcode
     - Name
     - Meaning
   * - 4'h1
     - READ_SHARED
     - read for a shared copy
   * - 4'h2
     - READ_UNIQUE
     - read for an owned copy, also used to upgrade
   * - 4'h3
     - EVICT
     - the L2 dropped the line
   * - 4'h4
     - BI_ACK
     - acknowledges one BACK_INVAL of this line
   * - other
     - reserved
     - accepted, dropped and counted in ``BAD_REQUEST``

A request whose core ID differs from its channel number is also accepted,
dropped and counted in ``BAD_REQUEST``. Requests of one channel to one line
take effect in the order sent, provided that the L2 sends no request for a
line while it has a read of that line outstanding, BI_ACK excepted. Order
between lines is free.

Snoop channel
=============

A snoop is transferred in every cycle in which ``snp_valid[c]`` is high. There
is no ready. The slice sends only with a credit, so the L2 must accept every
snoop.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [43:41]
     - snoop opcode
   * - [40:0]
     - line address

.. list-table::
   :header-rows: 1
   :widths: 10 18 56 16

   * - Opcode
     - Name
     - L2 action
     - Acknowledged
   * - 3'h1
     - SNP_SHARED
     - downgrade to shared and send dirty data to the home agent
     - no
   * - 3'h2
     - SNP_INVALIDATE
     - invalidate (sent to the other sharers of a READ_UNIQUE)
     - no
   * - 3'h3
     - BACK_INVAL
     - invalidate and reply BI_ACK on the request channel
     - exactly once
   * - 3'h4
     - GRANT
     - the directory has recorded this core's read of this line
     - no

Other opcodes are never sent. Snoops to one channel leave in the order in which
the slice produced them. A read's snoops and GRANT leave ahead of its victim's
BACK_INVAL.

Credits
-------

Each snoop channel holds 4 credits after core reset. Every transfer uses one,
and each cycle in which ``snp_credit[c]`` is high returns one. ``snp_valid`` is
never asserted without a credit. The L2 must never return more credits than it
has received snoops, and its own credit state resets with ``core_rst_n``.

GRANT rule
----------

Every read that the directory records sends GRANT to its requester, on the
same snoop port and before any later BACK_INVAL of that line to that core. A
read that gets retry is recorded later and gets its GRANT then. The L2 uses
GRANT to decide when to acknowledge:

* A BACK_INVAL for a line with a read outstanding and no GRANT yet is
  acknowledged at once. It concerns an earlier copy, not the coming fill.
* After GRANT the L2 treats the line as held. It applies a later
  SNP_SHARED, SNP_INVALIDATE or BACK_INVAL once the fill has arrived, and
  sends BI_ACK after invalidating the filled line.

Completion channel
==================

A completion is transferred on a rising edge at which ``home_valid`` and
``home_ready`` are both high. The slice sends exactly one completion per
recorded read, and none for a retry, an eviction or a BI_ACK. Completions
leave in the order in which the reads' results leave the banks, which keeps
order per line and leaves order between lines free.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [40:0]
     - line address
   * - [43:41]
     - requesting core ID (channel number, 2p for a locked pair)
   * - [44]
     - 1 for READ_UNIQUE, 0 for READ_SHARED
   * - [45]
     - requester is a locked pair
   * - [53:46]
     - snoop vector, the channels sent SNP_SHARED or SNP_INVALIDATE for this
       read
   * - [54]
     - owner valid, one core held the line unique and was snooped, and it
       supplies the data
   * - [57:55]
     - owner channel, zero when [54] is 0
   * - [65:58]
     - sharer vector of the requester's group entry after this read
   * - [66]
     - hit, the requester's group already had an entry for the line
   * - [67]
     - a corrected ECC error was seen in this lookup
   * - [68]
     - an uncorrectable ECC error was seen in this lookup, and the affected
       entry was treated as invalid
   * - [70:69]
     - bank number
   * - [71]
     - the other group held the line

Latency
=======

A read transferred in cycle n, without contention, has its snoops and GRANT
high on ``snp_valid`` no later than cycle n+14. Without contention means an
idle bank, an empty back-invalidation queue, credits on every target channel
and no race-table conflict. The slice reaches the port in cycle n+11 or n+12.

Lock mode
=========

When ``PAIR_LOCK[p]`` is active, the pair uses channel 2p alone. Its requests
carry core ID 2p, its snoops and GRANTs go to channel 2p, and completions name
channel 2p with bit [45] set. Channel 2p+1 has ``req_ready`` low, receives no
snoop, and its ``snp_credit`` is ignored (its counter stays at 4). A new
pairing takes effect at the ports when ``PAIR_LOCK[8]`` falls.

Where requests meet
===================

The table gives the outcome wherever requests can meet on one line or one
resource.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - The same line from two cores
     - The bank serializes the two lookups, and the order between them is
       free. The second sees the update of the first. For two READ_UNIQUE,
       the second snoops the first with SNP_INVALIDATE and becomes the owner,
       and the completions leave in the same order.
   * - A read for a line whose READ_UNIQUE is recorded but not yet filled
     - The snoop reaches the owner after its GRANT. The owner applies it
       after the fill (GRANT rule).
   * - An eviction against a back-invalidation of the same line and core
     - If the back-invalidation is pending in the race table when the
       eviction issues, the eviction is dropped. If the eviction is processed
       first, the core is no longer a sharer and gets no BACK_INVAL. Either
       way, the L2 acknowledges every BACK_INVAL it receives, even for a line
       it has already evicted.
   * - A read of a victim line
     - The read waits until every BI_ACK of that victim has arrived. A read
       that reaches the bank within 8 cycles of the victim choice gets retry
       and is parked, and a later read is parked at issue. It then issues,
       misses and allocates. This includes a read from a core that is itself
       a target of the back-invalidation.
   * - The same set in consecutive lookups
     - Each lookup sees the update of the lookup ahead, so lookups to one set
       take effect in issue order. An eviction whose line was just victimized
       finds no entry in its group and has no effect.
   * - A pairing change with queued traffic
     - Reads stop issuing and wait in queues and staging until the switch,
       then issue under the new pairing. A read from core 2p+1 that issues
       after pair p is locked is recorded for the pair, and its GRANT and
       completion name channel 2p. Evictions and BI_ACKs keep flowing, except
       that evictions from the changing pair's cores are dropped until the
       switch. Every channel stays ready as under the old pairing.
   * - A BACK_INVAL meeting an outstanding read
     - Decided by the GRANT rule. The L2 acknowledges at once before GRANT,
       and after invalidating the fill once GRANT has arrived.
   * - A BI_ACK with no matching entry
     - Dropped without effect.
   * - Reads that find a resource full
     - A read that finds no race-table entry, completion slot or queue slot
       is parked in staging and issues later. Evictions and BI_ACKs never
       wait for these resources.

Register ring
=============

The ring is an 8-bit daisy chain in the ``ring_clk`` domain. A byte is
transferred in every cycle in which the valid bit is high. A frame is six
consecutive valid bytes:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Byte
     - Content
   * - 0
     - header, [7:6] kind (01 read, 10 write, 11 response, 00 never used),
       [5:0] hop count for a request or status for a response
   * - 1
     - register address
   * - 2 to 5
     - data[7:0] to data[31:24], ignored in a read request

A request with hop count 0 is for this node. The node takes it off the ring,
performs the access in the core domain, and then sends a response with the
same address and the register value after the access. Every other frame is
forwarded one ``ring_clk`` cycle later, a request with its hop count
decremented by one and a response unchanged. A frame for this node whose valid
drops before the sixth byte is discarded. A truncated frame for another node
is forwarded as far as it came. While ``ring_rst_n`` is low,
``ring_out_valid`` is low and input frames are discarded.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - address not mapped (addresses 0x0A to 0xFF), data 0
   * - 2
     - write refused, register unchanged

Registers
---------

The registers are 32 bits wide. Unused bits read as zero and are ignored on a
write. A write to a read-only register is refused. A read of ``CLEAR`` returns
zero.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - {24'h534601, WAYS[7:0]}, 32'h5346_0108 at WAYS = 8
   * - 0x01
     - ``PAIR_LOCK``
     - RW
     - Write [3:0] requested pairing. Read [3:0] active pairing, [7:4]
       requested pairing, [8] change in progress. Reset 0 (all split).
   * - 0x02
     - ``WAY_MASK_LOCK``
     - RW
     - [WAYS-1:0] ways of the lock group. Reset lower half (8'h0F).
   * - 0x03
     - ``WAY_MASK_SPLIT``
     - RW
     - [WAYS-1:0] ways of the split group. Reset upper half (8'hF0).
   * - 0x04
     - ``STATUS``
     - RO
     - [0] initialization done in all banks, [1] pairing change in progress,
       [2] mask write refused (sticky), [3] uncorrectable ECC seen in a
       lookup or pairing walk step (sticky),
       [4] MBIST ran since reset, [5] MBIST failed in some macro
   * - 0x05
     - ``ECC_CORRECTED``
     - RO
     - [15:0] lookups and pairing walk steps in which at least one entry
       was corrected, saturating
   * - 0x06
     - ``ECC_UNCORRECTABLE``
     - RO
     - [15:0] lookups and pairing walk steps that found at least one
       uncorrectable entry, saturating
   * - 0x07
     - ``BAD_REQUEST``
     - RO
     - [15:0] reserved opcodes and core-ID mismatches, saturating
   * - 0x08
     - ``ECC_INJECT``
     - RW
     - [1:0] 0 none, 1 flip one data bit, 2 flip two data bits. [3:2] bank.
   * - 0x09
     - ``CLEAR``
     - WO
     - Writing 1 to [0] clears ``STATUS[2]``. Writing 1 to [1] clears
       ``STATUS[3]`` and the three counters.

A mask write is refused, and ``STATUS[2]`` set, when the masks would overlap
or when any request has been accepted since core reset. You set the masks once
after reset, before traffic. A group whose mask is empty records no lines, and
its reads are completed with hit 0 and sharers 0 and get no GRANT, so every
group that has members needs ways.

A ``PAIR_LOCK`` write with a value different from the requested pairing
starts a pairing change. Bit [8] stays high until the new pairing is active,
which takes at most 600 cycles after the reads in flight have drained, the
back-invalidation queue has emptied and the changing pairs' cores have
acknowledged every BACK_INVAL, when no line must be dropped and no eviction
reaches the banks during the walk. Each eviction that a bank takes during its
walk adds at most two cycles. You write
``PAIR_LOCK`` only while bit [8] is low. A write that changes several pairs
walks the banks once per changed pair, in ascending pair order, each walk
under the groups that the earlier ones left. The whole new pairing takes
effect at once when bit [8] falls. Each walk takes at most 600 cycles without
drops and without evictions, and two cycles more for each eviction that a bank
takes meanwhile, so reads stop that long for each changed pair.

``ECC_INJECT`` stays armed until used. The write of the next lookup or pairing
walk step in the selected bank flips data bit 0 (and bit 1 for code 2) of
every way's codeword in that set, and the field then returns to 0. The next
lookup of that set reports a corrected or an uncorrectable error in every way,
also when it issues in the bank's next slot.

TAP
===

The TAP follows IEEE 1149.1, with a 4-bit instruction register. Capture-IR
loads 4'b0001, and codes not listed select BYPASS. ``tap_tdo`` changes on the
falling edge of ``tap_tck``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - Code
     - Instruction
     - DR bits
     - Data register
   * - 4'b0001
     - IDCODE
     - 32
     - 32'h0534_6001 (version 0, part 16'h5346, manufacturer 11'h000,
       bit 0 set), selected after reset
   * - 4'b1111
     - BYPASS
     - 1
     - bypass bit
   * - 4'b1000
     - MBIST_START
     - 1
     - Update-DR with a 1 starts one MBIST run in all 18 macros. TCK may stop
       in Run-Test/Idle and resume without starting another, and
       ``tap_trst_n`` starts nothing. A start while MBIST runs is ignored.
   * - 4'b1001
     - MBIST_STATUS
     - 180
     - 18 fields of 10 bits, shifted out LSB first

Field k of MBIST_STATUS occupies bits [10k+9:10k]: [0] done, [1] fail, [9:2]
first failing address, zero-extended. Fields 0 to 15 are bank b, macro m at
k = 4b+m, field 16 is the back-invalidation queue and field 17 the request
staging. Capture-DR copies the core-domain status. The fail and address bits
of a macro are valid once its done bit is 1 and read as zero before. Done and
fail stay set until the next start. Each done bit reaches the TAP through a
two-stage synchronizer, so a Capture-DR within two ``tap_tck`` cycles after
the engines clear their status can read a field as done with fail and address
already cleared. The engines clear at a ``core_rst_n`` and when a run starts,
which is up to about 16 ``tap_tck`` cycles after MBIST_START if the banks are
still in their initialization walk.

MBIST takes about 3,100 ``core_clk`` cycles, and the banks then run their
initialization walk of about 520 cycles. ``req_ready`` is low throughout.
MBIST overwrites the directory, so you start it only while the L2s hold no
lines.

Test ports
==========

``test_mode`` high selects scan and at-speed capture. It bypasses the reset
synchronizers, so the three reset pins act on the logic directly.
``scan_en`` high shifts the 16 chains from ``scan_in`` to ``scan_out`` on
``core_clk`` at 10 ns. Chain k holds chain (k mod 4) of bank (k div 4)
followed by a top segment. Both pins are low in functional operation.

Resets
======

Each reset is active low and asynchronous at its pin. The minimum lengths are
derived in the specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum
     - Seen at the ports
   * - ``core_rst_n``
     - 16 ``core_clk``
     - From the moment it is low, ``req_ready``, ``snp_valid`` and
       ``home_valid`` are low, so no transfer happens on the first edge of
       the reset. ``snp_credit`` is ignored and every credit counter returns
       to 4. The registers return to their reset values. A run, or an
       MBIST_START that reaches the core while ``core_rst_n`` is low, is
       cleared. A start that arrives after the release runs once, and the
       banks' engines start after their initialization walk. After release,
       ``req_ready`` stays low until ``STATUS[0]`` is set. ``req_ready`` is
       first high at the 524th rising edge of ``core_clk`` after
       ``core_rst_n`` rises (the 522nd with ``test_mode`` high, which bypasses
       the synchronizer). The testbench checks this after every core reset.
       When an MBIST start reaches the core during that walk, ``req_ready``
       stays low through the run and the initialization walk that follows
       it.
       The count is made of two cycles of synchronizer, the initialization
       walk of 519 cycles (256 steps of two cycles and 7 of pipeline) and the
       registers from the walk's end to ``req_ready``.
   * - ``ring_rst_n``
     - 4 ``ring_clk``
     - The frame in progress is dropped, and ``ring_out_valid`` is low from
       the moment ``ring_rst_n`` is low. No
       register changes. The release passes a two-stage synchronizer, so the
       node takes its first byte on the third rising edge of ``ring_clk``
       after ``ring_rst_n`` rises. A ring master must start no frame earlier.
   * - ``tap_trst_n``
     - 2 ``tap_tck``
     - The TAP enters Test-Logic-Reset with IDCODE selected. A running MBIST
       continues, and its status stays readable. The reset acts on the TAP
       directly, without a synchronizer, so the first rising edge of
       ``tap_tck`` after release is already used. As IEEE 1149.1 requires,
       ``tap_tms`` must be high while ``tap_trst_n`` rises.

A ring access is in flight from the last byte of its request frame until the
first byte of its response leaves the node. An access in flight when ``core_rst_n`` alone is asserted still gets one
response, with status 0 and the register value read after the reset. A write
in that case is repeated as a read once the core is out of reset, so its
response carries the register's reset value, and you write again. A write that reached the core domain before a ring reset
alone may take effect, but its response is not sent. Resets asserted together
act as each does alone.
