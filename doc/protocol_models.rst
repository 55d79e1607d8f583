Protocol models
===============

The coherence protocol of the slice is checked in two Murphi models before the
RTL is written. The message model follows requests, snoops, acknowledges and
fills between the L2 caches, the top of the slice and the home agent, with
every lookup taken as one atomic step. The pipeline model follows one bank
cycle by cycle, with its issue phase, the forward from the update register,
the victim hold and the race table as the top sees it. Both are in
``protocol/`` and are built by rumur.

Running the models
------------------

You run them with ``make model``. The target generates C with rumur
(``--threads 4``), compiles it with ``cc -O2 -mcx16`` and runs each model
under a limit of 300 s. It fails on any invariant, assertion, unexpected
message, deadlock or time-out. It then builds three copies with one constant
changed and checks that each of them fails with the expected error, so that
you can see the checks fire. Work files go to ``build/protocol/``, and the
whole target takes about five minutes.

.. list-table:: Results
   :header-rows: 1

   * - Build
     - Configuration
     - States
     - Time
     - Result
   * - ``messages``
     - pair 0 split or locked, pairing changes
     - 4,285,988
     - 104 s
     - pass
   * - ``messages_locked``
     - pair 0 locked against split core 2
     - 14,540,737
     - 152 s
     - pass
   * - ``pipeline``
     - one bank, hold of 8 cycles
     - 471,290
     - 21 s
     - pass
   * - ``messages_early_switch``
     - switch without waiting for the pair
     - 11,690
     - 1 s
     - fails as expected
   * - ``pipeline_short_hold``
     - hold of 4 cycles
     - 14,200
     - under 1 s
     - fails as expected
   * - ``pipeline_no_forward``
     - forward removed
     - 80
     - under 1 s
     - fails as expected

The table gives one run of ``make model`` at four threads on the RTL and models
of commit c3f6b67, which took 5 minutes in all. State counts of the passing
builds do not depend on the thread count. Each failing build stops at its
first error, so its count varies between runs.

Message model
-------------

The model holds one set with two ways: way 0 belongs to the lock group and
way 1 to the split group. Two lines map to that set, so a miss in a group
whose way is taken chooses a victim. Cores 0 and 1 form pair 0. In
``messages`` they run split, lock, unlock and lock again without limit. In
``messages_locked`` pair 0 stays locked and core 2 runs split, so reads from
the two groups meet on one line.

Each core has a request channel into an ingress register and a bank queue, a
staging slot per line, and a snoop channel whose depth is its credit count.
The top holds the directory, a race table, the multicast snoop queue and the
completions. The home agent fills a read once every core named in the
completion's snoop vector has answered its snoop.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Slice
   * - cores (channels)
     - 2 (``messages``), 3 (``messages_locked``)
     - 8
   * - lines, sets, ways per group
     - 2, 1, 1
     - any, 256 per bank, WAYS per group
   * - bank queue per channel
     - 2 (``messages``), 1 (``messages_locked``)
     - 2
   * - snoop credits per channel
     - 1
     - 4
   * - race table entries
     - 2
     - 32
   * - snoop queue entries
     - 2
     - 128
   * - reads outstanding per core
     - 1
     - 8

A read issues only with a free race entry and two free snoop queue entries, as
in the slice. A credit count of one and a queue of two entries make the
full-queue and no-credit cases as short as possible.

Every message that the receiving state does not expect stops the model: a
GRANT without an outstanding read, a second BACK_INVAL before the first is
acknowledged, a snoop answer that no read waits for, a fill without a read and
a BI_ACK that matches no race entry.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Meaning
   * - at most one unique owner
     - while one cache holds a line unique, no other cache holds it
   * - every cached copy is tracked
     - every valid copy has its sharer bit in an entry, or an invalidating
       snoop or BACK_INVAL is on its way to that cache
   * - no lost BI_ACK
     - every pending bit of a race entry belongs to an active channel and has
       exactly one BACK_INVAL or BI_ACK in flight
   * - traffic can always drain
     - from every state, a state with no read outstanding, an empty race table,
       an empty snoop queue and no pairing change is reachable
   * - deadlock
     - rumur's stuttering check

Left out of the message model:

* the bank pipeline, which the pipeline model checks in part (see the list
  for that model below)
* data values (ownership and the fill order stand in for them)
* more than one bank, ECC errors, mask writes and groups without ways
* the completion channel's back-pressure, since the home agent always accepts
* a second locked pair, so the fold never meets a full lock way
* the drain check in ``messages_locked``, which does not fit the time limit

Pipeline model
--------------

The pipeline model is one bank with the stages L0 to L4, the bank result
register and the top's result register. A lookup issued in cycle t is in L0 in
t+1, reads the macro at the end of t+2, takes the forward and updates the set
in L3 in t+4, and writes the macro at the end of t+5. The bank result is valid
in t+6 and the race entry of its victim is visible to the issue check from
t+7. Issue slots alternate with idle cycles.

