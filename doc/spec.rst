==========================================
Ivy-SFT Flow Table: Specification
==========================================

.. sectnum::
   :suffix: .

Function
========

The Ivy-SFT flow table is one slice of the stateful service-chain gateway.
The chip carries 32 slices, one per port pipe, and each slice owns one hash
shard of about 1,500 concurrent flows. For every descriptor it receives, the
slice finds the flow, records or recalls the service-function instance used
at each hop, and returns a 64-bit decision. Return traffic is forced to the
instance that the forward direction recorded at the mirrored hop, so both
directions of a flow pass the same instance at every hop.

The flow table is a cuckoo hash over two tables. Two CRC hashes of the
canonical key select a bucket in each table, and each bucket has three
ways. A way
pairs a 256x128 key bank (key, path ID, recorded-hop mask, age stamp, valid,
parity) with a 256x64 action bank (one 10-bit instance for each of up to six
hops). A fully associative stash of ``STASH_DEPTH`` entries in flip-flops
takes the flows that find no room in the tables. A 256x32 service path
table holds the hop count of each path. An aging walker reclaims idle
entries in free cycles.

The block accepts one descriptor per ``clk_core`` cycle. All 13 SRAM macros
are single-ported, so each table write costs one lookup slot. Under the
sustained workload of section 14 the block averages at least 0.85
descriptors per cycle. A register port on its own clock writes the path
table, sets the aging controls and reads the counters.

The block is hardened flat as one level named ``ivy_sft`` (top module
``ivy_sft``). Its one sizing parameter is ``STASH_DEPTH``, with a default of
24 and a legal range of 8 to 24 (section 11). The ports, words, status
codes and registers are specified in *Ivy-SFT Flow Table: Interface*.

The main figures of the block are listed below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
``clk_core``                       1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C
``clk_reg``                        200 MHz (5.0 ns), asynchronous
Scan shift                         100 MHz (10 ns) on both clocks
Flow entries                       1,536 in the tables, plus the stash
Latency                            7 cycles without contention (cap 10)
Macros                             6 x 256x128, 6 x 256x64, 1 x 256x32
Placed instances                   about 47,000
Technology                         ASAP7, seven metal layers (M1 to M7)
=================================  ==========================================

Pipeline
========

Stages
------

The pipeline runs on ``clk_core`` in the seven stages below. Nothing after
S3 ever stalls, and decisions leave in acceptance order.

=====  ==========  ==========================================================
Stage  Name        Work
=====  ==========  ==========================================================
S0     ingress     two-entry skid buffer, input register, registered
                   ``desc_ready``
S1     canon       canonical key, path-table read
S2     hash        CRC-A and CRC-B of the key, giving bucket A (table 0) and
                   bucket B (table 1)
S3     issue       holding register, then one bank operation: a lookup read
                   of all twelve banks at bucket A and bucket B, or one write
S4     compare     local compare and flags in each way, centre merge with
                   the write buffer, the relocation register and the stash,
                   same-key and same-bucket flags against the op in S5
S5     decide      flag and action-word select, record, refresh, insert,
                   displace, return forcing, write request, decision word,
                   counters
S6     egress      eight-entry decision queue, ``dec_valid`` and
                   ``dec_data`` from flip-flops
=====  ==========  ==========================================================

Each way compares its key word locally, above its key bank, and forms its
flags beside the compare. The flags are hit, free, same path, hop recorded,
instance equal, stamp current, and mirrored hop recorded with the mirrored
instance. The way sends its flags, stamp, mask and path ID to the centre.
The victim way, known since S3, also sends its key word. The stash, the
write buffer and the relocation register form the same flags in S4. The
centre merges them all at one select point in S4, and the six action words
are registered at the centre. S5 selects the flags and the action word by
the registered hit vector and applies the change decided in the previous
cycle (section 3.4), so S5 holds no compare of its own.

Issue priority
--------------

S3 issues one op per cycle. An op is a descriptor lookup, a table write, a
relocation op, a walker step, a stash retry or a clear step. The ops are
taken in the order of priority below.

#. The bank write decided in S5 in the previous cycle. A write always issues
   at once, so writes never wait. It goes to the banks straight from the
   write buffer and does not pass the S3 holding register.
#. The clear sequencer after a core reset.
#. The walker's forced slot (section 4).
#. A relocation op. Only one relocation is in flight at a time.
#. The descriptor in S2, if an egress credit is free. A credit is free when
   the ops in S3 to S5 plus the queue occupancy number fewer than eight.
#. A walker sweep step or a stash retry, in a free cycle.

Table writes cost one S3 slot each. Stash writes go to flip-flops and cost
none.

Every other op waits in the S3 holding register for its slot. The register
takes the op of highest priority when it is empty or when its own op issues
in that cycle. An op that loses the slot to the write decided in the
previous cycle waits that cycle in the register and issues in the next
cycle without a pending write. The S2 handshake
(``op_ready``) and ``desc_ready`` therefore come from flip-flops and not
from the S5 decision of the same cycle. That path was about 1.1 ns deep
when the S2 op was issued directly. A descriptor takes its egress credit
when it enters the register.

Latency and flow control
------------------------

A descriptor that finds S3 free and the egress queue empty leaves seven
cycles after it is accepted, at the 7th ``clk_core`` edge after the
accepting edge, so the holding register adds no cycle without contention.
The cap is 10 cycles without contention. Contention comes from writes and
other ops that take its S3 slot, from register accesses to the path table
(section 5) and from a low ``dec_ready``.

``dec_ready`` only pops the egress queue. When the queue holds its eight
decisions, the credit rule stops issue at S3, S2 to S0 fill, and
``desc_ready`` falls. No port signal drives a pipeline-wide enable.

Table operations
================

Lookup and decision
-------------------

Each descriptor carries a key K (*Ivy-SFT Flow Table: Interface*, section
2.2), a path P, a hop h, a direction and an instance I. The current epoch
is E. The decision is reached by the rules below, applied to each
descriptor as if the descriptors were handled one at a time in acceptance
order.

#. If path P is not usable (enable bit 0, or hop count H outside 1 to 6),
   the status is ``PATH_DISABLED``. Nothing is looked up or written.
#. If h is at least H, the status is ``RANGE_ERROR``. Nothing is written.
#. K is looked up among the live entries. An entry is live when it is
   valid, both its words pass parity, and it is not idle (section 4). At
   most one live entry holds K.

A forward descriptor is handled as follows.

* On a hit with the same path, if hop h is unrecorded or its instance
  differs from I, the hop is recorded with I and the stamp is set to E
  (``FWD_RECORD``). Otherwise, if the stamp differs from E, only the stamp
  is rewritten (``FWD_REFRESH``). Otherwise nothing is written
  (``FWD_HIT``).
* On a hit with another path, the entry is rewritten in place for path P
  with only hop h recorded, instance I at hop h, the other instances 0 and
  stamp E (``FWD_PATH_CHANGE``).
* On a miss, a new entry is made with key K, path P, mask ``1 << h``,
  instance I at hop h, the other instances 0, stamp E and valid set.
  Section 3.2 places it.

