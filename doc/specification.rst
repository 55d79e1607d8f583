==============================
Snoop filter slice
==============================

The snoop filter slice is an inclusive directory for one eight-core cluster of a
split-lock automotive SoC. It tracks every line held in the cores' private L2
caches, sends the snoops and back-invalidations that keep those caches coherent,
and reports the result of every read to the home agent. The eight cores run
split or as up to four lockstep pairs. The SoC carries four slices, two per
cluster, interleaved on address, and each slice serves its share of the
cluster's lines on its own.

A slice is a top level with four copies of one hardened bank partition. Each
bank holds 256 sets of WAYS entries, and at the planned WAYS of 8 a slice
tracks 8,192 lines. The design is
implemented in ASAP7 at 800 MHz (SS, 0.63 V, 100 C). The ports, frame formats
and registers are specified in the interface specification, and this document
covers what lies behind them.

Levels and names
================

==============  ================  ==============================  ==============================
Level           Module            Sign-off configuration          Copies
==============  ================  ==============================  ==============================
Top             ``snoop_filter``  ``signoff/snoop_filter.toml``   1
Bank partition  ``filter_bank``   ``signoff/filter_bank.toml``    4 (``u_bank_0`` to
                                                                  ``u_bank_3``), one master
==============  ================  ==============================  ==============================

The locked limits of each level use the clock, mode and port names below, so
these names must not change.

============  ========================  =====================================
Clock         Period                    Logic in the domain
============  ========================  =====================================
``core_clk``  1.25 ns (10 ns in shift)  directory, crossbars, queues, MBIST,
                                        active configuration
``ring_clk``  10 ns                     register ring node
``tap_tck``   40 ns                     TAP controller and its data registers
============  ========================  =====================================

===========  ===============================  ==============================
Mode         Case analysis                    Clocks (ns)
===========  ===============================  ==============================
``func``     ``test_mode`` 0, ``scan_en`` 0   1.25, 10, 40
``shift``    ``test_mode`` 1, ``scan_en`` 1   10 and 10 in phase, 40
``capture``  ``test_mode`` 1, ``scan_en`` 0   1.25, 10, 40
``mbist``    MBIST select registers 1         1.25, 10, 40
===========  ===============================  ==============================

The clocks are listed in the order ``core_clk``, ``ring_clk``, ``tap_tck``.

Each mode has its own sign-off SDC per level (``snoop_filter_func.sdc`` and
``filter_bank_func.sdc`` for ``func``, and so on). Every mode defines all
three clocks. The flow uses a fifth file (``*_flow.sdc``) that leaves
``scan_en`` and ``test_mode`` free, so that repair in the flow sees the shift
paths through the clock gates. The sign-off modes hold those two pins by case
analysis.

Address map and directory entry
===============================

A slice sees the line address LA[40:0]. LA[2:1] selects the bank and LA[10:3]
the set. The other 31 bits form the tag, {LA[40:11], LA[0]}.

Every entry is a 64-bit SEC-DED codeword of 57 data bits and 7 check bits. Two
entries share one 128-bit macro word, so macro m of a bank holds way 2m in bits
[63:0] and way 2m+1 in bits [127:64]. A bank has WAYS/2 macros, one word of each
per set, and a lookup reads all of them in one access (512 bits at WAYS = 8).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Codeword bits
     - Content
   * - [30:0]
     - tag
   * - [32:31]
     - state (00 invalid, 01 shared, 10 unique). The value 11 is never
       written, and it is read as invalid and counted as an uncorrectable
       error.
   * - [40:33]
     - sharer vector, one bit per core (bit 2p for a locked pair p)
   * - [56:41]
     - zero
   * - [62:57]
     - Hamming check bits c[5:0]
   * - [63]
     - overall parity, even over all 64 bits

The Hamming code places the data bits at codeword positions 1 to 63 that are
not powers of two, in increasing order, so d[0] is at position 3, d[1] at 5,
d[2] at 6 and d[3] at 7. Check bit c[i] is the XOR of the data bits whose
position has bit i set. On a read the decoder forms the syndrome (recomputed
check bits XOR stored) and the parity of all 64 bits. A zero syndrome with
even parity is a clean word. Odd parity is a single error, which is corrected
at the position given by the syndrome (a zero syndrome points at the parity bit
itself). A nonzero syndrome with even parity is a double error, which cannot be
corrected.

An all-zero word is a valid codeword, so a cleared macro holds invalid entries.
An uncorrectable entry is treated as invalid and flagged in the result. Note
that the lines it tracked are then no longer covered by the directory, so the
system must treat an uncorrectable error (``STATUS[3]``) as fatal to coherence.

WAYS is the sizing parameter of ``filter_bank``. It is planned at 8 and may be
set to any even value from 6 to 12 after the first synthesis, to come nearest
24,000 cells per bank. The lookup rate does not depend on it, and coverage
scales with it. The floorplan below serves WAYS of 6 or 8 only.

Ways, groups and lock mode
==========================

``PAIR_LOCK[p]`` locks cores 2p and 2p+1. A locked pair uses channel 2p alone
for requests, snoops and credits, and its sharer bit is 2p. Channel 2p+1 is
idle, with ``req_ready[2p+1]`` low, no snoops and no credits counted. The
cluster's lockstep logic feeds the redundant L2.

