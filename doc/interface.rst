==========================
Burgee-PF interface
==========================

Burgee-PF takes one observation per cycle from the slice controller, learns
which line follows which for each core and PC, and offers up to two prefetch
candidates per cycle to the LLC request queue. This document gives everything
that can be seen at the ports and through the registers. It is written so that
a testbench and a reference model can be built from it alone. It covers
releases 1.0 to 1.3, 2.0, 3.0 and 3.1. Release 1.1 differs from release 1.0 only in
two registers, release 1.2 from release 1.1 only in the value that
``REVISION`` reads, and release 1.3 from release 1.2 in bit 1 of ``ENABLE``
and the value of ``REVISION`` (section 5.1). Release 2.0 is release 1.3 on a
smaller layout, and release 3.0 is release 2.0 with its clock at 833 ps
(1.2 GHz). Release 3.1 is release 3.0 with the same registers, the same
``REVISION`` value and the same cycles, on a new layout. Everything that
this document gives for release 1.3 holds for releases 2.0, 3.0 and 3.1 as
well, ``REVISION`` included. Cycle counts are the same at both clocks.

1 Ports
=======

All ports are synchronous to the rising edge of ``clk``. The table below lists
them.

============== ===== ===== ================================================
Port           Dir   Width Use
============== ===== ===== ================================================
``clk``        in    1     clock in functional mode, 909 ps (releases 3.0
                           and 3.1: 833 ps)
``rst_n``      in    1     reset, active low, asynchronous assertion
``obs_valid``  in    1     observation or configuration packet offered
``obs_ready``  out   1     packet accepted when high with ``obs_valid``
``obs_data``   in    96    packet
``stat_valid`` out   1     register read response offered
``stat_ready`` in    1     response taken when high with ``stat_valid``
``stat_data``  out   64    read data
``cand_valid`` out   2     candidate offered, one bit per slot
``cand_ready`` in    2     candidate taken, one bit per slot
``cand_data``  out   96    slot 0 in bits 47:0, slot 1 in bits 95:48
``scan_en``    in    1     scan shift enable, 0 in functional mode
``scan_in``    in    16    scan chain inputs
``scan_out``   out   16    scan chain outputs, 0 in the RTL
============== ===== ===== ================================================

Every interface transfers when its valid and ready are both high at a rising
edge. Every output is driven from a register. ``obs_ready``, ``stat_valid`` and
``cand_valid`` never depend on ``obs_valid``, ``stat_ready`` or ``cand_ready``
in the same cycle. A valid that has been raised stays high, with its data
unchanged, until the transfer.

2 Packets
=========

2.1 Fields
----------

The kind in bits 95:93 of ``obs_data`` tells observations from configuration
packets. Line addresses are 42 bits (48-bit physical address, 64-byte lines).
The fields are shown below.

=========== ======================== ===========================
Bits        Observation (kind 0-2)   Configuration (kind 4, 5)
=========== ======================== ===========================
95:93       kind                     kind
92:72       ignored                  ignored
71:64       ignored                  register address
63:58       core ID                  write data 63:0 (kind 4)
57:42       PC hash                  write data, continued
41:0        line address             write data, continued
=========== ======================== ===========================

The kinds are listed below.

==== ========================== ===========================================
Kind Name                       Effect
==== ========================== ===========================================
0    demand miss                trains, starts a chain
1    prefetch hit               trains, starts a chain (release 1.3: while
                                ``HIT_CHAIN_DISABLE`` is 0), sampler feedback
2    unused prefetch evicted    sampler feedback only
3    reserved                   dropped, counted in ``DROPPED_PACKETS``
4    register write             writes the addressed register
5    register read              returns the addressed register on ``stat_``
6, 7 reserved                   dropped, counted in ``DROPPED_PACKETS``
==== ========================== ===========================================

Demand misses and prefetch hits both act as trigger and successor, so a line
that was prefetched successfully keeps its chain trained. Unused evictions
neither train nor start chains.