A return descriptor uses the mirrored hop m = H - 1 - h.

* On a hit with the same path, the decision carries the instance recorded
  at hop m (``RET_FORCED``), or reports ``RET_MISS_HOP`` when hop m is
  unrecorded. In both cases a stamp that differs from E is rewritten, so
  flows with return traffic alone stay alive.
* On a hit with another path, the status is ``RET_MISS_HOP`` and nothing is
  written.
* On a miss, the status is ``RET_MISS_FLOW``.

The same rules apply wherever the entry stands: in a bank word, in the
stash, in the write buffer or in the relocation register. A write to an
entry in the stash or in the relocation register updates it in place.

A path's hop count must be changed only while the path is disabled and its
flows have aged out. Otherwise the returns of its recorded flows are
remapped to other forward hops and reported with a hit status. The block
does not prevent this.

Insertion, displacement and the stash
-------------------------------------

A new entry is placed by the first of the rules below that applies.

#. A way is free when it is invalid, idle or fails parity. If bucket A of
   table 0 or bucket B of table 1 has a free way, the entry goes to the
   table with more free ways in its bucket (table 0 on a tie), in the
   lowest-numbered free way (``FWD_INSERT``).
#. If the relocation register is empty and some stash entry is free and
   unreserved, the entry takes the slot of the table-0 way at the
   round-robin pointer RR0. Each table has its own pointer (RR0, RR1),
   which is 0 after a core reset and steps 0, 1, 2, 0 after each eviction
   out of its table, by ``FWD_DISPLACE`` or by a relocation op. The
   resident entry (the victim) moves to the relocation register, and the
   lowest free stash entry is reserved for it (``FWD_DISPLACE``).
#. If a stash entry is free and unreserved, the entry goes to the lowest
   such stash entry (``FWD_STASH``). This is the case of a second
   displacement while one is in flight. It does not stall, so it cannot
   deadlock against the relocation.
#. Otherwise the status is ``TABLE_FULL``. Nothing is written, and no
   resident flow is dropped.

A stash entry is free when it is invalid or idle. Reserving an idle stash
entry drops it.

Relocation and stash retry
--------------------------

The relocation register holds the victim's key word and action word, its
origin table, a move count and the index of its reserved stash entry. The
move count starts at 0 when ``FWD_DISPLACE`` loads the register. One
relocation is in flight at a time. A relocation op reads the victim's two
buckets like a lookup, and in S5 it does one of the following.

* If the victim's bucket in the other table has a free way, the victim is
  written there in the lowest-numbered free way, and the register empties.
* Otherwise, if the move count is below ``MAX_MOVES`` (8), the way at that
  table's round-robin pointer is evicted onward. The victim is written in
  its place, and the evicted entry becomes the new victim with that table
  as its origin and the move count increased by one.
* Otherwise the victim is written into its reserved stash entry, and the
  register empties.

Because the move count starts at 0, one new flow causes at most 8 onward
evictions before the reserved stash entry is used. With the first eviction
by ``FWD_DISPLACE`` that makes 9 evictions, each counted in
``CNT_DISPLACEMENTS``.

A landing in a bank costs two slots (the read and the write), and a
landing in the stash costs the read only. The reserved stash entry is
released when the victim lands in a bank.

In free cycles while ``CONTROL.AGING_EN`` is 1, the walker alternates sweep
steps with retries of valid stash entries. The retries take the valid
entries in index order, from the entry after the last one tried (entry 0
after a core reset), and a retry issues only while the relocation register
is empty. A retry reads the entry's two buckets. If one has a free way
(chosen as for an insert), the entry is written there and its stash entry
is freed. A retry and a relocation op read the live stash entry or
relocation register in their S5, so an update made to the entry while the
op is in flight moves with it.

Hazards
-------

Every live flow is visible to every lookup in exactly one place: a bank
word, the stash, the write buffer or the relocation register. The hazard
rules below keep it so. They follow from one timing rule. An op X in S4 at
cycle c read the banks at c-1, and writes issue one cycle after they are
decided. The table below gives how X sees a change decided at each earlier
cycle.

======================  ====================================================
Change decided at       How X sees it
======================  ====================================================
c-3 or earlier          in the bank words read at c-1
c-2                     cannot occur, because its write would have taken the
                        slot X used at c-1
c-1                     in the write buffer, which X matches in S4 at c
c (by the op in S5)     forwarded into the S5 of X at c+1
======================  ====================================================

The write buffer therefore holds one entry, the write decided at c-1, with
its location (table and way mask, bucket), its key word and its action
word. Every older write is already in the bank words that X read, so only
that one write can differ from them. X matches the location against its two
buckets, and a matching way takes the buffered words in place of the bank
words. A buffer of four entries would add about 2,000 cells and never
change an outcome. The key written by any write is the key of the op that
wrote it, and a relocation op writes the key of its victim. A walker
invalidation writes an all-zero key word.

The same-key and same-bucket flags are formed in S4 against the op in S5,
which is the op whose decision is forwarded. Stash flip-flops and the
relocation register change only at the end of an S5 cycle. X compares them
live in S4, which covers the changes decided up to c-1, and applies in its
S5 the change decided at c (a stash entry written or cleared, the
relocation register loaded or emptied).

Each op samples the epoch and the idle limit in use (section 4) together
when it enters the S3 holding register, and uses them for its idle test and
its stamps.

The RTL or the testbench asserts that no key has more than one live hit over
all places, and that the relocation register and its reserved stash entry
agree.

Capacity
--------

The statement of work gives each slice "a hash shard of about 1,500
concurrent flows". The tables hold 1,536 entries (two tables of three ways
of 256 buckets) and the stash 24, so a shard of 1,500 flows leaves at least
1,476 of them in the tables, a load of 0.961. The block falls short of it.
The testbench run ``+test=full``, which offers 1,560 new flows back to back,
gives its first ``TABLE_FULL`` at 1,303 flows and 125 ``TABLE_FULL``
decisions in all (sign-off figures ``bench_fill_flows_at_first_full`` and
``bench_fill_table_full``). The RTL is frozen, so this limit stands and is
recorded here with what would lift it.

A new flow finds room by the rules of sections 3.2 and 3.3. While nothing
is deleted, as in a fill, the limit follows from three properties of those
rules.

* Only one relocation is in flight. A walk takes about five cycles per
  move, and every new flow that finds both its buckets full while a walk
  is in flight goes to the stash (``FWD_STASH``).
* A walk ends after 8 onward evictions, and its victim then takes the
  reserved stash entry. The walk only ever moves the round-robin way.
* A stash retry needs a free way in one of the entry's buckets. Bucket
  occupancy never falls in a fill, so no retry moves an entry.

For two choices and buckets of three, a placement of every flow exists, in
large tables and with high probability, up to a load of about 0.959, and an
insertion that finds a placement whenever one exists (breadth-first search
without a bound) reaches it. The value is the 3-orientability threshold of
random graphs, given in *The random graph threshold for k-orientability
and a fast algorithm for optimal multiple-choice allocation* (Cain, Sanders
and Wormald, SODA 2007). The bounded walk and the single relocation place
the block well below it.