Locked pairs form the lock group and split cores the split group.
``WAY_MASK_LOCK`` and ``WAY_MASK_SPLIT`` give each group its own ways, and a
mask write that makes them overlap is refused. An entry belongs to the group
whose ways hold it and records only that group's sharers. A line used by both
groups has one entry in each.

Every lookup compares its tag against all ways of the set. A hit in the
requester's own group, allocation and victim choice are confined to that
group's ways, so neither group can evict the other's entries. A read still
snoops the holders recorded in the other group's entry and changes that
entry's state as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Request
     - Directory action
   * - READ_SHARED
     - On an own-group hit the requester's bit is added. If that entry is
       unique with another owner, the owner gets SNP_SHARED and the entry
       becomes shared. If the other group's entry is unique, its owner also
       gets SNP_SHARED and that entry becomes shared. On an own-group miss a
       shared entry with the requester's bit is allocated in the own group.
   * - READ_UNIQUE
     - Every other sharer in both groups gets SNP_INVALIDATE, the other
       group's entry is cleared, and the own entry becomes unique with the
       requester's bit alone (allocated on a miss).
   * - EVICT
     - The requester's bit is cleared in its own group's entry, which becomes
       invalid when no sharer remains. A miss is ignored.

Allocation takes the lowest invalid way in the group's mask. When there is
none, the victim is the first way in the mask at or after a 4-bit round-robin
pointer, wrapping to way 0. The bank has one such pointer for all sets, and it
advances by one on every victimization of a valid entry. The pointer counts
from 0 to WAYS-1 and then returns to 0. Every sharer of the victim gets
BACK_INVAL.

A group whose mask is empty cannot record lines. Its reads still send their
snoops to other holders and get a completion (hit 0, sharers 0), but no GRANT.
You must therefore give ways to every group that has members.

Top level
=========

The top (``snoop_filter``) was planned at about 16,000 cells. Its synthesis
gives 47,161 logic cells (top-arbiter-turns). It contains these units:

* Eight request ingress units. Each has an ingress register and a two-entry
  queue per bank, so a request for a busy bank never blocks one for an idle
  bank. A BI_ACK is taken from the ingress register straight to the race table
  and never waits behind another request. An eviction that enters a bank queue
  whose first entry is a read is placed ahead of that read. This keeps the
  order per line, because an L2 sends no request for a line while its read of
  that line is outstanding, and it keeps evictions at the queue heads so that
  the bank that loses the read turn of its issue cycle still has work. Reads
  of one channel to one bank therefore issue, and complete, in the order sent,
  unless one of them is parked in staging.
* The request crossbar (8 to 4), with a round-robin arbiter per bank over the
  eight queue heads, the parked reads of that bank and the walk steps of the
  rebuild sequencer. Banks 0 and 2 issue in even cycles and banks 1 and 3 in
  odd cycles of a free-running phase counter that is never gated. The arbiter
  serves its ten requesters in turn, with one exception. A channel whose
  ingress register holds a request for the bank while its queue for that bank
  is full holds back its requests for every other bank, so it may be served
  ahead of its turn, at most 15 times between two grants in turn. Such
  grants take the waiting channels in turn from a pointer that both classes
  share, and leave the class's own turn where it is. Reads and evictions take
  their turns in two round-robin orders, each with its own pointer and count,
  so an eviction that a bank takes while its partner holds the read turn never
  moves a waiting read's turn. A requester that keeps offering to a bank waits
  for at most 159 lookups of others in its class between two of its own (nine
  in turn and 15 ahead of each of the ten turns). Parked reads and walk
  steps are served in turn only. The
  parked reads of a bank are taken in turn over the 64 staging entries
  (numbered 8 x channel + slot): in every fourth cycle the bank's staging head
  is loaded from the first ready entry after the one it loaded last, so every
  parked read of the bank is loaded within 63 of the bank's loads, and no
  channel's parked reads wait behind the continuing traffic of others.
  BI_ACKs that all eight channels offer together are taken in turn in the
  same way, with at most seven of other channels between two of one channel.
* The read turn. Banks 0 and 2 (and banks 1 and 3) share an issue cycle, and
  only one of the two may issue a read in it. The turn goes to a bank whose
  partner has an eviction to offer and it has none, and otherwise alternates
  between the two whenever both have a read. A bank that is closed (busy,
  initializing or in MBIST) offers nothing, so its partner reads. With only
  reads waiting for one bank and only evictions at the heads of its partner,
  both banks take a lookup in every shared issue cycle.
* Request staging, 64 parked reads in a ``fakeregfile_64x64``, eight per
  channel. A read that cannot issue is moved here, so its channel keeps
  flowing. The staging index of every issued read follows the bank pipeline
  in a seven-stage delay line, and the read's result takes it from there: at
  most one read issues per cycle, and its result is registered in the top a
  fixed seven cycles after issue.
* The race table, 32 entries of line address and pending-acknowledge vector.
  It serializes core evictions against back-invalidations of the same line.
* The back-invalidation queue, 128 entries in a ``fakeregfile_128x64``. Each
  cycle's bank results make at most one entry: the read result (line, snoop
  opcode, target vector, GRANT target) and the race-table index of each victim
  that the results of that cycle produced. The victim's line and vector stay in
  its race-table entry, which the queue reads when it sends the BACK_INVAL.
  Entries leave in order, and each entry's read snoops and GRANT leave first,
  each part to all its targets in one cycle, then its BACK_INVALs, one part per
  cycle. Every snoop therefore leaves in the order of the results that produced
  it, and a channel without credits holds back the snoops of every channel
  behind it. An empty queue is bypassed by the read part. Two victims in one
  cycle come only from walk steps, which never meet a read result, so the
  second index is kept in the unused line field and an entry takes 62 bits.