In L0 a lookup compares its set with the lookup two stages ahead. If they
match, L3 takes the set from the update register instead of the macro data.
The update register loads on every L3 and holds its value in between.
A victim's set and tag are held for ``VICTIM_HOLD`` cycles after its L3, and a
read that matches a held victim in L3 returns retry. The top parks a read
whose line has a visible race entry, and a parked read issues again in any
issue slot in which no race entry holds its line.

Two cores, three lines and two sets are modelled. Lines 0 and 1 share set 0
and line 2 is alone in set 1, each set with one way. The model checks that
every L3 sees the same set as a directory updated in lookup order ("lookup
reads a stale set"), that no read of a line is recorded while a
back-invalidation of that line is outstanding, that every line a core holds is
tracked or being invalidated, that no macro read and write share an edge, and
that every parked read can issue again.

Left out of the pipeline model:

* READ_UNIQUE, walk steps, initialization and MBIST slots
* ECC correction and injection
* more than one outstanding read per core
* the other banks and the crossbar, whose only effect here is the issue phase

Findings
--------

The pairing change must wait for the changing pair. As first written, the
switch of the active pairing followed the last walk step, while
back-invalidations to the pair and their acknowledges could still be in flight.
Three counterexamples followed.

* On an unlock, the walk drops a unique entry and sends BACK_INVAL to channel
  2p. If the switch comes first, core 2p+1 leaves lockstep with the line still
  unique (``tests/cases/protocol_unlock_unique_line.txt``).
* On an unlock, a BACK_INVAL from an earlier victim that is still queued reaches
  only core 2p, and core 2p+1 keeps an untracked copy
  (``tests/cases/protocol_unlock_pending_back_invalidation.txt``).
* On a lock, a BACK_INVAL queued for core 2p+1 is never sent, because the
  channel goes idle. Its BI_ACK never arrives, the race entry never retires and
  the copy joins the pair untracked
  (``tests/cases/protocol_lock_pending_back_invalidation.txt``).

The fix is that the switch waits until, for every channel of a changing pair,
the ingress register, bank queue and staging are empty, no race entry has a
pending bit, no snoop queue entry targets or grants the channel, and all
credits have returned. The ``messages`` build checks this rule, and
``messages_early_switch`` shows the failure without it. Channels stay ready
during the wait, so BI_ACK still flows.

The home agent must serve the completions of one line in order. A
READ_SHARED that hits an entry that was just downgraded sends no snoop, while
the SNP_SHARED of the earlier read can still be queued for the old owner. A
home agent that filled the later read from memory first would hand out stale
data while the owner still held the line unique
(``tests/cases/protocol_fill_order_per_line.txt``). The slice already sends
completions in result order, so this is a rule for the home agent.

The victim hold must last at least 6 cycles after the victim's L3. The reads
that pass the issue check before the race entry is visible issue in t+2, t+4
and t+6 and reach L3 in t+6, t+8 and t+10. The model passes with 8, and a copy
with ``VICTIM_HOLD`` at 6 also passes (393,374 states). Copies at 5 and at 4
fail on the read of a victim line
(``tests/cases/protocol_victim_hold_short.txt``). ``make model`` builds the
copy at 4 and requires it to fail; the copies at 6 and 5 were built by hand
with the same edit. The design keeps 8 cycles, so it has one issue slot of
margin.

Without the forward, a lookup two cycles behind an update of its set reads the
macro one edge before that update is written
(``tests/cases/protocol_forward_missing.txt``).

Decisions
---------

These rules were needed to write the models and belong in the specification.

* Cache rule for snoops. A snoop that arrives before the GRANT of an
  outstanding read acts on the copy the cache had before the read, and is
  answered at once. A snoop that arrives after the GRANT and before the fill is
  held and applied when the fill arrives, and its answer (or BI_ACK) is sent
  then. The cache still takes the message and returns the credit at once.
* The changing pair's cores issue no reads during a pairing change and have
  none outstanding when it starts (their last fill and GRANT have arrived).
  Their evictions are dropped by the top until the switch. At a lock, the
  cluster merges the two caches, and at an unlock both caches start from the
  pair's contents.
* An eviction ignores the victim hold. Its lookup after the victim's L3 sees
  the new set, so it can only clear a bit that still exists, and an eviction
  creates no copy.
* A parked read becomes eligible whenever no race entry holds its line. A wake
  only on retirement can miss a retirement that happened before the bank's
  retry result, and the read would stay parked.
* A BI_ACK that matches no race entry is an error in the model. The slice drops
  it, but in the models every BI_ACK matches.

Open items
----------

* A second locked pair, and so a fold into a full lock way with a drop, is not
  covered.
* The drain check runs only in ``messages``. The locked configuration checks
  deadlock only.
* The models leave out reads of a pair that are parked in staging when a
  pairing change starts, because they rely on the cores being quiet. The
  interface specification gives the outcome (such reads issue under the new
  pairing), the integration notes ask you to stop the pair's reads before the
  change, and the testbench's ``pairing`` run changes the pairing with
  traffic queued.