The fill simulation (``make -C model fill_limit``) applies the rules of the
decision stage to random canonical keys hashed with the block's CRC-A and
CRC-B. Each trial offers 1,560 new flows, and every configuration ran 1,000
trials (seeds 1 to 1,000), except the large-table check, which ran 20. The
testbench schedule issues ops cycle by cycle as S3 does, with a new flow
offered in every cycle and a pause every 300 flows, as ``+test=full``
does. The one-at-a-time schedule ends each walk before the next flow is
decided. The walker, parity and the register port play no part in a fill
and are left out. The model figures are compared with the testbench below.

=========================================  ==========  ====================  ====================
Figure                                     Testbench   Model, testbench      Model, one at a
                                                       schedule              time
=========================================  ==========  ====================  ====================
Flows at the first ``TABLE_FULL``, mean    1,303       1,293.5               1,430.4
Standard deviation                                     22.5                  15.6
Lowest and highest trial                               1,220 and 1,354       1,384 and 1,479
Table load at the first ``TABLE_FULL``                 0.827                 0.916
``TABLE_FULL`` in 1,560 new flows          125         124.2                 89.4
Stash entries from ``FWD_STASH``                       22.8                  0
Stash entries from walk ends                           0.2                   24.0
Trials that reach 1,500 flows                          0 of 1,000            0 of 1,000
=========================================  ==========  ====================  ====================

The testbench's 1,303 flows lie at the 66th percentile of the model's
trials, and its 125 ``TABLE_FULL`` decisions within one standard deviation
(8.8) of the model's mean. At the first ``TABLE_FULL`` the stash holds on
average 23 flows and the reserved entry, and almost all of them are new
flows stashed while a walk was in flight. The single relocation therefore
sets the limit at the testbench's rate, and the walk bound sets it at about
1,430 flows when walks never overlap.

The bound of the tables themselves was measured with unbounded search.
Without the stash it gave a mean of 1,473.4 flows at the first failure
(load 0.959, 1,436 to 1,503), and on tables 16 times larger (4,096 buckets,
20 trials) a load of 0.9595, which matches the threshold. With the 24-entry
stash behind unbounded search, 670 of 1,000 trials reached 1,500 flows. A
shard of 1,500 flows therefore lies at the threshold of this geometry, and
no insertion rule holds it in every trial.

The changes that would lift the limit were run in the model. The table
below gives the model's flows at the first ``TABLE_FULL``, the number of
the 1,000 trials that reach 1,500 flows, and the cost. Replay is not in the
RTL. It squashes a lookup
that finds no free way while a walk is in flight, with every younger
lookup, and issues them again once the victim has landed. Costs in
instances, area and power use the figures of sections 7.1, 9.2 and 11.

==================================  ===========  ==============  ==========  ================================
Change                              Schedule     Model, mean     Reaching    Cost
                                                 (lowest)        1,500
==================================  ===========  ==============  ==========  ================================
None                                testbench    1,293.5         0
                                                 (1,220)
``MAX_MOVES`` 32                    testbench    1,293.6         0           walks up to 33 evictions of
                                                 (1,220)                     two slots and about five
                                                                             cycles each, a 6-bit move count
``MAX_MOVES`` 32                    one at a     1,478.6         35          as above
                                    time         (1,433)
``STASH_DEPTH`` 48                  testbench    1,373.3         0           about 15,900 placed instances
                                                 (1,315)                     (662 an entry), outside the
                                                                             range of 8 to 24, a 6-bit
                                                                             stash index in the location
``STASH_DEPTH`` 48                  one at a     1,486.8         171         as above
                                    time         (1,433)
Replay                              testbench    1,429.9         0           a squash path from S5 to S3,
                                                 (1,378)                     3.38 cycles per new flow in the
                                                                             fill against 2.03
Replay, ``STASH_DEPTH`` 48          testbench    1,486.7         159         both of the above
                                                 (1,445)
Breadth-first search, 2 moves       one at a     1,476.5         24          up to 24 bucket reads of one
                                    time         (1,438)                     slot each per new flow, and a
                                                                             search queue
Breadth-first search, no bound      one at a     1,503.7         670         reads not bounded, reference
                                    time         (1,465)                     only
Four ways of 256 (2,048 entries)    testbench    1,796.9         1,000       two key banks and two action
                                                 (1,720)                     banks, 4,213 um2 of macro area
                                                                             (32% more), 16 mW more in the
                                                                             IR count, an eight-way merge in
                                                                             S4, a new outline
Four ways of 192 (1,536 entries)    testbench    1,371.4         0           a bucket index modulo 192
                                                 (1,317)
==================================  ===========  ==============  ==========  ================================

With four ways of 256 buckets in each table no trial gave a ``TABLE_FULL``
within its 1,560 new flows, and its first ``TABLE_FULL`` came at 1,720 flows
or later when 2,100 were offered. It is the only change run that holds the
shard in every trial. Within 1,536 entries the best bounded change run
reaches 1,500 flows in 171 of 1,000 trials, and unbounded search in 670. A
longer walk alone gains nothing at the testbench's rate, because the stash
fills with new flows long before a walk reaches its bound.

The limit applies to a table filled toward its shard. Under the sustained
workload the fill stays between 54% and 66% (section 14).

Aging
=====

The block keeps a 4-bit epoch E and an idle limit in use L. An entry is
idle when ``(E - stamp) mod 16`` is at least L. An idle entry counts as
free for an insert and as a miss for a lookup, so reclaiming it costs no
extra write (lazy reclaim).

The epoch advances when at least ``EPOCH_CYCLES`` cycles have passed since
the last advance and a full sweep has finished since then.
``EPOCH_CYCLES`` resets to 2^20 (a value of 0 acts as 1). After the clear
and after each advance a new sweep starts at bucket index 0. Only sweep
steps issued after the last advance count toward the next one, and the
sweep is marked done when its last step (index 255) issues at S3. A step
still in flight across an advance sampled the old epoch, and if it were
counted toward the next advance, an entry that turned idle at the new
epoch could age on unswept until a dead flow read as live again. Once a
sweep has finished, the walker makes no more sweep steps until the next
advance, and stash retries go on.

A sweep step reads bucket index i of both tables in one slot. In its S5 it
invalidates every way at index i that is valid and idle, in one write slot
that covers several ways at once, and it clears every idle stash entry. The
invalidation is decided on the same view as any other write, so a refresh
or an insert at that entry that was decided earlier wins, and the
invalidation is written in the next cycle and joins the forwarding and the
write buffer. Index i runs from 0 to 255, and a full sweep is 256 steps.

Sweep steps use free cycles, in which no write, relocation, descriptor or
clear holds S3. Once ``EPOCH_CYCLES`` has passed and the sweep is
unfinished, the walker also takes one forced issue slot in every 64 cycles,
whatever the traffic. ``CONTROL.AGING_EN = 0`` stops the sweep, the forced
slot, the epoch advance and the stash retries.

``IDLE_EPOCHS`` holds the written value, clamped into 2 to 14, and L
follows it by the rules below. Both are 4 after a core reset.