2.2 Candidate format
--------------------

A candidate slot carries ``{core_id[5:0], line[41:0]}``, the core ID of the
observation that started the chain and the predicted line. ``cand_data`` bits
47:0 belong to slot 0 and bits 95:48 to slot 1.

3 Reset and initialization
==========================

``rst_n`` is asserted asynchronously. From the instant it falls,
``obs_ready``, ``stat_valid`` and ``cand_valid`` are low, so no transfer is
accepted or offered. Every packet, chain, queued candidate and pending read
response is discarded. ``rst_n`` must be held low for at least 16 cycles with
``clk`` running.

After release the block clears every SRAM row with a sweep of 256 cycles.
Counting as edge 1 the first rising edge of ``clk`` at which ``rst_n`` is
high, the edges are as follows.

======== ==================================================
Edge     Event
======== ==================================================
1, 2     reset synchronizer releases
3        registered reset ends, the sweep starts at row 0
259      the sweep ends after row 255
260      ``obs_ready`` rises
261      first edge at which a packet can be accepted
======== ==================================================

``stat_valid`` and ``cand_valid`` stay low until packets cause them. The
registers hold their reset values (section 5) and every statistic counter is
0.

Configuration packets arrive on the same port as observations. After release
the slice must therefore write the configuration registers that it needs
(``DEGREE``, ``CONFIDENCE``, ``USEFULNESS`` and ``SAMPLE_SELECT``) first and
write 1 to ``ENABLE`` last. From release 1.1 on ``ENABLE`` resets to 0,
so until that write observations are accepted and counted in
``OBSERVATIONS`` but train nothing and start no chain, and no candidate is
offered. In release 1.0 ``ENABLE`` resets to 1, so observations ahead of the
configuration train and start chains under the reset values.

4 Packet acceptance and ordering
================================

Packets are taken in order through a two-entry ingress queue. ``obs_ready`` is
high whenever the queue will have a free entry, so observations are accepted
back to back, one per cycle, without a gap.

A register read leaves the queue only in a cycle in which the status register
is empty or is being taken (``stat_valid`` low, or ``stat_ready`` high). The
response is offered on ``stat_`` from the edge at which the read leaves the
queue. A read that waits holds the queue, so ``obs_ready`` falls only when a
second packet arrives behind a waiting read. Packets in front of a read are
never held up by it. Responses come back in the order of the reads.

A register write takes effect at the edge at which it leaves the queue. A read
behind a write to the same register returns the written value. An
observation is judged against the register values that hold once every
packet ahead of it has left the queue, so a write of ``ENABLE`` applies to
every observation behind it and to none ahead of it, even where the two
leave the queue at consecutive edges. The outcomes for
``HIT_CHAIN_DISABLE`` are given in section 8.1. A statistic
counter read returns the count at the edge at which the read leaves the queue.
Events of earlier observations that are still in the pipelines may be missing
from it. Chains run on after the packets that start them, so the counts
become final only when the last chain has ended and its last candidate has
left. With both ``cand_ready`` bits high, every count is final from edge
E + 19 + 55 x ``DEGREE``, where E is the edge at which the last packet was
accepted, with no read waiting ahead of it, and ``DEGREE`` is the largest
value with which a running chain started. The figure is 2 edges to the
chain's start, ``DEGREE`` steps of at most 55 cycles each (section 10), and
17 edges for the last candidate to leave its lane's queue and be counted.
The sampler and training counts end within the same bound. With a
``cand_ready`` bit held low, the counts become final only once both bits
have been high for that long.

Kinds 3, 6 and 7 are accepted and dropped. Unused bits are ignored.

5 Registers
===========

5.1 Register map
----------------

The registers are listed below, with their reset values in releases 1.0
to 1.3. Reads return the value in the low bits with the upper bits zero.
Writes take the low bits of the write data. A read of an address not listed,
or of ``COUNTER_CLEAR``, returns 0, and a write to an address not listed has
no effect.