* The return crossbar (4 to 8) and the snoop ports, with one credit counter and
  output register per channel.
* The completion queue and the completion output register.
* The configuration unit, with the ring node in the ring domain and the
  active configuration, status and counters in the core domain.
* The rebuild sequencer, the TAP controller, the MBIST engines of the two top
  macros, the reset synchronizers and the pipelined reset, wake and command
  signals to the banks.

A read issues only when a race-table entry, a completion-queue slot and two
back-invalidation queue slots (one for its snoops and GRANT, one for a
victim's BACK_INVAL) can be reserved, and when no race-table entry holds its
line with acknowledgements pending. Otherwise it is moved to staging, and it
returns to arbitration when the blocking entry retires or resources free. A
bank result of retry also returns the read to staging. The race-table entry is
released at the bank result, unless the result carries a back-invalidation.
The entry then takes the victim's line and target vector and retires when
every target has sent its BI_ACK.

An eviction needs no reservation and never waits on the race table. If the
table holds a pending back-invalidation of the same line to the same core, the
eviction is dropped, because the directory no longer lists that core for the
line. The core still acknowledges the back-invalidation.

Bank partition
==============

The bank (``filter_bank``) was planned at about 24,000 cells. Its synthesis
gave 15,550 cells at WAYS = 8 (bank-synthesis-ways). It contains:

* the lookup pipeline below, with one way slice per macro that decodes,
  corrects, compares, updates and encodes its two entries,
* victim choice inside the requester's group mask, and the victim hold
  registers,
* the walker for the initialization after reset and MBIST and for the
  pairing change,
* one MBIST engine per macro, all running in parallel,
* the root clock gate at the partition's clock pin.

The root clock gate is enabled by the bank's pipelined reset, by
``lookup_wake`` and by the bank's own busy state (a lookup in any stage, a walk
or MBIST). A register group with synchronous reset is clock-gated only where
the reset is part of the gate's enable, because otherwise a closed gate would
hold it out of reset.

The bank is hardened and signed off as a block of its own, with the ports
below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Port
     - Use
   * - ``bank_reset`` (in)
     - Active high. The top raises it when ``core_rst_n`` falls and lowers it
       at the second rising edge of ``core_clk`` after ``core_rst_n`` rises
       (in ``test_mode`` it follows ``core_rst_n``), so it lasts at least 16
       cycles. The first rising edge with it high resets the bank, and the
       initialization walk starts when it is low.
   * - ``issue_slot`` (in)
     - High in alternate cycles, in phase for banks 0 and 2 and in the other
       phase for banks 1 and 3. The bank takes lookups and reads its macros
       in these cycles and writes them in the others. The walker, MBIST and
       the victim hold registers keep the same phase.
   * - ``lookup_wake`` (in)
     - High in the cycle before every ``lookup_valid``, ``mbist_start`` and
       ``cfg_load``. It opens the root clock gate through a register.
   * - ``lookup_valid`` (in)
     - A lookup or walk step. The top sends none during the initialization
       walk or an MBIST run.
   * - ``lookup_opcode[2:0]`` (in)
     - 0 READ_SHARED, 1 READ_UNIQUE, 2 EVICT, 3 lock walk step, 4 unlock
       walk step, 5 initialization step. Code 5 is issued only by the bank's
       own walker.
   * - ``lookup_core[2:0]``, ``lookup_locked`` (in)
     - The requesting channel, and high when its pair is locked. For a locked
       pair p the top sends core 2p with ``lookup_locked`` high, and the
       lookup uses the lock group's ways and sharer bit 2p. A walk step takes
       its groups from the opcode and its pair from ``lookup_pair`` instead.
   * - ``lookup_set[7:0]``, ``lookup_tag[30:0]``, ``lookup_race[4:0]``,
       ``lookup_pair[1:0]`` (in)
     - The line's set and tag, the race-table entry, and the pair of a walk
       step.
   * - ``lookup_inject[1:0]`` (in)
     - Injection code, as in ``ECC_INJECT[1:0]``, for the write of this
       lookup.
   * - ``cfg_load``, ``cfg_mask_lock``, ``cfg_mask_split`` (in)
     - A one-cycle pulse that loads both way masks. The bank keeps no copy of
       the pairing, because every lookup carries its own lock bit.
   * - ``mbist_start`` (in)
     - A one-cycle pulse. MBIST starts once the pipeline is empty, or after
       the initialization walk if one is running, and the initialization
       walk follows it. A start during an MBIST run is ignored.
   * - ``result_valid`` (out)
     - High for one cycle, six cycles after the ``lookup_valid`` of every
       lookup and walk step. Initialization steps give no result.
   * - ``result_opcode``, ``result_core``, ``result_race``, ``result_set``,
       ``result_tag`` (out)
     - The lookup's opcode, core, race-table entry, set and tag, with bit 0 of
       the core cleared when ``lookup_locked`` was high.
   * - ``result_retry`` (out)
     - The read matched a victim or walk drop that the bank holds (see Victim
       hold window) and changed nothing. Every outcome field except the ECC
       flags is zero.
   * - ``result_again`` (out)
     - The walk step must be issued again for its set. Lines of the pair
       remain to be moved or dropped, or the step followed a lookup of the
       same set in the bank's previous slot and changed nothing.
   * - ``result_snoop_vector``, ``result_snoop_unique``,
       ``result_owner_valid``, ``result_owner``, ``result_sharers``,
       ``result_hit``, ``result_other_group`` (out)
     - The read's snoop targets (SNP_INVALIDATE when unique), owner, the own
       group's sharers after the lookup, and the hit flags.
   * - ``result_victim_valid``, ``result_victim_tag``,
       ``result_victim_vector`` (out)
     - The victim of a read, or the line a walk step dropped, with the cores
       that get BACK_INVAL.
   * - ``result_ecc_corrected``, ``result_ecc_uncorrectable`` (out)
     - An entry of the set was corrected, or was uncorrectable or in state
       11.
   * - ``busy`` (out)
     - High from reset until the initialization walk has drained, and from
       the cycle after ``mbist_start`` until the walk after MBIST has
       drained.
   * - ``mbist_done``, ``mbist_fail``, ``mbist_fail_addr`` (out)
     - Done, fail and first failing address per macro, held until the next
       start or reset.
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]`` (in),
       ``scan_out[3:0]`` (out)
     - The bank's four scan chains, connected by scan insertion.