* A write below L lowers L to the written value in the next cycle, so the
  ops issued after that cycle use it.
* A write above L leaves L in place. At each epoch advance while L is
  below ``IDLE_EPOCHS``, L steps up by one together with the epoch, until
  it reaches ``IDLE_EPOCHS``.

Because each op samples E and L together (section 3.4), the age of an
entry and L rise together, and a raise never changes whether an entry is
idle. An entry that has turned idle therefore stays idle until it is
reclaimed, and a flow with a new live entry never has an older idle entry
brought back beside it. A raise by n takes n advances to take full effect.
While ``CONTROL.AGING_EN`` is 0 there are no advances, so a raise waits.

With L steady, an entry stamped in epoch e turns idle when the epoch
reaches e + L. Because the stamp may have been written at any time within
epoch e, the true idle time lies between L - 1 and L epochs, and an epoch
lasts at least ``EPOCH_CYCLES``. The lower bound of 2 keeps a flow hit in
the last cycle of an epoch alive across the next advance.

The upper bound of 14 keeps stamps from aliasing. An entry turns idle
either at an advance that leaves L in place, when its age equals L and is
at most 14, or at a write that lowers L, when its age is below the old L
and so at most 13. A raise step never makes an entry idle or live. A sweep
starts at each advance, and the epoch advances only after a full sweep. An
entry that turns idle at an advance is therefore invalidated before the
next advance, and one that turns idle at a write before the second advance
after it. A relocation that carries an idle entry from an unswept bucket to
a swept one during a sweep delays its invalidation by at most one more
advance. The age of an idle entry thus never exceeds 15 (14 + 1, or
13 + 2), and it still reads as idle under any L from 2 to 14. A victim
sees at most one advance while it is in flight, because advances are at
least 256 cycles apart and a relocation chain lasts at most about 40
cycles.

Register port
=============

The register port is a four-phase request/acknowledge handshake on
``clk_reg`` with 16-bit word addresses and 32-bit data. The interface gives
the phases, the register map and the counting rules.

The ``clk_reg`` side captures the write flag, address and data into its own
flip-flops when it accepts a request, and raises a request level. The
``clk_core`` side sees that level through a two-flop synchronizer, captures
address and data once when the synchronized request first reads high,
performs the access, holds the read data in a core register, and raises an
acknowledge level. The acknowledge crosses back through a two-flop
synchronizer, and the ``clk_reg`` side then captures the read data and
raises ``reg_ack``. The core drops its acknowledge after it sees the
request low. The ``clk_reg`` side accepts a request only while its
synchronized copy of the core acknowledge is low, which is its core-idle
indication. This also holds after its own reset.

An access to the path table takes the path-table port for one cycle. The
descriptor in S1 then waits one cycle, and ``desc_ready`` may drop for one
cycle. Other registers need no slot. Every access therefore completes in a
bounded time whatever the traffic or ``dec_ready``.

Counters live in ``clk_core`` and are read through a snapshot register
loaded in the cycle in which the core performs the access.

The core's read-data hold register and the address and data captured by
the ``clk_reg`` side carry no reset. A core reset of the read data would
hand the master cleared data for an acknowledge already in the
synchronizer, which the register-port model shows when
``CORE_RDATA_RESET`` is set.

Resets
======

Each reset is active low and passes a reset synchronizer in its own
domain, which holds two synchronizer flip-flops and a reset-tree stage.
The reset pin sets all three asynchronously, so the synchronized reset
asserts as soon as the pin falls. The release is synchronous, and the
synchronized reset stays asserted until the third edge of the domain's
clock after the pin rises (two synchronizer stages and the tree stage).
The synchronizer flip-flops hold 0 for two edges after the release, so the
tree stage's data input still reads 1 when its asynchronous set is removed,
and the tree stage has no recovery hazard. ``rst_core_n`` also passes a
third synchronizer on ``clk_reg`` (``u_rst_core_reg_sync``), which gives
the register side its own copy of the core reset.

Only the reset synchronizers and the reset stage of the core register block
use flip-flops with an asynchronous set or reset. The functional flip-flops
have synchronous resets or none, because the ASAP7 scan flip-flop has no
reset pin. The ``clk_reg`` flip-flops take their synchronized reset
directly. A register request is accepted only at a ``clk_reg`` edge at
which the register side's reset is released, and completed only at an edge
at which the ``clk_reg`` copy of the core reset is released. Therefore no
``clk_reg`` logic acts on a request or a completion at an edge while its
reset pin is low. In ``clk_core`` the synchronized reset reaches the
functional flip-flops through a second tree stage of flip-flops without
reset, because one cycle cannot span the strip with that fanout. The
pipeline therefore still acts at the first edge after the pin falls and is
reset from the second. Its changes to the tables are undone by the clear,
and the ports are held by the raw pins (below). The core register block's
stage is set together with the synchronized reset, so the core performs no
register access at an edge while ``rst_core_n`` is low. Clock-gate enables
are ORed with the reset, so gated flip-flops see it. With ``test_mode``
high, the raw reset pin drives the synchronized reset, so the tester
controls the resets.

When a pin falls close to a clock edge, a flip-flop whose synchronous reset
input changes within its setup and hold window may settle to either value.
Both are legal, because the fall and the edge are then simultaneous. The
reset is held for at least its minimum length, so the following edges set
every flip-flop to its reset value, and an acknowledge that settles high at
that edge belongs to an access completed before the reset.

``desc_ready`` and ``dec_valid`` are ANDed with the raw ``rst_core_n`` pin,
and ``reg_ack`` with the raw ``rst_reg_n`` pin. They fall at once when the
reset asserts, because the synchronous reset reaches their flip-flops only
at a later edge. No port accepts a transfer while the logic behind it is
in reset.

Core reset alone
----------------

While ``rst_core_n`` is low, all ``clk_core`` state is reset. This covers
the pipeline, the egress queue, the stash, the write buffer, the relocation
register, the walker, the epoch and the counters (to 0), ``CONTROL``,
``IDLE_EPOCHS``, the idle limit in use and ``EPOCH_CYCLES`` (to their
reset values), and the core side of the register port (acknowledge low).
The decisions of descriptors in flight are lost, and the master must
resend those descriptors.

The release reaches the functional flip-flops four cycles later. The clear
sequencer then writes zeros to the six key banks and the path table at
indices 0 to 255, which takes 256 cycles. ``INIT_DONE`` then rises, and
``desc_ready`` with it. Both rise within 280 ``clk_core`` cycles of the
release. The action banks are not cleared, because an entry with a zero key
word is invalid and its action word is not used.

The register side is not reset, but it completes no access while its
``clk_reg`` copy of ``rst_core_n`` is asserted, from the fall of the pin
until the third ``clk_reg`` edge after its rise. The core side performs no
access from the fall of the pin. An access performed just before the reset
is undone by the clear, and its request, still held by the ``clk_reg``
side, is performed again after the clear. Because of the hold,
every access acknowledged to the master was performed either before the
reset or after the clear.

After the reset, a register access is neither performed nor acknowledged
before ``INIT_DONE``. A request that is held across the core reset is
performed after the clear, once, or twice if it had already been performed
before the reset. A
repeated write has the same effect, and reads have no side effects.