======== ====================== ====== ========= ========= ========= ========= ===============================
Address  Name                   Access Reset 1.0 Reset 1.1 Reset 1.2 Reset 1.3 Function
======== ====================== ====== ========= ========= ========= ========= ===============================
0x00     ``ENABLE``             RW     1         0         0         0         bit 0: training and chains on;
                                                                               bit 1: ``HIT_CHAIN_DISABLE``
                                                                               (release 1.3)
0x01     ``DEGREE``             RW     4         4         4         4         bits 3:0: lookups per chain
0x02     ``CONFIDENCE``         RW     1         1         1         1         bits 1:0: lowest confidence followed
0x03     ``USEFULNESS``         RW     8         8         8         8         bits 3:0: usefulness threshold
0x04     ``SAMPLE_SELECT``      RW     0         0         0         0         bits 5:0: sampled set number
0x05     ``COUNTER_CLEAR``      W      none      none      none      none      a write clears every statistic counter
0x06     ``LANES``              R      8         8         8         8         bits 3:0: number of lanes
0x07     ``REVISION``           R      0         1         2         3         bits 3:0: revision number
0x10     statistic counters     RW     0         0         0         0         32 bits each, section 5.2
to 0x23
0x40     ``USEFUL[class]``      R      8         8         8         8         bits 3:0: usefulness counter of
to 0x7F                                                                        class = address - 0x40
======== ====================== ====== ========= ========= ========= ========= ===============================

``REVISION`` is not listed in release 1.0, in which address 0x07 reads 0. It
reads 1 in release 1.1, 2 in release 1.2 and 3 in release 1.3, so a read of
0x07 tells the four releases apart. From release 1.2 on, its value comes from tie cells
that a change of metal alone can switch, so a later revision made in metal
alone can be told apart by it as well. ``REVISION`` names the register map
and the behaviour, not the layout or the clock, so releases 2.0, 3.0 and
3.1 read 3 like release 1.3. Software sees no difference between the four,
since every register and every cycle of behaviour is the same. The slice
tells the layouts apart by its own die revision, and the 1.2 GHz grade of
releases 3.0 and 3.1 by the bin of the part that carries it, which fixes its clock. A write to a register of access R
(``LANES``, ``REVISION``, ``USEFUL``) has no effect.

``ENABLE`` bit 0 at 0 stops training, chain starts and sampler feedback for the
packets behind the write. Such observations are still accepted and counted in
``OBSERVATIONS``. A chain that is ready to issue while ``ENABLE`` is 0 ends
without issuing. A chain that waits for a place in its lane's candidate
queue is ready to issue. Lookups already issued finish, and their candidates still
leave, so a slice that needs the block quiet after clearing ``ENABLE`` must
wait for them (section 10 bounds a step).

``HIT_CHAIN_DISABLE`` (bit 1 of ``ENABLE``, release 1.3) at 1 stops prefetch
hits from starting chains, so that software can limit the prefetch traffic
of a stream that running chains already cover. A prefetch hit still trains
and still gives sampler feedback. Demand misses, chains already running and
everything else are as with the bit at 0 (section 8.1). Both bits are
written by every write to 0x00, so software that sets one bit must write the
other with it. Releases before 1.3 ignore bit 1, so software written for
them must write it as 0 on release 1.3. The initialization of section 3,
which writes 1, does so. The bit differs by release as follows.

======== ================================ ================================
Release  Read of bit 1                    Write of bit 1
======== ================================ ================================
1.0      0                                no effect
1.1      0                                no effect
1.2      0                                no effect
1.3      the value written, 0 after reset sets ``HIT_CHAIN_DISABLE``
======== ================================ ================================

``DEGREE`` is sampled when a chain starts, so a write changes only later
chains. At 0 no chain starts, and nothing is counted as dropped.

``CONFIDENCE`` applies to every lookup response after the write. A hit whose
confidence is lower ends the chain.