Bank pipeline
=============

The single-port macros alternate a read slot and a write slot, so a bank
accepts one lookup every two cycles. The top drives ``lookup_valid`` only in
cycles in which ``issue_slot`` is high. The walker and MBIST keep the same
phase, so no read and write ever share an edge of a macro.

=====  =====  ==================================================================
Stage  Cycle  Work
=====  =====  ==================================================================
L0     t+1    boundary register, set compared with the update in flight
L1     t+2    macro read, address and chip enable registered at the macro
L2     t+3    macro data, SEC-DED check and correction, forward, register
L3     t+4    tag compare, hit and victim choice, sharer update, register
L4     t+5    SEC-DED encode, macro write, result register to the top
=====  =====  ==================================================================

Cycle t is the cycle in which ``lookup_valid`` is high, and ``result_valid``
follows in t+6.

Pipeline stage L2 starts from the macro's clock-to-output time of 218 ps plus the
10% derate, which leaves 1,250 - 35 - 240 = 975 ps for the check, correction
and the register setup.

A lookup two cycles behind reads its set in L1 (t+4) before the lookup ahead
writes in L4 (t+5). The L3 update register is therefore forwarded when the sets
match, and it is taken at the L2 register input: in the cycle in which the
lookup behind loads its L2 registers, they load the update register in place of
the corrected macro data. L3 then compares ready entries, and the select's
fan-out stays off the compare path. Because a bank takes a lookup only every
second cycle, only the lookup directly ahead can hold an unwritten update, so
one forward register suffices. The forward replaces all WAYS entries of the set
and is a single-cycle path, from the update register to the L2 registers, with
no stall and no timing exception. When the lookup ahead writes the set with an
injected double-bit error, the lookup behind takes no forward and reads every
way as invalid and uncorrectable, as the macro would return it. With a
single-bit injection it takes the forward and reports a corrected error in
every way.

Victim hold window
------------------

A victim's tag must stay guarded from its choice in L3 until its race-table
entry can stop later reads at issue. For a lookup with ``lookup_valid`` in
cycle t:

* the victim is chosen in L3 in cycle t+4,
* the result is registered in the top and the race table updated, so the entry
  is visible to the issue check from cycle t+7,
* the issue check in cycle t+7 decides the lookup of this bank in cycle t+8,
  so the lookups in t+2, t+4 and t+6 passed the check without seeing the
  entry. They reach L3 in t+6, t+8 and t+10.

The last unguarded lookup reaches L3 six cycles after the victim's own L3.
The bank holds each victim's set and tag for 8 cycles after its L3, which
covers four later lookups (L3 in t+6 to t+12) and leaves one lookup slot as
margin. A read of any group whose set and tag match a held victim returns
retry, and the top parks it. An eviction is looked up as usual.

Latency and throughput
======================

The latency from a request to its snoop port without contention is counted
from the cycle n in which the request is transferred.

============  ================================================================
Cycle         Step
============  ================================================================
n+1           ingress register, race check and bank arbitration
n+2 (n+3)     issue register (``lookup_valid``), later when the phase differs
n+3 to n+7    L0 to L4
n+8           bank result register
n+9           top result register, race table updated
n+10          snoop target decode register (queue bypassed)
n+11 (n+12)   snoop output register, ``snp_valid`` high
============  ================================================================

The snoop or GRANT is at the port in cycle n+11 or n+12, which meets the limit
in the interface specification (section Latency) with two cycles to spare.

A bank accepts one lookup every two cycles, 500 per 1,000 cycles, so the four
banks together take two lookups per cycle. Every read produces one completion,
and the completion channel carries one per cycle, so the slice sustains at most
one read per cycle. All four banks therefore run at full rate only when reads
are at most half of the lookups and the home agent is always ready. Evictions
and BI_ACKs need no completion. The workload run measures this case (see
Verification).

The other resources are sized from the same figures:

* A read holds its race-table entry from issue (t) until its result is
  registered (t+7). A bank issues at most four lookups in that time, so reads
  in flight occupy at most 16 entries and at least 16 remain for entries that
  wait for BI_ACK.
* Every read reserves two queue slots at issue. The 128 entries hold the two
  slots of all 32 race-table entries with 64 to spare for the backlog of
  slow channels.
* Each channel owns 8 staging entries, and each core may have at most 8 reads
  outstanding, so a parked read always finds an entry.
* A snoop channel has 4 credits. With reads at one per cycle spread over eight
  channels, each channel receives one GRANT every 8 cycles, so the L2 must
  return credits within a round trip of 32 cycles to keep that rate.

Pairing change
==============

Writing ``PAIR_LOCK`` with a new value starts a pairing change, which the
rebuild sequencer runs in five steps:

#. Reads stop issuing and park in their queues or in staging. Evictions and
   BI_ACKs keep flowing, and every channel stays ready as under the old
   pairing. Evictions from the changing pairs' cores are dropped from now on
   until the switch. The directory may then list a core that no longer holds
   the line, which is safe because every BACK_INVAL is acknowledged.
#. The sequencer waits until no read is in flight in the race table, the
   banks are idle, the back-invalidation queue is empty and no entry waits for
   a BI_ACK from a changing pair's core. Entries that wait for other cores'
   BI_ACK may stay.
#. The walkers of all four banks visit sets 0 to 255. The walk steps of each
   bank are one of its arbiter's ten requesters, served in turn with the
   evictions and held reads of that bank, so every channel keeps flowing during
   the walk. A step reserves one race-table entry and one queue slot, then reads
   and rewrites the set. A write that changes several pairs walks the banks
   once per changed pair, in ascending pair order, each walk under the groups
   that the earlier ones left.
#. After the last walk the sequencer waits again as in step 2. The whole new
   pairing then takes effect at once, and ``PAIR_LOCK[8]`` falls.
#. Reads resume and issue under the new pairing.

A locking walk folds the pair (bit 2p+1 is ORed into bit 2p). An unlocking walk
unfolds it, copying bit 2p into 2p+1 for shared entries. A unique entry of the
pair is not copied, because two unique owners would result, so it is dropped
with BACK_INVAL to channel 2p. The pair's bits then move into an entry in the
new group's ways, merging with an entry of the same tag or taking a free way.
The old entries are visited in ascending way order, and the n-th of them is
offered the n-th free way of the new group, counted from the lowest. An entry
that merges leaves its offered way free. Where the new group has no free way,
the pair's bits are dropped with BACK_INVAL to each of the pair's cores listed
in the entry, under the pairing active during the walk.

A step drops at most one line, because it owns one race-table entry and one
queue slot. When more drops remain in the set, the result is ``again`` and the
step repeats the set. Without drops, a bank's walk takes 256 steps of two
cycles plus 7 cycles of pipeline, 519 cycles, within the required 600. With
traffic, each step waits for at most 159 lookups of others. With drops, each
drop adds a step, and the walk waits for race-table entries while
fewer than four are free, so its length is then bounded by the cores'
acknowledgements.

The initialization walk after core reset and after MBIST writes every set to
zero in the same way and takes the same 519 cycles.

Memories
========

=======================  ========================  ==========  ============  ===============
Use                      Macro                     Count       Size (um)     Wrapper
=======================  ========================  ==========  ============  ===============
directory                ``fakeram_256x128``       4 per bank  16.72 x 84.0  ``dir_ram``
back-invalidation queue  ``fakeregfile_128x64``    1           8.36 x 33.6   ``biq_ram``
request staging          ``fakeregfile_64x64``     1           8.36 x 28.0   ``staging_ram``
=======================  ========================  ==========  ============  ===============

At WAYS = 8 the slice has 16 directory macros and 18 in all. Every macro sits
behind its wrapper, which contains the MBIST multiplexer. The kit's fakeram
model ORs writes into the word and its register-file models have the wrong
ports, so the project simulates with its own behavioural models of the three
macros. The kit's fakeram timing views are typical only, so every macro path
carries a 10% derate, and every figure that rests on them is an estimate.

Resets
======

Each clock has its own active-low reset. A reset is asserted asynchronously
and released through a two-flop synchronizer (``reset_sync``) in the top. In
``test_mode`` the synchronizer is bypassed, so the tester controls the reset
directly. All other flip-flops have synchronous reset, because the ASAP7 scan
flip-flop has no reset pin. ``req_ready``, ``snp_valid`` and ``home_valid``
are also forced low by a gate after their registers while ``core_rst_n`` is
low, so that no transfer happens in the cycle a reset starts.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Derivation
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Each bank has its own synchronizer on ``core_rst_n`` in the RTL,
       which asserts the bank's reset as soon as the pin falls. Synthesis
       merges the four, since they compute the same reset, so the netlist of
       top-route-14 has one. The reset is part of the
       enables of the bank's root clock gate and of its register-group
       gates, so the first rising edge after that applies it throughout the
       bank. The top's root clock gate is open while the reset is asserted.
       The ring request and MBIST start synchronizers in the core domain
       settle within 2 cycles. The longest chain is therefore 2 cycles, and 16
       cycles leave 14 to spare.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The 2-flop synchronizer of the returning acknowledge, the edge that
       applies the reset, and one spare.
   * - ``tap_trst_n``
     - 2 ``tap_tck`` cycles
     - One rising edge resets the controller and instruction register, and
       the falling edge after it resets the TDO register. The second cycle is
       spare.