Register reset alone
--------------------

While ``rst_reg_n`` is low, only the ``clk_reg`` side is reset. Its request
level drops and its state machine returns to idle. The core side finishes
any access it has started, sees the request low and drops its acknowledge.
An access in flight is lost, and the master must repeat it. After the
release, the ``clk_reg`` side accepts a request only once its synchronized
core acknowledge reads low.

Minimum lengths
---------------

``rst_core_n`` must stay low for at least 16 ``clk_core`` cycles (14.5 ns).
The figure does not rely on the asynchronous assertion of the synchronizer.
It covers the synchronizer, the reset tree and one edge at every flip-flop
as if each stage took the reset at a clock edge, as listed below, and the
rest is margin. The pipeline, queue and handshake state need no flush of
their own, because the synchronous reset clears them at that edge. The core
acknowledge stays low until ``INIT_DONE``, more than 256 cycles, so the
register side always sees it low and the core reset length need not cover
``clk_reg``.

================================================  ==========================
Step after assertion                              ``clk_core`` cycles
================================================  ==========================
Two-flop reset synchronizer                       2
Two-stage reset tree                              2
Synchronous reset taken at every flip-flop        1
Sum                                               5
Minimum length                                    16
================================================  ==========================

``rst_reg_n`` must stay low for at least 6 ``clk_reg`` cycles (30 ns). The
reset must last until the core has dropped any acknowledge of the lost
access and the register side can sample that low level, so that a late
acknowledge is never taken for a new request. The table below derives it.

================================================  ==========================
Step after assertion                              Time
================================================  ==========================
Request level dropped by the ``clk_reg`` side     1 ``clk_reg`` cycle, 5.0 ns
Core sees the request low                         3 ``clk_core`` cycles
Core finishes an access it has started            8 ``clk_core`` cycles
Core drops its acknowledge                        3 ``clk_core`` cycles
Core steps together                               14 cycles, 12.7 ns
``clk_reg`` synchronizer samples the low level    2 ``clk_reg`` cycles, 10.0 ns
Sum                                               27.7 ns
Minimum length                                    6 ``clk_reg`` cycles, 30 ns
================================================  ==========================

The derivation counts ``clk_core`` cycles within ``clk_reg`` cycles, so it
holds only with ``clk_core`` at its functional rate. The register-port model
proves the 6-cycle minimum for 5 to 6 ``clk_core`` edges per ``clk_reg``
edge, which is the 1.1 GHz to 200 MHz ratio, and it fails when 1 to 6
edges per ``clk_reg`` edge are allowed. ``clk_core`` must therefore run at
its functional rate whenever the register port is used
(*Ivy-SFT Flow Table: Interface*, section 4).

The two resets may be asserted together, in any order and with any overlap.

Floorplan
=========

Outline
-------

The die outline is 3:1, and the core follows the synthesized cell area at
a starting utilization of 46%, counted as the synthesized standard-cell
area plus the macro area over the core area. The floorplan script derives
the outline from the synthesized netlist by the rules below, so the outline
is fixed at RTL freeze.

* The core starts 1.08 um from the west and south die edges. That point is
  on the 0.27-um row grid and puts the M4 pins of a macro flipped in y on
  an M4 track.
* The upper core edge lies on the 2.16-um grid, so that unflipped macros
  flush north are on track as well. It starts at the first grid line above
  1.08 um plus (core area / 3)^0.5 and moves down one grid step at a time
  until the 3:1 die leaves at least 1.08 um above it.
* The core width is the core area over the core height, rounded up to the
  site width.
* The die is the core width plus 1.08 um on each side, and its height is a
  third of its width.

The macro sizes come from the kit's macro views: 16.72 by 84.00 um for the
256x128 key banks, 16.72 by 42.00 um for the 256x64 action banks, and 8.36
by 42.00 um for the 256x32 path table. The figures below are those of the
floorplan run on the trial synthesis at ``STASH_DEPTH`` = 16. At a larger
depth the core widens with the cell area by the same rules.

==================================  ========================================
Quantity                            Value
==================================  ========================================
Macro area                          6 x 1,404.48 + 6 x 702.24 + 351.12
                                    = 12,991 um2
Standard-cell area, depth 16        about 5,190 um2
Core area at 46%                    (12,991 + 5,190) / 0.46 = 39,524 um2
Upper core edge                     53 x 2.16 = 114.48 um
Core                                348.52 x 113.40 um
Die                                 350.68 x 116.89 um
Margins                             1.08 um west, south and east,
                                    2.41 um north
==================================  ========================================

Macros take 33% of the core, so the cells sit at low density and routing
decides the layout.

The outline was fixed at RTL freeze from the synthesis of the frozen RTL
(``STASH_DEPTH`` = 24, 45,894 cells). The frozen figures are given below.

==================================  ========================================
Quantity                            Frozen value
==================================  ========================================
Standard-cell area                  6,453.0 um2
Macro area                          12,991.4 um2
Core area at 46%                    (6,453.0 + 12,991.4) / 0.46
                                    = 42,270 um2
Upper core edge                     55 x 2.16 = 118.80 um
Core height                         118.80 - 1.08 = 117.72 um
Core width                          42,270 / 117.72 = 359.08 um, rounded
                                    up to the 0.054-um site: 359.10 um
Core                                359.100 x 117.720 um at (1.080, 1.080)
Core area                           42,273.3 um2
Starting utilization                19,444.4 / 42,273.3 = 46.00%
Die                                 361.263 x 120.421 um (3.000:1)
Margins                             1.08 um west, south and east,
                                    1.62 um north
==================================  ========================================

Columns
-------

The macros stand upright, because their supply pins are horizontal M4
stripes that the M5 straps must cross. Each macro has its signal pins on
one long edge, with the read data in the lowest 37 um, the write data above
it and the address and controls at the top. The macros form columns along
the strip, symmetric about a central logic column that holds the pipeline,
the stash, the write buffer and the select point. The columns are listed
below from west to east.

===========  ==============================================================
Column       Contents
===========  ==============================================================
west end     register block, crossings, counter read path, clock and reset
             entry
P            path table flush south, A0w2 flush north
A0           A0w0 flush north, A0w1 flush south
K0           K0w2, K0w1, K0w0, each flush south, pins facing the centre
             with read data at the top (R180)
centre       S0 to S6, stash, write buffer, ``desc_`` pins above,
             ``dec_`` pins below
K1           K1w0, K1w1, K1w2, each flush south, pins facing the centre
             with read data at the top (MX)
A1           A1w0 flush north, A1w1 flush south
A1w2         A1w2 flush north, scan and test logic below it, scan pins on
             the east edge beside it
===========  ==============================================================

Only the key banks have a prescribed orientation (R180 west of the centre,
MX east of it), because their read data must face the band above them. The
action banks and the path table need only face the centre with their pins.
The floorplan places them in MY (flush north) and R180 (flush south) on the
west side, and in R0 and MX on the east side.