A write to ``USEFULNESS`` also sets all 64 usefulness counters to the written
value, so every class starts at the threshold.

5.2 Statistic counters
----------------------

Each statistic counter is 32 bits wide, counts up and stays at 0xFFFFFFFF once
it gets there, even where several events arrive in one cycle. A write sets a
counter to the written value, which makes saturation testable. The counters
are listed below.

======== ========================== ==========================================
Address  Name                       Counts
======== ========================== ==========================================
0x10     ``OBSERVATIONS``           packets of kinds 0, 1 and 2
0x11     ``DROPPED_PACKETS``        packets of kinds 3, 6 and 7
0x12     ``TRAINING_UPDATES``       observations written into the last-address table
0x13     ``PAIRS``                  trigger and successor pairs formed
0x14     ``INSERTIONS``             pairs placed in the insertion queue
0x15     ``DROP_USEFULNESS``        pairs dropped for a class under the threshold
0x16     ``DROP_QUEUE_FULL``        pairs dropped on a full insertion queue
0x17     ``DROP_BASE_FULL``         pairs dropped on a full base-write queue
0x18     ``DROP_SET_BUSY``          insertions dropped at a set with an update in flight
0x19     ``BASE_WRITES``            region-base writes retired to the lane copies
0x1A     ``CHAIN_STARTS``           chains started
0x1B     ``CHAIN_DROPS``            chain starts dropped, no free chain slot
0x1C     ``LOOKUPS``                metadata lookups issued
0x1D     ``LOOKUP_HITS``            lookups that found their tag
0x1E     ``FILTERED``               predicted lines dropped by a recent-prefetch filter
0x1F     ``CANDIDATES``             candidates transferred on ``cand_``
0x20     ``SAMPLER_RECORDS``        candidates recorded by the sampler
0x21     ``SAMPLER_DROPS``          records dropped on a sampler bank conflict
0x22     ``FEEDBACK_USEFUL``        prefetch hits that matched a record
0x23     ``FEEDBACK_USELESS``       unused evictions that matched a record
======== ========================== ==========================================

6 Hashes
========

The hashes below are fixed. ``^`` is bitwise exclusive or and ``{}`` is
concatenation.

