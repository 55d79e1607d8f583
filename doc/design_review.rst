=============
Design review
=============

Findings R1 to R18 are those of the design review of the architecture plan,
made against the requirements before design work. A second reading of the plan
found six further cases (S1 to S6). Three more (T1 to T3) were found by the
protocol models, the testbench and the first placement. Every row gives a case
that fails without the fix. The fixes are part of the specification and the
interface specification, and each row names the test or run that checks the
case. T2 is still open: its fix is partial, and the workload run measures 499
lookups per 1,000 cycles against 500 (bench-6).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - R1
     - A core's eviction waits at its ingress head for a race-table entry that
       waits for the same core's BI_ACK, which is queued behind the eviction.
     - serious
     - Evictions never wait on the race table. An eviction that meets a
       pending back-invalidation of its line to its core is dropped, and
       BI_ACK is taken at the ingress register.
     - message model, testbench run races
   * - R2
     - A read of a line that an earlier lookup has just victimized issues
       before the race entry exists, misses and allocates while the old
       holder still has the line.
     - serious
     - The victim's set and tag are held in the bank, and a matching lookup
       returns retry and is parked (window derived in S2).
     - pipeline model, testbench run races
   * - R3
     - With one blocked head per channel, uniform traffic reaches only about
       410 to 420 lookups per bank per 1,000 cycles in the review's cycle
       model.
     - serious
     - Each channel has a two-entry queue per bank. Order is kept per line and
       free between lines.
     - workload run
   * - R4
     - A registered ``home_ready`` reaches the output register a cycle late,
       so the channel carries a completion only every other cycle.
     - serious
     - ``home_ready`` drives the output register's load enable directly,
       within 535 ps.
     - workload run, testbench run credits, sign-off timing
   * - R5
     - Two lookups issued three cycles apart put a read and a write of one
       single-port macro on the same edge.
     - serious
     - Banks 0 and 2 issue in even and banks 1 and 3 in odd cycles of a
       never-gated counter. Walker and MBIST keep the phase.
     - bank assertion on every run, pipeline model
   * - R6
     - The bank's root clock gate is closed at power-up or when a walk or
       MBIST starts with no lookup pending, so the bank never sees the reset
       or the command.
     - serious
     - The gate's enable includes the pipelined reset and a wake for every
       command. Reset-gated register groups are gated only where the reset is
       in the enable.
     - testbench run mbist, four-state reset simulation, sign-off
       gate-level runs
   * - R7
     - TDO is launched on the falling edge, so an output delay of 20 ns
       counted against the rising edge leaves no time for the path.
     - serious
     - The output delay is stated against the falling edge.
     - early sign-off runs in CI (port delays as written)
   * - R8
     - A split core's bit in an entry of the lock group is back-invalidated
       when the pair victimizes that way, so the groups evict each other.
     - serious
     - Entries belong to the group whose ways hold them and record only that
       group's sharers. A shared line has one entry per group.
     - testbench runs races and pairing
   * - R9
     - Four banks take two lookups per cycle, but the completion channel
       carries one, so full bank rate needs reads at no more than half.
     - moderate
     - The bound of one read per cycle is stated, and the workload run is
       defined at half reads with the home agent always ready.
     - workload run
   * - R10
     - A reset that starts while valid and ready are high lets a transfer
       complete on the edge that clears the logic behind the port.
     - moderate
     - ``req_ready``, ``snp_valid`` and ``home_valid`` are forced low while
       ``core_rst_n`` is low.
     - testbench runs reset_core, reset_ring, reset_tap and reset_min
   * - R11
     - A ring reset alone in mid-traffic returns the pairing and masks to
       their reset values.
     - moderate
     - The configuration is in the core domain and reset only by
       ``core_rst_n``.
     - testbench runs reset_core, reset_ring, reset_tap and reset_min
   * - R12
     - An eviction or read accepted before a pairing change takes effect
       under the new pairing with the old core numbering.
     - moderate
     - Reads wait until the switch and issue under the new pairing. Evictions
       from the changing pair are dropped until the switch.
     - testbench run pairing
   * - R13
     - Snoops to both channels of a locked pair, with ``req_ready`` low on
       one, either diverge the two L2s or block on missing credits.
     - moderate
     - A locked pair uses channel 2p alone, and channel 2p+1 is idle.
     - testbench run pairing
   * - R14
     - The shift, capture and MBIST constraints leave the ring and TAP
       registers without a clock.
     - moderate
     - Every mode defines all three clocks and bounds the crossings.
     - sign-off constraint checks, early runs in CI
   * - R15
     - With ``scan_en`` held at 1 in the flow, gated registers are untimed in
       shift and their hold is never repaired.
     - moderate
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and
       only the sign-off modes hold them.
     - sign-off timing
   * - R16
     - With each rail's bumps 71 um apart, the banks' macro strips at about
       2.4 W/mm2 exceed the top's IR share.
     - moderate
     - Each rail's bumps are on a 50 um pitch, offset by 25 um. The budget is
       0.4% in the bank and 2.0% at the top.
     - sign-off IR
   * - R17
     - Scan ports on the west edge make the chains to the far banks cross
       the die, at least 7 mm of a 13 to 15 mm budget.
     - moderate
     - Each bank's scan ports and top segments sit beside it on the south
       edge.
     - scan-wire script
   * - R18
     - At WAYS of 12, six macros fill the bank's width, and at 10 they cannot
       form facing pairs.
     - minor
     - The floorplan serves WAYS of 6 or 8. A larger WAYS needs a new
       arrangement before placement.
     - floorplan check script
   * - S1
     - A READ_SHARED misses in its own group while the other group holds the
       line unique, so the reader gets stale data.
     - serious
     - Every lookup compares all ways. A READ_SHARED that finds the other
       group's entry unique snoops its owner and makes the entry shared.
     - message model, testbench run races
   * - S2
     - The victim's tag is released while reads that passed the issue check
       before its race entry was visible are still on their way to L3.
     - serious
     - The bank holds each victim for 8 cycles after its L3, which covers
       the later lookups reaching L3 at t+6, t+8 and t+10.
     - pipeline model, testbench run races
   * - S3
     - An L2 with a read outstanding gets a BACK_INVAL and cannot tell
       whether it concerns an old copy or the coming fill.
     - serious
     - Every recorded read sends GRANT ahead of any later BACK_INVAL. The L2
       acknowledges at once before GRANT and after the fill once it has
       GRANT.
     - message model, testbench run races
   * - S4
     - A pairing change that holds channels not ready also blocks the BI_ACKs
       it waits for.
     - serious
     - Channels stay ready, reads park, BI_ACKs flow, and evictions from the
       changing pair are dropped until the switch.
     - message model, testbench run pairing
   * - S5
     - Splitting a locked pair that holds a line unique copies the bit and
       leaves two unique owners.
     - serious
     - The unlocking walk back-invalidates the pair's unique entries on
       channel 2p.
     - message model, testbench run pairing
   * - S6
     - A rebuild over full sets can produce more back-invalidations than the
       race table and queue hold.
     - moderate
     - Each walk step reserves one race entry and one queue slot, drops at
       most one line and repeats the set while drops remain.
     - testbench run pairing, pipeline model
   * - T1
     - The pairing switch follows the walk at once, so a back-invalidation
       still queued or unacknowledged on the changing pair's channels is
       lost when a lock idles channel 2p+1, or leaves two owners on unlock.
     - serious
     - The switch waits until no race entry, queued snoop or credit of the
       changing pair's channels is outstanding. Channels stay ready.
     - message model, testbench run pairing (three directed cases)
   * - T2
     - Under the saturating workload, reads fill the bank queues up to the
       limit of 8 per core, evictions wait behind them, and a bank that loses
       the read turn of its cycle has nothing to issue, so the banks fall
       short of 500 lookups per 1,000 cycles.
     - moderate
     - Partly. Reads were already at the slice's one-read-per-cycle bound,
       and the empty slots came from banks with no eviction at any queue
       head. An eviction now enters its bank queue ahead of a queued read,
       which raised the figure from 487 (bench-1) to 498 (bench-2), and
       waiting channels are served ahead of their turn (bench-6: 499). The rest
       needs the read backlog to wait in staging rather than in the bank
       queues. Open.
     - workload run
   * - T3
     - ``core_rst_n`` enters on the south edge and must clear ``home_valid``
       on the north edge. With a 40% input delay on the reset and the 680 ps
       output budget, 70 ps were left for a path across the die.
     - serious
     - The resets are asynchronous at their pins, so the constraints give
       them no input delay and bound them by one period from the pin to every
       register and forcing gate. That leaves 570 ps for the crossing.
     - early sign-off runs in CI, top placement

The four-state reset simulation, the gate-level runs, the IR analysis, the
scan-wire measurement and routed sign-off timing were run on the layout of
top-route-14, whose record gives their results.