``core_clk`` and ``ring_clk`` must run throughout their resets. When a reset is
asserted alone, it does the following:

* ``core_rst_n`` restores every configuration register, clears the queues,
  staging, race table, counters and the phase counter, and sets every credit
  counter to 4. After release every bank runs its initialization walk, and
  ``req_ready`` stays low until all four have finished (``STATUS[0]``).
* ``ring_rst_n`` resets the ring node only. The frame in progress is dropped
  and the handshake returns to idle. The configuration is unchanged, because
  it lives in the core domain.
* ``tap_trst_n`` puts the TAP in Test-Logic-Reset with IDCODE selected. An
  MBIST run already started continues, and its status stays readable.

When resets are asserted together, each has the effect it has alone. What each
reset looks like at the ports is given in the interface specification, section
Resets.

Clocks and crossings
====================

The three clocks are asynchronous to each other. Setup uncertainty is 35 ps and
hold uncertainty 8 ps on every clock, and hold is met at both SS and FF.
Crossings are bounded by ``set_max_delay`` of 1.25 ns (one ``core_clk``
period) on the data and the handshake levels, not by clock groups, so held
data settles before the synchronized level is seen two destination cycles
later.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Crossing
     - Method
   * - ring to core, core to ring
     - Request and acknowledge levels through ``sync_bits``. The frame's
       address and data are held in ring-domain registers, and the response
       in core-domain registers, until the other side has acknowledged.
   * - core reset to ring
     - ``core_rst_n`` through a ``reset_sync`` on ``ring_clk`` in the ring
       node, asserted at once. While it is asserted the node sends no
       response's first byte, and it repeats the access as a read once the
       core is out of reset.
   * - TAP to core
     - MBIST start as a one-TCK pulse through ``sync_bits``. The core starts
       on its rising edge alone, and a core reset leaves the detector as if
       the pulse were high, so a pulse still high at the release starts
       nothing.
   * - core to TAP
     - MBIST status, stable once its done bit is set. Capture-DR uses the
       synchronized done bits to qualify each macro's fields.

Test
====

Scan has 16 chains at the top boundary. Each bank has four chains of equal
length, and top chain k is chain (k mod 4) of bank (k div 4) followed by a
top segment. The top segments are of equal length, so the chains balance within
2% by construction. The scan ports of bank b's chains (``scan_in[4b+3:4b]``
and ``scan_out[4b+3:4b]``) are placed on the south edge beside that bank, with
their top segments next to them. Chains are ordered by placement. A lockup
latch (``DLLx1_ASAP7_75t_R``) sits wherever a chain crosses a partition
boundary or a clock domain, including one on ``core_clk`` at the top ahead of
each bank's scan input. The TAP controller and its TCK-domain registers
stay off the chains, so that the TAP keeps control of test. Every clock gate
takes ``scan_en`` as its test enable.

MBIST runs a March C- test, up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0), on all 18 macros at once at 800 MHz. It is started by the
TAP instruction MBIST_START, and the per-macro done, fail and first failing
address are read through MBIST_STATUS. Reads use only the read slot and writes
only the write slot, so each element costs two cycles per address and a
256-word macro finishes in about 12 x 256 = 3,072 cycles. Each bank then runs
its initialization walk again. MBIST overwrites the directory, so you run it
only while the L2s hold no lines, for example after core reset and before the
first request.

Clock and power plan
====================

``core_clk`` enters at the south edge under the spine's midpoint. The top's
tree clocks the banks' registers and the top's registers together: each bank
clock pin is fed ahead of the top's registers by the bank's own mean register
insertion delay, which the bank's slow view records (379.3 ps at SS for the
bank of bank-route-4). In each bank the pin feeds the root clock gate and then the
bank's own tree.

The macros' clock pins lie far from the registers that talk to them (the
directory macros' pins are at their north edge). The tree builder would put
them on a macro tree of their own, so they are held off it and fed afterwards
from a buffer beside each pin. The buffer's input is tapped from the register
tree at the node whose arrival, plus the buffer and its wire, comes nearest the
mean register arrival. Clock wires are estimated on M5, and the top routes its
clock nets on M4 to M7 only, so that the routed tree stays close to that
estimate. Register groups are clock-gated by Yosys in both levels. Gating at
each partition's root is needed to meet the idle-power target (standard-cell
power with no requests at most 15% of full load). It widens the skew between
partition trees in shift, and the lockup latches at the partition boundaries
absorb it.

The top's registers sit behind a root clock gate of their own beside the
clock entry. The following stay on the ungated clock: the reset
synchronizers, the phase counter, the eight request ingress units, the eight
snoop ports, the core side of the register ring, the MBIST start
synchronizer, and the gate's own quiet counter. The banks' clock pins are fed
ahead of the gate. A port input arrives 560 ps after the registers' clock,
later than the gate at the root can take it as an enable, so the units that
take the ports' inputs are never gated. The gate is open in a cycle in which:

* the core reset or a bank reset is asserted,
* an ingress unit holds a request or BI_ACK, a register access arrives from
  the ring, or an MBIST start arrives from the TAP,
* or the quiet counter is not zero.