Each macro keeps a pin channel of at least 6 um on its pin edge. A channel
holds an M5 strap pair or has its rows blocked, because the short row
segments in a channel would otherwise get rails that no strap reaches. The
width sum below leaves the remainder to the centre column.

=====================================  =====================================
Part                                   Width
=====================================  =====================================
West end                               14 um
10 macro columns of 16.72 um           167.2 um
10 pin channels of 6 um                60 um
Centre column                          80 um
Sum                                    321.2 um, against 348.52 um
=====================================  =====================================

The 27.3 um left over widens the centre column. The columns fit while the
core is at least 321.2 um wide, which at 46% needs a cell area of at least
2,830 um2. A smaller synthesized area would make the outline too narrow
for the columns.

Bands and pins
--------------

The 29.4-um band above the key banks (113.40 - 84 um) carries the key
broadcast, the write data, the victim word and the action words, and holds
the way logic and the hold buffers of the macro inputs. The P, A0 and A1
columns each have a 29.4-um band between their two banks, and the A1w2
column has 71.4 um below its bank. Every band between a macro and the core
edge is either zero or at least 14 um, so every row gets taps.

The pins are placed by side as listed below.

======  =====================================================  ========
Side    Ports                                                  Pins
======  =====================================================  ========
North   ``desc_valid``, ``desc_data``, ``desc_ready``          162
South   ``dec_valid``, ``dec_data``, ``dec_ready``             66
West    clocks, resets, register port                          87
East    ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  20
======  =====================================================  ========

The north and south edges also carry the supply pins at the M7 strap ends
(section 9).

Clocks and scan
===============

The ``clk_core`` tree reaches about 8,700 flip-flops, 38 clock gates and
the 13 macros. The skew over flip-flop and macro clock pins must stay within
80 ps at every corner, and the clock-pin slew within 60 ps at TT. The clock
gates (stash entries, the write buffer, the issue and relocation stages,
counter groups) use one wrapper over the ASAP7 integrated clock gate, with
its test enable on ``scan_en``. ``clk_reg`` has a small tree of its own for
the register side.

The tree is built in the following order.

1. The root enters at the west edge. The tree builder draws an H-tree of
   BUFx12 and BUFx12f buffers over the strip, on M4 to M7, with wires
   estimated on M5 (19 ohm/um in place of the platform's 51). It clusters
   the 38 clock gates, up to four to a buffer, on a branch apart from the
   registers' branch, and builds each gate's subtree below it, so gated and
   ungated sinks differ by up to 140 ps until step 4.
2. The macro clock pins are taken off the net before the builder runs,
   because it would give them a tree of their own, balanced apart from the
   registers. Each macro then gets a BUFx12 at the legal site nearest to its
   clock pin. The pins face the north and south edges, so that site lies 10
   to 50 um away along the macro. The buffer is fed from one level above the
   nearest ungated leaf.
3. No clock wire reaches a load more than 80 um from its driver. The loads
   of a net that lie farther are grouped, and each group is fed through a
   chain of BUFx12f repeaters, each on the free site at most 80 um from the
   one before that brings the chain at least 40 um closer to the group, so
   that a chain goes round the SRAM columns, where no cell can stand. Where
   the SRAMs wall a group in, the last repeater stands at the group and its
   one wire crosses the SRAMs on M5 and above. The placement estimate times
   a long clock wire as a short straight run: before this step, eleven nets
   reached 100 to 196 um, and their far sinks came out up to 65 ps later
   routed than estimated.
4. Every leaf whose sinks see more than 40 ps of slew at SS on estimated
   wires becomes a BUFx24, and a BUFx24 leaf still over 40 ps hands the half
   of its sinks farthest from it to a second BUFx24. Routed wires add about
   a third to the estimate, which keeps the leaves under 60 ps at TT.
5. Subtrees whose sinks all arrive late are fed from one level up, where
   that level's driver lies within 80 um, and then, in up to eight rounds,
   every subtree whose sinks all arrive more than 40 ps before the latest
   sink gets a delay buffer at its input.
6. The clock gates' branch joins the registers' trunk where that trunk
   passes its root. Left at the port, the two branches share no clock
   buffer, so a path between a gated and an ungated register gets none of
   the 5% early and late derates back as clock reconvergence pessimism
   (about 45 ps on 450-ps clock paths), and the gates' branch needed its own
   130-um wire from the port and three delay buffers. Its root is fed from
   the trunk net whose load lies within 20 um of it and arrives no later
   than the root's own input (within 10 ps), and the delay buffers ahead of
   it go. The two branches then share the trunk up to about 130 ps.
7. The clock gates keep their cells for setup repair from here on
   (dont-touch), since setup repair on an enable path would otherwise resize
   or re-flavour the gate and move its registers after balancing. The flag
   is lifted for repair_design and hold repair, which must be able to
   buffer the gates' enable and scan-enable pins.
8. After routing, the ECO stage makes a BUFx24 of any leaf still above 50 ps
   at SS on extracted wires (55 ps before commit 8192253), and splits a
   BUFx24 leaf that is still over.
9. On the last route's extraction, the trim stage changes threshold voltage
   only, which needs no new route: while the sinks spread over more than 72
   ps at SS, each tree buffer whose sinks all arrive more than 72 ps after
   the earliest takes its SLVT twin, and each buffer above the leaves whose
   sinks all arrive more than 72 ps before the latest takes its RVT twin,
   one buffer a branch in each pass. Such a leaf goes one threshold step
   slower, except one that drives a macro. A register whose clock pin is then
   over 58 ps at SS gets its leaf's SLVT twin, and the RVT swaps above it
   are undone. An endpoint still under zero setup with no data cell left
   to swap takes a later capture clock (RVT buffers above its leaf, with
   at most 256 sinks below them) or an earlier launch clock (SLVT), and
   such a pass is undone only where setup at SS gets worse. A clock swap
   on a hold path left under 1 ps at either corner, after the data cells
   have been slowed, is undone. A hold path still under 1 ps with no cell
   left to slow (a scan hop) takes an earlier capture clock (SLVT on the
   lowest buffer or clock gate that only the capture clock passes through)
   or, where none is left, a later launch clock (one step slower on the
   lowest that only the launch clock passes through). Only this last step
   changes a clock gate's flavour. The other clock steps pass over the
   gates (step 7) to the next buffer up.

Scan uses eight ``clk_core`` chains and one ``clk_reg`` chain, stitched by
location after placement. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, with chains 0 to 7 on ``clk_core`` and chain 8 on
``clk_reg``. The reset synchronizer flip-flops stay off the chains. In the
RTL ``scan_out`` is tied low, and the chains exist only in the layout.

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are
low. In ``shift``, both are high and both clocks run at 10 ns.

While ``scan_en`` is high, both resets (``rst_core_n``, ``rst_reg_n``) must
be held released (high). Mode ``shift`` is timed with both resets held
released, by case analysis in its constraints, so no recovery or removal is
timed in shift. Reset pulses are allowed in capture, with ``scan_en`` low
and ``test_mode`` high, where each reset pin drives its domain's reset
directly (section 6).

Power grid
==========

Structure
---------

The grid uses the layers below. The product stack ends at M7, so the grid
shares M1 to M7 with the signals.

=====  ==========  ===========================================================
Layer  Direction   Use
=====  ==========  ===========================================================
M1/M2  horizontal  rails along the rows
M5     vertical    0.12-um straps in VDD/VSS pairs at about 2.16 um, across
                   the M4 supply stripes of the macros and in the channels
M6     horizontal  0.544-um straps, 17 pairs at about 6.5 um
M7     vertical    0.544-um straps, 52 pairs at about 6.4 um, ending at the
                   north and south edges
=====  ==========  ===========================================================

Power may take at most 30% of the tracks on M6 and on M7, and the grid is
planned at 20%, so that the long buses keep their layers. Each 0.544-um
strap with its spacing takes about 10 tracks of 64 nm. The core has 5,203
M7 tracks and 1,734 M6 tracks, and 20% of them gives the 104 M7 straps and
34 M6 straps above.

Feed model
----------

M7 is also the top layer of the chip, so no chip-level strap can cross the
block. The chip grid can join the block's M7 straps only at their ends on
the north and south edges. The block's supply pins are therefore short M7
shapes at the strap ends on those two edges, and the IR analysis feeds the
grid there. The drop along the straps from the edges to the middle of the
block is part of the block's own drop.

The limit is 3% per rail. The chip's drop up to the strap ends and the
block's drop from there add, so the limit is shared between the two
levels. The block is planned for 2% and signed off against the 3% limit,
and the chip grid gets 3% less the block's measured drop, which the
integration notes state. The IR analysis runs at the typical corner (TT,
0.70 V), and the budget below is derived there.

=====================================  =====================================
Quantity                               Value
=====================================  =====================================
Supply (TT)                            0.70 V
Limit, 3% per rail                     21 mV on VDD, 21 mV on VSS
Block share (design target)            14 mV (2%)
Chip share                             21 mV less the block's measured drop
Macro power                            6 x 5 + 6 x 3 + 2 = 50 mW
Logic power (estimate)                 25 mW
Current per rail                       75 mW / 0.70 V = 107 mA
=====================================  =====================================

The macro power counts 5 mW for each 256x128 bank, 3 mW for each 256x64
bank and 2 mW for the path table, added to the workload's own power. The
logic figure is an estimate until the sustained workload's power replaces
it.

A sheet of width W and height H, fed along two opposite edges and loaded
evenly, has its largest drop in the middle, ``dV = I x Rs x (H / W) / 8``,
where Rs is the effective sheet resistance
of the vertical straps of one net. The estimate uses the sheet resistances
of the platform's RC setup (0.40 ohm/sq for M7 and 0.46 ohm/sq for M5 at
minimum width) and is checked by the sign-off IR run.