============================ =====================================================
Value                        Definition
============================ =====================================================
metadata fold ``h[20:0]``    ``line[20:0] ^ line[41:21]``
metadata bank                ``h[2:0] ^ h[5:3] ^ h[8:6] ^ h[11:9] ^ h[14:12] ^ h[17:15] ^ h[20:18]``
metadata set                 ``h[10:3] ^ h[20:13]``
metadata tag                 ``h[20:11]``
region base                  ``line[41:13]`` (29 bits)
region offset                ``line[12:0]``
region index ``r[7:0]``      ``base[7:0] ^ base[15:8] ^ base[23:16] ^ {3'b0, base[28:24]}``
compressed target            ``{r, offset}`` (21 bits)
training key ``k[21:0]``     ``{core_id, pc_hash}``
training index               ``k[8:0] ^ k[17:9] ^ {5'b0, k[21:18]}``
training tag                 ``k[21:9]``
PC class                     ``pc_hash[5:0] ^ pc_hash[11:6] ^ {2'b0, pc_hash[15:12]}``
home lane                    ``(g * LANES) >> 6``, ``g = core_id ^ class``
sampled line                 ``line[11:6] == SAMPLE_SELECT``
sampler bank                 ``line[13:12]``
sampler row                  ``line[19:14]``
sampler tag                  ``line[40:20]``
============================ =====================================================

The bank and set take every bit of the fold, so lines on a common stride
(every 4 KB, say) spread over the banks and sets, and the tag and set give
back the whole fold, so no two folds share a bank, set and tag.

With ``LANES`` at 8 the home lane is ``(g * 8) >> 6``, which is ``g[5:3]``, so
each lane is the home lane of 8 of the 64 values of ``g``.

7 Training
==========

7.1 Last-address table
----------------------

The last-address table has 512 entries, one per training index, and holds the
training tag and the last line of an observation with that index. Every
observation of kind 0 or 1 with ``ENABLE`` bit 0 at 1 reads its entry and replaces
it with its own tag and line, in one access. This is one training update.

A pair is formed when the old entry is valid, its tag equals the
observation's training tag, and its line differs from the observation's line.
The old line is the trigger and the observation's line is the successor. The
pair's class is the PC class of the observation.

7.2 Insertion
-------------

A pair is inserted when all of the following hold, checked in this order. The
first that fails drops the pair and counts it.

1. The usefulness counter of the pair's class is at or above ``USEFULNESS``,
   or the successor is a sampled line (else ``DROP_USEFULNESS``).
2. The insertion queue (8 entries) has room (else ``DROP_QUEUE_FULL``).
3. The successor's region base needs no write, or the base-write queue
   (4 entries) has room (else ``DROP_BASE_FULL``).

A base needs a write unless the recent-base table holds an entry with the same
region index and base. The recent-base table has 16 entries. When a base is
queued, the entry with the same region index takes the new base, or, where
there is none, the entries are replaced in turn. Queued bases are written to
every lane's region copy together, one every second cycle, and counted in
``BASE_WRITES``. A base that displaces another at the same index makes older
targets at that index expand into the new region. Those candidates are wrong
and the sampler sees them as useless.

7.3 Metadata update
-------------------

An inserted pair reads its metadata set and then writes one way. Where an
update to the same set is still in flight, the pair is dropped and counted in
``DROP_SET_BUSY``, so no update is lost. Each way holds a tag, a compressed
target, a confidence (0 to 3, where 0 marks an empty way) and a replacement
bit. The update is as follows.

=========================================== =====================================
Case                                        Written way
=========================================== =====================================
tag found, same target                      confidence + 1 (at most 3), replacement bit 1
tag found, other target, confidence 1       new target, confidence 1, replacement bit 0
tag found, other target, confidence 2 or 3  confidence - 1, replacement bit 0
tag not found                               new entry, confidence 1, replacement bit 0
=========================================== =====================================

The way found is the lowest-numbered non-empty way with the tag. A new entry
goes to the lowest empty way, else the lowest way with replacement bit 0,
else the lowest way among those of the lowest confidence.

An update is in flight from the edge at which its bank grants it until its
way write leaves the bank's write buffer (section 10). The outcome for two
pairs at one set is given below, by the number of edges between the
acceptance of the first pair's packet and that of the second's. The first
pair is inserted in each case.

=============================================== ==============================
Traffic                                         Second pair
=============================================== ==============================
any, packets one edge apart                     dropped
no lookup at the bank and no other pair in the  dropped at 2 to 4 edges,
insertion queue                                 inserted from 5 edges
lookups at the bank, or another pair queued     free at 2 edges or more
=============================================== ==============================

The last row has no upper bound. Lookups that keep arriving at the bank hold
the first pair's write in the buffer, and a pair ahead in the queue that
waits at a busy bank holds the pairs behind it.

8 Chains and candidates
=======================

8.1 Chain start
---------------

Every observation of kind 0 or 1 with ``ENABLE`` bit 0 at 1 and ``DEGREE`` above 0
starts a chain at its own line, with the observation's core ID and class and
``DEGREE`` lookups to go. In release 1.3 an observation of kind 1 starts no
chain while ``HIT_CHAIN_DISABLE`` is 1, and is counted in neither
``CHAIN_STARTS`` nor ``CHAIN_DROPS``. The chain goes to its home lane, or
where that lane has no free chain slot, to the next lane in rising order
(wrapping) that has one. Where no lane has a free slot the start is dropped
and counted in ``CHAIN_DROPS``. Each of the 8 lanes has four chain slots.

A write to 0x00 and a prefetch hit that meet in the packet queue are
ordered by the queue alone. The table below gives the outcomes when the two
packets are accepted at consecutive edges, or with other packets between
them. Every write in it sets bit 0 of ``ENABLE``, and ``DEGREE`` is above 0.

================================================ ==========================================
Packets in queue order                           Prefetch hit
================================================ ==========================================
write of bit 1 = 1, then prefetch hit            starts no chain, counts in neither counter
prefetch hit, then write of bit 1 = 1            starts a chain if the bit was 0, else none
write of bit 1 = 0, then prefetch hit            starts a chain (or counts a drop)
prefetch hit, then write of bit 1 = 0            starts no chain if the bit was 1, else one
================================================ ==========================================

A reset clears ``HIT_CHAIN_DISABLE`` with the other registers, so after
reset prefetch hits start chains again once ``ENABLE`` bit 0 is set.

8.2 Chain step
--------------

Each step looks up the chain's current line in the metadata table. A hit is
the lowest-numbered non-empty way whose tag matches. The chain ends on a miss,
on a hit with a confidence under ``CONFIDENCE``, or where the lane's region copy
holds no base at the target's region index. Otherwise the predicted line is
``{base, offset}``. If the lane's recent-prefetch filter holds the predicted
line, it is counted in ``FILTERED`` and no candidate is made. Otherwise the
candidate ``{core_id, line}`` is queued and the line enters the filter (16
entries, replaced in turn). The predicted line becomes the chain's current
line, and the chain takes another step while lookups remain.

A lookup is issued only when a place in the lane's candidate queue is reserved
for it, so a chain step never waits on ``cand_ready`` once issued. The place
is held until the step's filter stage and then either filled or given back,
whatever the outcome of the step.

8.3 Exact timing without contention
-----------------------------------

One chain step takes 9 cycles. Take an observation accepted at edge E that
starts a chain, with no other chain in flight on its lane, no other lookup at
the same bank, no base write waiting, no candidate queued in any lane and
both candidate slots free. The first candidate is offered on ``cand_`` from
edge E + 11, and the kth from edge E + 11 + 9 (k - 1), as long as each is taken
before the next arrives.

8.4 Candidate output
--------------------

Up to two candidates leave per cycle, one per slot, from different lanes,
which are served in round robin. A slot is loaded whenever it is empty or its
candidate is being taken. Candidates of one lane leave in the order in which
they were queued, so the candidates of one chain leave in chain order. A lane
whose candidate waits in a slot offers no other until that one is taken, so
a slot held by a low ``cand_ready`` stops that lane, and its chains stop
once its queue is full. A lane offers its next candidate from the edge after
its previous one is taken, so one lane gives at most one candidate every
second cycle. The slot that a candidate uses and the order between
lanes are free.

9 Usefulness sampler
====================

A candidate whose line is sampled is recorded, with its chain's class, when it
is loaded into an output slot. A prefetch hit or unused eviction whose line is
sampled reads and clears the record at its sampler bank and row. If the record
was valid and its sampler tag equals the line's, the usefulness counter of the
record's class goes up by 1 for a prefetch hit and down by 1 for an unused
eviction, within 0 and 15, and ``FEEDBACK_USEFUL`` or ``FEEDBACK_USELESS``
counts it. Where another line's record stood at that row, it is lost.

Each sampler bank takes one access per cycle. Feedback goes first, then slot
0's record, then slot 1's. A record that finds its bank taken is dropped and
counted in ``SAMPLER_DROPS``.

Feedback reads and clears its row at the edge after its packet leaves the
queue, which is edge E + 2 for a packet accepted at edge E that does not wait
behind a read (section 4). A candidate loaded into a slot at edge L, and so
offered from edge L, has its record written at edge L + 1. The outcomes for
feedback and a record of the same line are listed below, by the edge E at
which the feedback's packet is accepted.

================ ===========================================================
Packet at        Outcome
================ ===========================================================
E <= L - 2       misses, and the record is written after it and stays
E = L - 1        misses, and the record is dropped, since feedback takes the
                 bank at that edge
E >= L           finds the record, clears it and moves the counter
================ ===========================================================

The 64 usefulness counters reset to 8, and a write to ``USEFULNESS`` sets them
all. A pair whose successor is sampled always passes the usefulness check of
section 7.2, so a class under the threshold still receives feedback and can
recover.

10 Shared resources
===================

Requests can meet on one address or resource in the cases below. The table
gives the outcome, or says that the order is free.

================================================ =========================================================
Case                                             Outcome
================================================ =========================================================
two lanes' lookups at one bank                   served one per cycle in round robin
a lookup and an insertion at one bank            insertion first, but at most two while a lookup waits
an insertion and a lookup on one set             the lookup sees the set before or after the update (free)
two insertions on one set                        the second is dropped (``DROP_SET_BUSY``) while the first is in flight
                                                 (section 7.3)
a base write and a region read on one copy       the base write first, the read waits
a lookup between a base queued and written       may expand with the old base (free)
four chain responses at one region copy          read in slot order, one per cycle without base writes
a chain start with every slot of every lane busy dropped (``CHAIN_DROPS``)
a full insertion or base-write queue             pair dropped and counted (section 7.2)
an insertion at a bank that lookups keep busy    waits at the head of the insertion queue, and pairs behind it for
                                                 any bank are dropped (``DROP_QUEUE_FULL``) once the queue is full
two sampled candidates and feedback on one bank  feedback, slot 0, slot 1, others dropped
feedback and later pairs and ``USEFUL`` reads    the pairs of the next two packets may see the counter before or
                                                 after the feedback (free), a read of its class that leaves the
                                                 queue one or two edges after the feedback returns the value
                                                 before it, and a later read the value after it
a register write among observations              applies to the packets behind it
a register read behind observations              never holds them up; counts may lag (section 4)
a counter at 0xFFFFFFFF                          stays there
================================================ =========================================================

The longest chain step under contention is bounded while both ``cand_ready``
bits stay high. An insertion is granted
ahead of a waiting lookup only while its bank has room for it in a write
buffer of two entries, counting the insertions in flight, and that buffer
drains only in cycles in which no lookup waits at the bank. Lookups at one
bank are served in round robin, so each other lane passes a waiting lookup at
most once. A lookup therefore waits at most two cycles for insertions and one
cycle for each other lane, which is LANES + 1 = 9 cycles. A lane's request
register holds one request at a time, so a slot may wait behind the three
others' requests, and a region read waits at most 7 cycles, so at LANES = 8
a step takes at most 9 + 4 x 9 + 3 + 7 = 55 cycles. With a ``cand_ready`` bit
held low the step has no bound (section 8.4).

11 Throughput
=============

Observations are accepted one per cycle without a gap, and each observation
of kind 0 or 1 is one training update. Eight lanes with four chains each
issue up to 32 lookups per 9 cycles (3.56 per cycle), and the output takes
two candidates per cycle. With chains starting on at least 2 / ``DEGREE``
observations per cycle (so ``DEGREE`` of 2 or more), every lookup hitting, no
prefetch filtered, lookups spread over the banks and both ``cand_ready`` bits
high, the block sustains two candidates and one training update per cycle.
In release 1.3 this holds with ``HIT_CHAIN_DISABLE`` at 0; at 1 only demand
misses start chains.

The candidate rate is an average over a run. Above 2 / ``DEGREE`` the lanes
keep a backlog, so once it has built up every window of 1000 cycles gives
2000 candidates. At exactly 2 / ``DEGREE`` no backlog makes up a cycle in
which fewer than two lanes have a candidate, so a window can end short. It
is never short by more than the candidates that the chains, lane queues and
slots can owe, 32 x ``DEGREE`` + 34, plus ``DEGREE`` - 1 for the phase of
the starts, so by at most 33 x ``DEGREE`` + 33, and the shortfall does not
grow over longer runs.