The quiet counter is loaded with 16 in every cycle in which any of these
holds or any work is held: initialization not done, a lookup, wake or result
at a bank port, a busy bank, an entry in the race table, staging buffer,
completion queue or snoop queue, a snoop or completion on the ports, a pairing
change, MBIST, or a configuration update on its way to the banks. It counts
down otherwise. Sixteen cycles cover the seven from a lookup's issue to its
registered result and the result stage behind it, so every pulse between the
top's units has settled before the gate closes. A request taken by an idle
slice opens the gate in the next cycle, the first in which the issue logic
acts on it, so the gate adds no latency and never changes what is seen at the
ports.

The tree builder balances the ungated registers against the gated ones with a
chain of delay buffers ahead of their tree. After the tree is built, the flow
takes out as many of these buffers as bring the ungated tree's latest register
nearest the mean arrival of all ``core_clk`` registers. The snoop ports' valid
flags are on this tree, and the port-register skew limit (5% of the period)
bounds the latest port register against that mean. The clock-gated groups of
the ingress units and snoop ports hang below clock gates on the ungated tree
and can come out early. After routing, the route ECO puts buffers ahead of
the clock pin of each gate whose port registers are more than 40 ps before
the mean at SS, until its earliest port register is within 40 ps of the mean
or one more buffer would put its latest more than 40 ps after it.

The partitions use M1 to M6 for signals and power, with power pins on M6. The
top routes signals up to M7. M7 carries top straps that reach the partitions'
M6 pins, and M8 and M9 carry power from the bumps. Each rail's bumps lie on a
50 um pitch, the VDD and VSS arrays offset by 25 um in x and y, and each bump
feeds the M9 straps under its pad. M8 carries no signal, so each rail has two
M8 straps every 50 um, 12.5 um apart: the banks' current runs along M8 to the
bump columns, up to 24 um at bank 3. The top's supply pins are drawn on M9
within the pads only. Both register files stand in the spine's lowest 37 um,
below the first VDD bump row, so the top adds a VDD strap on M8 7 um below
that row, M9 straps 7 um either side of each bump column, M5 pairs at 1.35 um
over each register file and M7 straps at 2.7 um over the register files
(10.8 um elsewhere). A second VDD strap on M8 crosses the middle of the
register files, under the first VSS bump row. It has no pin of its own and
takes its current down the VDD M9 straps from the row above.

Static IR drop must stay within 3% per rail at 1.25 times the larger of
full-rate lookups and concurrent MBIST. Drop is linear in current, so the
analysis runs at the workload's own power against 3% / 1.25 = 2.4%. The drops
of the two levels add, and the budget is split as follows.

=======================  =====  ===========================================================
Level                    Share  Reason
=======================  =====  ===========================================================
Bank (M1 to M6)          0.4%   short local grid from the M6 pins
Top (M6 pins to bumps)   2.0%   thin M9, and the banks' macro strips draw about 2.4 W/mm2
Total                    2.4%   3% at 1.25 times the load
=======================  =====  ===========================================================

For the analysis each ``fakeram_256x128`` counts 5 mW and each two-port macro
3 mW. Four directory macros in a strip of about 9,000 um2 give 2.2 W/mm2
before their way slices. The measured drop of each level is recorded in the run
records.

Floorplan
=========

The four banks stand in a row above a horizontal spine along the south edge,
all in orientation R0, with 8 um channels between them (12 um allowed). Each
bank is a 1.6:1 rectangle, taller than wide, with all its pins on the south
edge that faces the spine. The crossbars, race table, staging and
back-invalidation queue sit in the spine's middle, and each bank's issue and
result registers sit under its pins. The two register files stand low in the
spine, 140 um either side of the middle (under banks 0 and 3), because beside
the core-channel pins the routes around them overflowed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Size
     - Derivation
   * - macro area per bank
     - 4 x 16.72 x 84.0 = 5,618 um2
   * - cell area per bank
     - about 3,000 um2 (24,000 cells at about 0.125 um2)
   * - bank core
     - (5,618 + 3,000) / 0.54 = 16,000 um2, which at 1.6:1 is 100 x 160 um
   * - spine height
     - the top's 7,945 um2 of cells with scan flops at 26.5%, and the
       register files' 515 um2, over the 409.8 um row, 74.5 um. The crossbars
       need the horizontal tracks: at 35% (55 um) global routing overflowed
       in the spine's centre (top-route-1).
   * - die width
     - 4 x 96.3 (bank) + 3 x 8 + 2 x 2.2 (margins) = 414.1 um
   * - die height
     - 74.5 (spine) + 154.4 (bank) + 2 x 2.2 (margins) = 233.3 um

Utilization is cells and macros over the core area. The bank outline is set
from the placed cell area of the first full synthesis, and the die follows from
it. The spine and die figures in the table are those of the netlist of
top-route-2. The floorplan script computes them again for each netlist, and
for the netlist of top-route-14, the recorded top, it made the die 232.2 um
high. The macros are not rotated, because their pins are on M4, which runs
horizontally.

Inside a bank the macros stand in the north part in two facing pairs. The
macros' pins are on their west edge, so the first macro of each pair is
mirrored (MY) and the pins of both face a shared column that holds that pair's
way slices. With four macros taking 66.9 um of the 100 um width, a 2 um halo
at each outer edge and 4 um between the pairs leave two columns of about
12.5 um. The lookup pipeline, walker, MBIST engines and boundary registers fill
the south part next to the pins. At WAYS of 10 the macros cannot pair, and at
12 six macros take the whole width, so a larger WAYS needs a new arrangement
before placement.