=====================================  =====================================
Term                                   Value
=====================================  =====================================
M7, 52 x 0.544 um of 333 um (8.5%)     0.40 / 0.085 = 4.7 ohm/sq
M5, 0.12 um in 2.16 um (5.6%)          0.46 / 0.056 = 8.3 ohm/sq
Both in parallel                       3.0 ohm/sq
Drop, 107 mA x 3.0 x (111 / 333) / 8   13.4 mV (1.9%)
Same grid with M7 at 30% of tracks     10.2 mV (1.5%)
=====================================  =====================================

A key-bank column taken alone, with its 7.1 mA drawn over its southern
84 um, would drop about 16 mV, and the M6 straps share that load with the
lighter columns beside it. The planned grid therefore meets the 2% share
with little margin. If the sign-off drop exceeds 14 mV, the M7 straps are
widened or added within the 30% limit first.

Timing budgets
==============

Timing is closed at SS with 5% OCV, 30 ps of setup uncertainty and 8 ps of
hold uncertainty, with hold also checked at FF. The macro views are
typical-only and carry an extra 10% derate in every corner, so their 218-ps
read becomes about 240 ps. The hardest stage is S4, budgeted below.

=====================================================  ==========
S4 step                                                ps
=====================================================  ==========
Macro read, 218 ps with 10% derate                     240
Local compare in the way                               110
Wire to the centre                                     70
Merge of ways, stash, write buffer, relocation         50
Setup, uncertainty and clock OCV                       65
Total                                                  535
Slack of the 909-ps period                             374 (41%)
=====================================================  ==========

The action words take about 240 ps of read and 90 ps of wire to their
registers at the centre. The flags of each place are formed in S4 beside
its key compare, so S5 only selects them by the hit vector and applies the
previous cycle's change, within about 500 ps of logic. No handshake to S2
or to the ports waits for the S5 decision (section 2.2). The write-buffer
match in S4 compares the location of its one entry with the two buckets and
its key word with the 104-bit key, within the cycle.

The port budgets are 410 ps of input delay on ``desc_valid``,
``desc_data`` and ``dec_ready``, and 360 ps of output delay on
``desc_ready``, ``dec_valid`` and ``dec_data``, all on ``clk_core``. The
outputs come straight from flip-flops. The register port is budgeted at
2.5 ns in and out of ``clk_reg``.

The crossings between the clocks and the reset inputs are bounded by
``set_max_delay`` of at most one ``clk_core`` period (0.909 ns) with the
hold check cut. The captured address and data, and the read data, are held
stable for at least two synchronizer cycles before they are sampled, which
is longer than that bound. No multicycle path is planned.

Size and stash depth
====================

The first estimate of the size, made before the RTL, is given below. The
trial synthesis and placement replace it.

=============================================================  ============
Unit                                                           Cells
=============================================================  ============
Stash, 16 entries of about 184 bits, compare and select        8,500
Six way slices (local compare, parity, gating)                 3,000
Write buffer and relocation register                           3,500
Ingress, canonicalizer, two hashes, pipeline                   4,000
Select, decide, egress queue                                   2,500
Walker, epoch, counters, register block, crossings             3,500
Total synthesized                                              25,000
=============================================================  ============

Scan replacement, repair, the clock trees and hold buffers bring the placed
count to about 40,000 to 47,000. Hold at the macro inputs (50 ps in every
corner, on about 1,300 pins) is expected to cost a few thousand buffers.

A stash entry holds the key (104 bits), path (8), mask (6), stamp (4),
valid (1), reserved (1) and instances (60), about 184 bits. The stash moves
the size most. ``STASH_DEPTH`` is set from the trial synthesis and
placement at a depth of 16. The synthesis gave 36,590 cells and the
placement 38,450 instances, 1.051 placed per synthesized cell. A stash
entry maps to about 630 synthesized cells, or 662 placed. The trial
placement has no clock tree and no hold repair, so their count T is left
open until the next placement run gives it. The placed count then follows
as below.

=============================================================  ============
Item                                                           Instances
=============================================================  ============
Trial placement at depth 16                                    38,450
Eight more stash entries, 8 x 630 x 1.051                      5,300
Clock trees and hold buffers                                   T
Placed count at depth 24                                       43,750 + T
=============================================================  ============

The depth nearest 47,000 is ``16 + round((47,000 - 38,450 - T) / 662)``,
limited to the legal range of 8 to 24. The formula gives 29 at T = 0 and
falls by one for every 662 of T, so it gives 24 or more, and the depth is
the top of the range, while T is at most about 3,600. The placed count at
depth 24 is an estimate until the next placement run gives T.