The pins are placed as follows:

* The 768 core-channel pins (eight channels of 96) sit on the south edge under
  the two middle banks, in channel order. Across 208 um that is one pin every
  0.27 um, more than five M5 tracks.
* ``core_clk`` and ``core_rst_n`` sit at the spine's midpoint, and the scan
  ports of each bank's chains beside that bank.
* The home agent's 74 pins are on the north edge above the channel between
  banks 1 and 2, and their wires run down that channel. The completion
  output register, the queue's count and pointers, the gates that
  ``home_ready`` reaches before them and the gates between the output
  register and the pins stand at the spine's top edge under that channel.
  The 535 ps inside the ``home_ready`` budget then hold about 160 um of wire
  and the count's logic. The queue forms its next count and pointers for
  both values of the output register's load enable, and ``home_ready`` only
  picks one, so that no adder stands behind the port. The queue's entries stay where placement puts them,
  since the read from an entry into the output register has the whole cycle.
* The ring, TAP, ``scan_en`` and ``test_mode`` pins are on the west edge at
  the spine's height.
* Each bank has about 250 signal pins on its 100 um south edge, one every
  0.4 um.

Scan connection wire may use at most 3% of the total routed wire. The total was
estimated at 450 to 500 mm before layout, so scan could use about 13 to 15 mm.
Chains that start and end beside their own bank keep well inside that. The
routed top of top-route-14 has 798.6 mm of wire, of which scan uses 2.45%.

Port budgets
------------

The top's port budgets follow from the required input and output delays. Every
top input goes straight into a register and every output comes from one.

=====================  ==================  ==================================
Ports                  External delay      Left inside, less 35 ps uncertainty
=====================  ==================  ==================================
``req_*``, ``snp_*``   560 ps              655 ps of 1.25 ns
``home_*``             680 ps              535 ps of 1.25 ns
``ring_*``             4 ns                5.97 ns of 10 ns
``tap_*``              20 ns               20 ns of 40 ns
scan ports             40% of the period   6 ns of 10 ns in shift
=====================  ==================  ==================================

``home_ready`` drives the load enable of the completion output register
directly, within its 535 ps, because a registered ready would halve the
channel's rate. ``tap_tdo`` is launched on the falling edge of ``tap_tck``, so
its output delay is stated against the falling edge, and TDO must be valid at
the rising edge that samples it.

Both ends of every bank port are registers, except ``lookup_wake``, which
reaches the root clock gate's enable through a register of its own. The bank's
budgets are therefore derived from the top's registers beside the bank pins.
A lookup input leaves a top register about 60 ps after the clock, crosses
about 30 ps of buffered wire and allows 30 ps of skew between the top's and
the bank's trees, which with margin gives 150 ps. The configuration and MBIST
signals come from the central registers about 200 um away, so they get 300 ps.
A result output must arrive at the top register with its 25 ps setup, 30 ps of
wire and 30 ps of skew, which again gives 150 ps. The minimum delays allow the
same 30 ps of skew. The scan input is launched by the top's lockup latch on the
falling edge.

.. list-table::
   :header-rows: 1

   * - Bank ports
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``lookup_*``, ``issue_slot``, ``bank_reset``
     - 150 ps, 0
     -
   * - ``cfg_*``, ``mbist_start``
     - 300 ps, 0
     -
   * - ``result_*``
     -
     - 150 ps, -30 ps
   * - ``busy``, ``mbist_done``, ``mbist_fail*``
     -
     - 300 ps, -30 ps
   * - ``scan_en``, ``test_mode``
     - 700 ps, 0 (4.2 ns in shift)
     -
   * - ``scan_in``, ``scan_out``
     - 150 ps against the falling edge, 0
     - 600 ps, -30 ps (4.1 ns in shift)

Verification
============

The coherence protocol is model-checked in Murphi before its RTL is written,
with two models at the smallest size at which requests collide. The message
model treats any message that a state does not expect as an error. The
pipeline model follows the bank cycle by cycle, with the forward, the victim
hold window and the issue phases. Both check ownership, data, order and
deadlock, and each counterexample becomes a directed test. ``make model`` runs
them.

A Python reference model implements this specification, including the SEC-DED
code and the victim pointer. The self-checking top testbench is written from
the interface specification. Its workload run keeps all eight channels
offering a request in every cycle, spread over the four banks, half reads
(half of them READ_UNIQUE) and half evictions, with no back-invalidation and
the home agent always ready. Each channel reads and evicts 64 private lines,
16 in each bank, visits the banks in rotation, starting at bank (c mod 4),
and keeps within the limit of 8 reads outstanding. With independent random banks
the cycle model (``model/throughput.py --pattern random``, three seeds of
20,000 cycles) reaches only about 460 per bank, because a request for a full
bank queue holds its channel's ingress register. The workload run
counts each bank's accepted lookups over 30,000 ``core_clk`` cycles after
3,000 cycles of warm-up and prints ``FIGURE bank_lookups_per_kcycle N``, the
lowest bank's count per 1,000 cycles. The run fails below 498, and the goal
is at least 500. The first 3,000 cycles of the count give the activity for
power and IR analysis.

The cases found in review and the tests that cover them are listed in the
design review table.