Threshold voltages
==================

LVT is the main flavour, used for flip-flops and clock buffers. SLVT is
used on critical paths, on at most 32% of the instances. RVT may be used to
recover leakage.

Seven-layer technology
======================

The technology is derived at build time from the installed ASAP7 platform,
into the build folder. The script removes M8, M9 and their vias (V7, V8,
V9), and every via definition and via rule that uses them, from the
technology LEF, the RC setup, the track definitions and the KLayout layer
maps. Nothing else changes, so the kit's DRC and LVS decks apply unchanged.
Signals and supplies route on M1 to M7 only, and the GDS carries no shape
above M7. The Pad layer stays in the derived technology LEF, because it is
not one of the removed layers, but no via reaches it and nothing is drawn
on it.

Sustained workload
==================

Definition
----------

The sustained workload preloads 54% of the 1,536 entries with 829 flows of
1 to 6 hops, with every hop recorded, and then offers 3,000 descriptors at
full load with ``dec_ready`` high. Each descriptor is, with odds of 1 in
16, the hop-0 forward descriptor of a new flow. Otherwise it belongs to a
live flow drawn uniformly, new ones included, and is forward or return with
equal odds, at a hop drawn uniformly from 0 to H-1. A forward descriptor at
a recorded hop carries the recorded instance. No epoch change falls in the
window. The figure is 3,000 divided by the cycles from the first to the
last acceptance, and it must reach 0.85 descriptors per cycle.

Slot arithmetic
---------------

At 0.85 descriptors per cycle, 16 descriptors take 16 / 0.85 = 18.8
cycles, so other ops may take up to 2.8 slots per 16 descriptors. The
expected use per 16 descriptors is given below, counted over the workload's
definition with uniformly distributed buckets.

=====================================================  ====================
Op                                                     Slots per 16
=====================================================  ====================
Insert of the new flow                                 1.00
Later-hop records of new flows                         0.38
Displacements (about 2% of inserts, two extra slots)   0.05
Refreshes (no epoch change in the window)              0
Walker (free cycles only)                              0
Total                                                  about 1.45
=====================================================  ====================

The expected throughput is therefore 16 / 17.45 = 0.92 descriptors per
cycle. A forward descriptor at or above H never writes, and a forward
descriptor at a recorded hop carries the recorded instance. Without these
two rules of the workload, writes would rise to 4.4 to 8.5 per 16
descriptors and the throughput would fall to between 0.65 and 0.78.

Aging under the workload
------------------------

At 0.85 descriptors per cycle, new flows arrive at 0.85 / 16 = 0.053 per
cycle. At 60% fill the 614 free entries would be gone in about 11,600
cycles. In this workload every live flow is drawn about once in 1,000
descriptors, so none goes idle, and the fill rises from 829 to about 1,016
entries (54% to 66%) over the window, with an average of 60%. The 60%
figure is therefore held only over the window.

Aging alone cannot hold 60% in a steady state at this arrival rate. By
Little's law, 922 live flows at 0.053 new flows per cycle need a mean time
from a flow's first descriptor to its reclaim of 922 / 0.053 = 17,400
cycles. An entry is reclaimed between ``IDLE_EPOCHS`` - 1 and
``IDLE_EPOCHS`` epochs after its last descriptor, about 1.5 epochs on
average at the minimum setting of 2. Even for flows that fall silent at
once, the epoch would have to be at most about 11,600 cycles. At that
epoch the costs per 16 descriptors would be as follows.

=====================================================  ====================
Op                                                     Slots per 16
=====================================================  ====================
Workload ops above                                     1.45
Refreshes, 922 per epoch of 11,600 cycles              1.50
Sweep, 256 reads and up to 256 writes per epoch        0.83
Total                                                  3.78, against 2.8
=====================================================  ====================

At full load there are also no free cycles, so the sweep runs on the forced
slot alone and takes 256 x 64 = 16,384 cycles, longer than the epoch that
would be needed. A steady 60% at one new flow in 16 descriptors therefore
needs flows to end and be removed by other means than aging.

At the default epoch of 2^20 cycles the cost of aging is small. Refreshes
take 922 / 2^20 x 18.8 = 0.017 slots per 16 descriptors, and the sweep
takes 512 / 2^20 x 18.8 = 0.009, together less than 0.2% of the
throughput. While the forced slot runs, it takes one read and at most one
write in 64 cycles for up to 16,384 cycles, about 3% of the slots during
that time. Reclaim at the default epoch and the reset value
``IDLE_EPOCHS`` = 4 takes 3 to 4 epochs (2.9 to 3.8 ms at 1.1 GHz), so a
steady 60% fill with that setting allows at most one new flow in about
4,000 cycles (922 flows over 3.5 epochs). A long run across an epoch change
reports its own throughput.

Verification
============

The reference model is behavioural SystemVerilog written from this
specification and the interface, and the self-checking top-level testbench
uses it as its scoreboard. The runs of the testbench are listed below.

======================  ====================================================
Run                     Content
======================  ====================================================
``+test=directed``      directed table cases, path change, hop counts 0, 1,
                        6, 7 and hop indices 5, 6, 7
``+test=collisions``    random traffic with same-flow and same-bucket
                        collisions, adjacent displacements, victim lookups
``+test=full``          table full, stash overflow, filling to 1,500 flows
``+test=aging``         aging, return-only flows, ``IDLE_EPOCHS`` at 2, and
                        round-robin retries of two stash entries during a
                        sweep
``+test=regs``          register accesses under back-to-back returns and
                        with ``dec_ready`` low
``+test=reset_core``    ``rst_core_n`` alone in mid-traffic and in each
                        cycle of a transfer, and its fall swept across
                        register writes in steps shorter than a ``clk_core``
                        cycle (``reset_core_sweep``)
``+test=reset_reg``     ``rst_reg_n`` alone in each handshake phase, and a
                        write raised and withdrawn in its first ``clk_reg``
                        cycle (``reset_reg_request``)
``+test=reset_both``    both resets at their minimum lengths, together, from
                        a random start state
``+test=workload``      the sustained workload, ``FIGURE
                        descriptors_per_cycle``
``+test=epoch_long``    a long run across an epoch change with its own
                        throughput
``+test=idle_stash``    a stash full of idle entries, which must be taken
                        as free by the next displacement, and one idle
                        entry that a landed victim has just left reserved
                        for no one, then ``IDLE_EPOCHS`` lowered over an
                        idle entry and raised again after a newer insert
                        of its flow (``idle_raise``)
======================  ====================================================

The lookup pipeline and the register-port handshake with independent resets
are also model-checked in Murphi (``make model``). ``make start-state``
runs ``+test=directed`` from 20 random start-up states with the assertions
on from time 0. ``make stash-depth`` builds the same bench with
``STASH_DEPTH`` = 8, the bottom of the accepted range, and runs each of the
twelve runs above in that build; the bench reads the depth from the
``STASH_DEPTH`` register and sizes its fills and stash checks by it.
