============================
Burgee-PF specification
============================

Burgee-PF is the temporal prefetcher of one last-level cache slice in a
64-core server processor. The chip carries 64 instances, one per slice. The
block learns, for each core and PC, which line follows which, stores the pairs
in a hashed metadata table, and walks chains of pairs ahead of the demand
stream. It is one flat block in ASAP7 with one clock, ``clk``, at 1.1 GHz
(909 ps), and one top module, ``burgee_pf``.

What is seen at the ports and registers is given in the interface document
(Burgee-PF interface). This document gives the structure that produces it,
the floorplan and the clocking, and derives the main sizes and margins.

1 Overview
==========

1.1 Data flow
-------------

The slice controller sends one packet per cycle. Observations pass through the
ingress queue into the training pipeline, which updates the last-address table
and forms pairs, and into the chain dispatcher, which starts a chain on one of
the lanes. Pairs that pass the usefulness check are queued for insertion into
the metadata banks. Each lane walks its chains through the request crossbar,
a metadata bank and the response crossbar, expands the compressed target with
its own copy of the region bases, filters recent prefetches and queues
candidates. The output unit takes up to two candidates per cycle from the
lanes' queues and copies sampled candidates to the usefulness sampler.

1.2 Units
---------

The units are listed below with their memories. The number of lanes
(``LANES``) is 8, the top of the accepted range of 2 to 8, for the reason
given in section 1.4.

=================== =============================== ======================= ====================================================
Unit                Module                          Memories                Function
=================== =============================== ======================= ====================================================
reset and sweep     ``burgee_pf_reset``             none                    reset synchronizer, registered reset, SRAM sweep
ingress             ``burgee_pf_ingress``           none                    two-entry packet queue, observation register
configuration       ``burgee_pf_config``            none                    registers, statistic counters, ``stat_`` port
training            ``burgee_pf_training``          4 x ``fakeram7_128x64`` last-address table, pairs, insertion and base queues
usefulness sampler  ``burgee_pf_sampler``           4 x ``fakeram7_64x28``  sampled candidate records, 64 usefulness counters
chain dispatcher    ``burgee_pf_dispatch``          none                    lane choice for each chain start
lane (x LANES)      ``burgee_pf_lane``              1 x ``fakeram7_256x32`` 4 chain slots, region copy, filter, candidate queue
request crossbar    ``burgee_pf_request_crossbar``  none                    lanes and training to the 8 banks
metadata bank (x 8) ``burgee_pf_bank``              4 x ``fakeram7_256x34`` arbitration, lookup, insertion update, write buffer
response crossbar   ``burgee_pf_response_crossbar`` none                    8 banks to the lanes
output              ``burgee_pf_output``            none                    two candidate slots, sampler records
=================== =============================== ======================= ====================================================

Every SRAM sits behind a wrapper (``burgee_pf_sram_256x34`` and so on), every
clock gate behind ``burgee_pf_clock_gate`` and the reset synchronizer behind
``burgee_pf_reset_sync``.

1.3 Instance names
------------------

The floorplan finds macros by these names, so they are fixed.

=========================== ================================================ ==================
Memory                      Instance                                         Master
=========================== ================================================ ==================
metadata way                ``gen_bank[b].u_bank.gen_way[w].u_sram.u_macro`` ``fakeram7_256x34``
region copy                 ``gen_lane[l].u_lane.u_region.u_macro``          ``fakeram7_256x32``
last-address table          ``u_training.gen_table[t].u_sram.u_macro``       ``fakeram7_128x64``
sampler bank                ``u_sampler.gen_bank[k].u_sram.u_macro``         ``fakeram7_64x28``
=========================== ================================================ ==================

The other top-level instances are ``u_reset``, ``u_ingress``, ``u_config``,
``u_training``, ``u_sampler``, ``u_dispatch``, ``u_request_crossbar``,
``u_response_crossbar`` and ``u_output``.

1.4 Size
--------

The requirements planned about 85,000 cells and accept ``LANES`` from 2 to 8.
Trial synthesis of the full RTL (run 001) gave 26,090 cells at two lanes,
42,145 at six and 49,646 at eight, so no accepted value reaches the planned
figure. ``LANES`` is therefore set to 8, the value nearest it, and the planned
size is corrected to about 50,000 synthesized cells. The SRAM count follows
the lane count (4 + 4 + 32 + ``LANES``), which gives the 48 macros below.

======================= ===== ===============================
Master                  Count Use
======================= ===== ===============================
``fakeram7_128x64``     4     last-address table
``fakeram7_64x28``      4     usefulness sampler
``fakeram7_256x34``     32    metadata ways, 8 banks of 4
``fakeram7_256x32``     8     region copy, one per lane
======================= ===== ===============================

The size figures at eight lanes are listed below. The cell ceiling of the
specification's limits is twice the corrected planned size.

============================== ================= ==========================
Item                           Value             Source
============================== ================= ==========================
planned size                   about 50,000      run 001, corrected from
                               cells             85,000
cell ceiling of the limits     100,000 cells     twice the planned size
synthesized cells              50,040            synthesis report
registers                      14,881            synthesis report
area with macros               24,247.0 um2      synthesis report
============================== ================= ==========================

2 Design rules
==============

2.1 Registers and reset
-----------------------

All logic runs on the rising edge of ``clk``. ``burgee_pf_reset`` holds a
two-flop synchronizer that ``rst_n`` clears asynchronously. Its output
``rst_sync_n`` clears the three handshake output registers (``obs_ready``,
``stat_valid``, ``cand_valid``) asynchronously, so that no port takes or
offers a transfer from the assertion on. These four flops (``cand_valid``
has two bits) and the two synchronizer flops have no scan version and stay
out of the chains.

``reset`` is ``rst_sync_n`` inverted and registered once. It is the
synchronous, active-high reset of every other control register. Data
registers (queue entries, addresses, payloads) have no reset, and their
contents are used only under a valid bit that is reset.

2.2 SRAM access
---------------

The macros have one read-write port. A write cycle returns the word held
before the write, and a cycle with the chip enable low leaves the output
unknown. The project's own model of each macro size does exactly this and is
used in every simulation, because the kit's models OR the write data into the
old word. The logic samples SRAM read data only in the cycle after an enabled
access, under a valid bit of that access.

The sweep unit (``sweep_active``, ``sweep_address``) drives every macro for
256 cycles after reset with enable and write high, the low bits of
``sweep_address`` as the address and zero data. A zero word is an empty entry
in every table.

2.3 Clock gates
---------------

Register groups that are wide and written rarely get one clock gate each,
with the write as its enable and ``scan_en`` as its test enable. These are
the filter entries and candidate queue entries of a lane, the recent-base
entries, insertion queue entries and base-write queue entries of training, and
the write-buffer entries of a bank. A gated entry needs no hold multiplexer.

2.4 Handshakes inside the block
-------------------------------

Every unit boundary below is a valid with a combinational grant or pop in the
same cycle, from a register on the sending side. The table in section 4 says
which register ends each cycle.

3 Unit interfaces
=================

Signals keep the same names on both sides. Widths use ``L`` for ``LANES``.
Buses per lane or per bank are packed, lane or bank 0 in the low bits.

3.1 Common inputs
-----------------

Every unit with registers takes ``clk`` and ``reset``. The dispatcher and
both crossbars hold no registers and take neither. Units with SRAMs also take
``sweep_active`` and ``sweep_address[7:0]``, and units with clock gates take
``scan_en``.

3.2 Ingress
-----------

The ingress holds the two-entry packet queue and the observation register.
``obs_ready`` is registered and cleared by ``rst_sync_n``. It is set when
``init_done`` is high and the queue will hold at most one entry after the
edge. The queue pops its head every cycle except where the head is a register
read and ``stat_free`` is low. A popped observation (kind 0, 1 or 2) is loaded
into the observation register. A register packet at the head is shown to the
configuration unit, which takes a write at once and a read when ``stat_free``
is high. This keeps ``stat_ready`` off the write path of the counters.

================================ ===== =============================================
Signal                           Dir   Meaning
================================ ===== =============================================
``rst_sync_n``, ``init_done``    in    from the reset unit
``obs_valid``, ``obs_data``      in    port
``obs_ready``                    out   port
``stat_free``                    in    the status register can take a read response
``config_valid``                 out   a kind 4 or 5 packet is at the queue head
``config_write``                 out   1 for kind 4, 0 for kind 5
``config_address[7:0]``          out   register address
``config_data[63:0]``            out   write data
``observation_valid``            out   observation register holds an observation
``observation_kind[1:0]``        out   0, 1 or 2
``observation_line[41:0]``       out   line address
``observation_pc[15:0]``         out   PC hash
``observation_core[5:0]``        out   core ID
``count_observations``           out   an observation pops this cycle
``count_dropped_packets``        out   a kind 3, 6 or 7 packet pops this cycle
================================ ===== =============================================

3.3 Configuration
-----------------

The configuration unit holds the registers of the interface document,
section 5, and the 20 statistic counters. Writes take effect at the edge of
the pop. A read loads the 64-bit status register at the edge of the pop.
``stat_valid`` is cleared by ``rst_sync_n``. Count inputs are registered once
before they are added, and each counter saturates.

=================================== ===== =============================================
Signal                              Dir   Meaning
=================================== ===== =============================================
``rst_sync_n``                      in    clears ``stat_valid``
``config_*``                        in    from ingress
``stat_free``                       out   ``!stat_valid || stat_ready``
``stat_valid``, ``stat_data``       out   port
``stat_ready``                      in    port
``enable``                          out   ``ENABLE`` bit 0
``degree[3:0]``                     out   ``DEGREE``
``confidence[1:0]``                 out   ``CONFIDENCE``
``usefulness[3:0]``                 out   ``USEFULNESS``
``usefulness_write``                out   a write to ``USEFULNESS`` popped in the cycle before
``sample_select[5:0]``              out   ``SAMPLE_SELECT``
``useful_counters[255:0]``          in    the 64 usefulness counters, class 0 low
``count_*``                         in    one input per statistic counter
=================================== ===== =============================================

The count inputs are ``count_observations``, ``count_dropped_packets``,
``count_training_updates``, ``count_pairs``, ``count_insertions``,
``count_drop_usefulness``, ``count_drop_queue_full``,
``count_drop_base_full``, ``count_drop_set_busy``, ``count_base_writes``,
``count_chain_starts``, ``count_chain_drops``, ``count_sampler_records[1:0]``,
``count_sampler_drops[1:0]``, ``count_feedback_useful``,
``count_feedback_useless``, ``count_candidates[1:0]``, and
``count_lookups[3:0]``, ``count_lookup_hits[3:0]`` and ``count_filtered[3:0]``
(sums over the lanes). The one-bit ones are single events.

3.4 Training
------------

The training unit reads and writes the last-address table from the
observation register, forms pairs, applies the insertion rules of the
interface document, section 7.2, and holds the insertion queue (8 entries),
the base-write queue (4 entries) and the recent-base table (16 entries).

=================================== ===== =============================================
Signal                              Dir   Meaning
=================================== ===== =============================================
``observation_*``                   in    from ingress
``enable``, ``usefulness[3:0]``,    in    from configuration
``sample_select[5:0]``
``useful_counters[255:0]``          in    from the sampler
``insert_valid``                    out   insertion queue head
``insert_bank[2:0]``,               out   its fields
``insert_set[7:0]``,
``insert_tag[9:0]``,
``insert_target[20:0]``
``insert_grant``, ``insert_drop``   in    head taken by its bank, or dropped there
``base_write_valid``                out   a base write this cycle (registered)
``base_write_index[7:0]``,          out   region index and base (registered)
``base_write_base[28:0]``
``count_*``                         out   training_updates, pairs, insertions, the three drops, base_writes
=================================== ===== =============================================

The pipeline is as follows. In the cycle that the observation register holds
an observation of kind 0 or 1 with ``enable`` high, the table macro selected by
index bits 8:7 is enabled with write high at row index 6:0, with the word
``{1'b1, tag[12:0], line[41:0], 8'b0}``. In the same cycle the usefulness
check is made against the class counter, ``USEFULNESS`` and
``SAMPLE_SELECT`` as they stand, so that a register write behind the
observation cannot reach its pair. In the next cycle the old word gives
the pair check, the trigger's metadata hash, the successor's region index and
base, and the compressed target, which are registered. In the cycle after
that the usefulness result, the recent-base lookup and the two queue checks
decide the pair, which enters the queues at the edge. ``base_write_valid`` is
a register that is loaded from the base-write queue head, and it is never
high in two cycles in a row.

3.5 Usefulness sampler
----------------------

The sampler takes feedback from the observation register and records from the
output unit, as the interface document, section 9, says. Feedback enables its
bank with write high and zero data, so one access reads and clears the record.
The old word is compared in the next cycle and the counter of the record's
class is updated at the edge after that.

=================================== ===== =============================================
Signal                              Dir   Meaning
=================================== ===== =============================================
``observation_*``                   in    from ingress
``enable``, ``sample_select``,      in    from configuration
``usefulness``,
``usefulness_write``
``record_valid[1:0]``               in    sampled candidates loaded into slots 0 and 1 (registered in the output unit)
``record_line[83:0]``,              in    their lines and classes, slot 0 low
``record_class[11:0]``
``useful_counters[255:0]``          out   the 64 counters
``count_*``                         out   sampler_records, sampler_drops, feedback_useful, feedback_useless
=================================== ===== =============================================

The sampler word is ``{valid, tag[20:0], class[5:0]}``, with valid in bit 27.

3.6 Chain dispatcher
--------------------

The dispatcher takes the observation register. In a cycle that it holds an
observation of kind 0 or 1, with ``enable`` high and ``degree`` above 0, it
picks the home lane or the next lane with ``lane_free`` set and raises that
lane's ``start_valid`` bit. The chosen lane loads its lowest free slot at the
edge. The start fields are broadcast to all lanes.

=================================== ===== =============================================
Signal                              Dir   Meaning
=================================== ===== =============================================
``observation_*``                   in    from ingress
``enable``, ``degree``              in    from configuration
``lane_free[L-1:0]``                in    each lane has a free slot (from registers)
``start_valid[L-1:0]``              out   one-hot lane choice
``start_bank[2:0]``,                out   metadata hash of the observed line
``start_set[7:0]``,
``start_tag[9:0]``
``start_core[5:0]``,                out   the chain's core ID, class and lookups
``start_class[5:0]``,
``start_degree[3:0]``
``count_chain_starts``,             out   events
``count_chain_drops``
=================================== ===== =============================================

3.7 Lane
--------

A lane runs four chain slots through the step of section 4. It holds one
request register, one response register per slot, the region copy, the
recent-prefetch filter (16 entries of 42 bits, replaced in turn) and a
candidate queue of four entries with reservations. A lookup issues only when
the queue's entries plus reservations are under four. Slots that are ready to
issue are served in round robin. Responses wait in their slot's register, and
the region reads are done in slot order, one per cycle, except in cycles with
``base_write_valid``, in which the copy is written instead. A response that
misses, or hits under ``confidence``, frees its slot and its reservation at
once, without a region read. A slot holds its reservation from its issue to
its filter stage whatever the step's outcome, because the reservations are
counted from the slots' states. A missing base or a filtered line therefore
releases the place as well, and no lane can be left with its places held
and its queue empty.

=================================== ===== =============================================
Signal                              Dir   Meaning
=================================== ===== =============================================
``enable``, ``confidence``          in    from configuration
``start_valid`` (this lane's bit),  in    from the dispatcher
``start_*``
``lane_free``                       out   some slot is free (from registers)
``request_valid``                   out   request register holds a lookup
``request_bank[2:0]``,              out   its fields
``request_set[7:0]``,
``request_tag[9:0]``,
``request_slot[1:0]``
``request_grant``                   in    taken by the bank this cycle
``response_valid``                  in    a response for this lane
``response_slot[1:0]``,             in    its fields
``response_hit``,
``response_target[20:0]``,
``response_confidence[1:0]``
``base_write_*``                    in    from training
``queue_valid``                     out   candidate queue head
``queue_core[5:0]``,                out   its fields
``queue_line[41:0]``,
``queue_class[5:0]``
``queue_pop``                       in    head taken by the output unit
``count_lookups``,                  out   events
``count_lookup_hits``,
``count_filtered``
=================================== ===== =============================================

The region word is ``{valid, 2'b0, base[28:0]}``, with valid in bit 31.

3.8 Request crossbar
--------------------

The request crossbar decodes each requester's bank field into a valid for
that bank and ORs each bank's grants back to the requesters. The other
request and insertion fields run from the lanes and training to every bank
directly. It holds no registers.

=================================== ===== =============================================
Signal                              Dir   Meaning
=================================== ===== =============================================
``request_valid[L-1:0]``,           in    the lanes' request registers
``request_bank[3L-1:0]``
``request_grant[L-1:0]``            out   to the lanes
``insert_valid``, ``insert_bank``   in    from training
``insert_grant``, ``insert_drop``   out   to training
``bank_lane_valid[8*L-1:0]``        out   lane l requests bank b, bit ``b*L+l``
``bank_insert_valid[7:0]``          out   training requests bank b
``bank_lane_grant[8*L-1:0]``        in    from the banks
``bank_insert_grant[7:0]``,         in    from the banks
``bank_insert_drop[7:0]``
=================================== ===== =============================================

3.9 Metadata bank
-----------------

A bank holds four ways of 256 sets, one macro each, with the word
``{tag[9:0], target[20:0], confidence[1:0], replacement}`` (tag in bits
33:24). Its cycle is as follows.

* Arbitration (request crossbar cycle). An insertion whose set matches an
  insertion in the bank's input or read stage, or a write-buffer entry, is
  dropped (``insert_drop``). Otherwise it can be granted while the write
  buffer (2 entries) has room for it and for the insertions already in flight.
  A grantable insertion wins, else a waiting lane wins. The lanes are served
  in round robin from a pointer that moves past each lane served. In a cycle
  with no grant the oldest write-buffer entry drains, which can only happen
  in a cycle with no lane waiting. While any lane waits, the bank therefore
  grants at most two insertions in all, with no loss counter. A bank that is
  busy with lookups in every cycle holds its insertions back, and the
  insertion queue head waits for it.
* Bank address. The input register drives the macros. A lookup or insertion
  read enables all four ways. A write enables one way with write high.
* Bank read. The four words are compared with the tag. A lookup loads the
  response register with the lowest matching non-empty way. An insertion
  computes the new word and way by the interface document, section 7.3, and
  enters the write buffer at the edge.

=================================== ===== =============================================
Signal                              Dir   Meaning
=================================== ===== =============================================
``lane_valid[L-1:0]``               in    lanes requesting this bank
``lane_set[8L-1:0]``,               in    all lanes' request fields
``lane_tag[10L-1:0]``,
``lane_slot[2L-1:0]``
``lane_grant[L-1:0]``               out   granted lane
``insert_valid``                    in    training requests this bank
``insert_set``, ``insert_tag``,     in    its fields
``insert_target``
``insert_grant``, ``insert_drop``   out   taken or dropped
``response_valid``                  out   response register holds a lookup result
``response_lane[2:0]``,             out   its fields
``response_slot[1:0]``,
``response_hit``,
``response_target[20:0]``,
``response_confidence[1:0]``
=================================== ===== =============================================

3.10 Response crossbar
----------------------

The response crossbar gives each lane the response of the bank whose
``response_lane`` names it. By the fixed pipeline length, at most one bank
answers a lane in one cycle. It holds no registers. Its signals are listed
below.

=================================== ===== =============================================
Signal                              Dir   Meaning
=================================== ===== =============================================
``bank_response_valid[7:0]``        in    the banks' response registers, bank 0 low
``bank_response_lane[23:0]``,       in    their fields
``bank_response_slot[15:0]``,
``bank_response_hit[7:0]``,
``bank_response_target[167:0]``,
``bank_response_confidence[15:0]``
``response_valid[L-1:0]``           out   a response for each lane, lane 0 low
``response_slot[2L-1:0]``,          out   its fields
``response_hit[L-1:0]``,
``response_target[21L-1:0]``,
``response_confidence[2L-1:0]``
=================================== ===== =============================================

3.11 Output
-----------

The output unit holds the two candidate slots and the two sampler record
registers. ``cand_valid`` is cleared by ``rst_sync_n``. In each cycle a slot is
loadable when it is empty or its candidate is being taken. The lanes are
scanned in round robin from a pointer, the first lane with a queued candidate
goes to the lowest loadable slot and the next such lane to the other, and the
pointer moves past the last lane served. A lane whose earlier candidate still
waits in a slot is passed over, so that a lane's candidates cannot overtake
each other when the two slots are taken at different times. A loaded candidate
whose line is sampled is also loaded into its slot's record register.

=================================== ===== =============================================
Signal                              Dir   Meaning
=================================== ===== =============================================
``rst_sync_n``                      in    clears ``cand_valid``
``queue_*[L]``                      in    the lanes' queue heads
``queue_pop[L-1:0]``                out   to the lanes
``sample_select``                   in    from configuration
``cand_valid``, ``cand_data``       out   port
``cand_ready``                      in    port
``record_*``                        out   to the sampler
``count_candidates[1:0]``           out   transfers this cycle
=================================== ===== =============================================

4 Chain step
============

One chain step is 9 cycles without contention, within the 11 that the
requirements allow. The table below gives each cycle and the register that
ends it. A lookup issues only when its lane's candidate queue has a place
reserved for it, so no cycle after issue waits on ``cand_ready``.

===== =================== ====================================================== =============================
Cycle Stage               Work                                                   Ends in
===== =================== ====================================================== =============================
1     issue               round robin among ready slots, reservation             lane request register
2     request crossbar    bank decode, arbitration, request multiplexer, wire    bank input register
3     bank address        input register to the SRAM pins                        SRAM input latches
4     bank read           SRAM access, wire to the compare, tag compare, way     bank response register
5     response crossbar   lane select, wire                                      slot response register
6     region address      slot choice, region index to the SRAM pins             SRAM input latches
7     region read         SRAM access, expansion ``{base, offset}``              expansion register
8     filter              filter compare, enqueue, end-of-chain check            filter stage register
9     next hash           metadata hash of the new line                          slot (ready)
===== =================== ====================================================== =============================

The next lookup of the chain issues in cycle 10. A chain starts with its first
hash already made by the dispatcher, so an observation accepted at edge E
enters the observation register at E + 1, loads a slot at E + 2, and issues at
E + 3. Its first candidate is queued at E + 10 and loaded into an output slot
at E + 11. This is the timing that the interface document, section 8.3,
states.

Contention only lengthens a step. At its bank a lookup waits for at most two
insertions (section 3.9). The round-robin pointer moves past every lane
served, so each of the other LANES - 1 lanes is served at most once ahead of
the waiting one. A lookup therefore waits at most LANES + 1 cycles at its
bank, which is 9 at eight lanes. The lane's one request register can hold
the other three slots' requests first, each for one issue cycle and its own
bank wait. Base writes take at most every second cycle of the region copy,
so a response waits at most 7 cycles for three other slots. At LANES = 8 the
longest step is 9 + 4 x 9 + 3 + 7 = 55 cycles.

5 Sizes and margins
===================

5.1 Lookup rate
---------------

Eight lanes with four chains each and a step of 9 cycles issue
32 / 9 = 3.56 lookups per cycle. The port takes 2 candidates per cycle, so at
least 9 of every 16 lookups (56%) must yield a candidate to keep it full.
With every lookup yielding one, the average step can grow to 16 cycles
before the port runs short. Each insertion takes two bank accesses (a read
and a way write), so one insertion and 3.56 lookups per cycle use
(2 + 3.56) / 8 = 69% of the bank cycles on average.

5.2 Candidate latency
---------------------

The first candidate of a chain is offered 11 cycles after its observation is
accepted (10 ns), and each further one 9 cycles (8.2 ns) later.

5.3 Outline
-----------

The outline follows from the eight-lane netlist at 63% utilization and a die
width of 1.2 times its height, with the core 2.16 um inside the die on every
side. The floorplan stage measured 8,086.18 um2 of standard cells and
16,606.61 um2 of macros (32 x 375.06, 8 x 351.12, 4 x 361.15 and
4 x 87.78 um2). At 63% the core needs 39,195 um2, which gives a die of about
221.6 x 184.7 um. The outline was fixed at the renewed RTL freeze, at a die
of 221.616 x 184.680 um (aspect 1.2000) and a core of 217.296 x 180.360 um
(4,024 sites by 668 rows). The floorplan stage's area filled that core to
63.01%. The metadata hash of the eight-lane review (review item E1) added
394 cells, 8,122.66 um2 of standard cells, which fill the fixed core to
63.10%.

5.4 Port budgets
----------------

Port budgets count from the mean clock arrival at the block's registers.
The budgets that the requirements give leave the inner side of each port
the time below.

======================= ========= ============= =====================
Port                    Outside   Inside        Path inside
======================= ========= ============= =====================
``obs_valid``, data     360 ps    519 ps        port to ingress queue
``cand_valid``, data    410 ps    469 ps        output register to port
``stat_valid``, data    500 ps    379 ps        status register to port
``cand_ready``          410 ps    469 ps        port to queue pops
``stat_ready``          500 ps    379 ps        port to the read pop
======================= ========= ============= =====================

The inside figures are the period less the budget and the 30 ps setup
uncertainty. Every port path starts or ends at a register, so each has one
register's clock-to-output or setup time, a buffer and the wire to the edge
to fit.

5.5 Crossbar width
------------------

Each lane sends 24 request bits (valid 1, bank 3, set 8, tag 10, slot 2) and
training sends 43 insertion bits (valid 1, bank 3, set 8, tag 10, target 21).
The request crossbar decodes each valid and bank into one valid per bank and
runs the other fields to all eight banks unchanged. Each bank sends back 10
grant bits and receives 208 bits: 8 lane valids, the 160 set, tag and slot
bits of all lanes, and the insertion valid and its 39 fields. Each bank's
response is 30 bits (valid 1, lane 3, slot 2, hit 1, target 21,
confidence 2), and each lane receives 27 of them (all but the lane number).
The totals at eight lanes are listed below.

=================================== ========== ===========================================
Path                                Wires      Make-up
=================================== ========== ===========================================
lanes and training to the crossbar  235        8 x 24 + 43
crossbar to the banks               271        64 lane valids, 8 insertion valids, 199
                                               shared fields (160 + 39)
banks to the crossbar, grants       80         8 x 10
crossbar to the requesters, grants  10         8 lane grants, insertion grant and drop
banks to the response crossbar      240        8 x 30
response crossbar to the lanes      216        8 x 27
=================================== ========== ===========================================

6 Floorplan
===========

The floorplan follows the data flow. Observations enter on the west edge,
south half, into the ingress and training next to them. Chains run from the
lanes in the west, north half, east to the metadata banks and back, and
candidates leave on the north edge. The macros are placed by script, found by
master and instance name, in R0 or MY only, on the placement grid, with every
pin edge facing a channel of at least 14 um. The regions are listed below.

=========================== =========================================================
Region                      Contents
=========================== =========================================================
east, 128.4 um wide         the 8 metadata banks, 4 across and 2 high; each bank a
                            2 x 2 group of its ways, pins facing one vertical
                            channel of 14.06 um that holds the bank's logic
west, north half            the 8 region macros in 4 pairs, 2 pairs to a row and
                            2 rows, packed against the west edge; the two macros
                            of a pair face one lane channel of 14 um, and the
                            lane logic lies between the pairs and the banks
north edge, west side       a strip of at least 14.04 um above the region rows,
                            under the ``cand_`` pins, for the candidate output
west, south half            the 4 training macros in the southwest, behind a
                            14.04 um strip for the ingress at the ``obs_`` pins,
                            and the 4 sampler macros north of them; ingress,
                            configuration and status logic beside the ``obs_``
                            and ``stat_`` pins
=========================== =========================================================

Gaps narrower than 14 um between macros carry a placement blockage. The
backs of neighbouring SRAMs stand 0.072 um apart, because closer backs broke
the router's spacing rules. At this outline the four 42 um ways of a bank
column leave a gap of 9.84 um between the two bank rows. That is under the
channel width, so the gap carries no standard cells. The crossbar wires
cross the gap and the bank macros on M5 to M7, above the macros' M1 to M4
obstructions.

The pins are placed by interface, as listed below. Pins on the west edge are
on M4 and pins on the north and south edges on M5.

=================== ====== ================================================
Pins                Edge   Place
=================== ====== ================================================
``clk``             west   southernmost pin
``obs_``            west   south half, above ``clk``
``stat_``           west   north half, above the ``obs_`` pins
``cand_``           north  west of the bank field
``rst_n``           south  west end
``scan_``           south  west third
=================== ====== ================================================

6.1 Release 2.0 outline
-----------------------

Release 2.0 carries release 1.3's function on an outline a tenth smaller.
The die area is paid 64 times on the chip, and release 1.0 left room: 51 ps
of setup slack at the slow corner, 319 of 380 ps of clock insertion, 1.8% of
3% static IR drop, and empty rows in the west half. The outline keeps the
1.2 to 1 shape and the 2.16 um core margin of release 1.0, and it is derived
below from the area goal of at most 36,835.3 um2.

At 1.2 to 1 the goal allows a die 175.20 um high, so the core may be
170.88 um high, which is 632 rows of 0.27 um (170.64 um). The die is then
174.96 um high and 209.952 um wide, and the core 205.632 um wide, exactly
3,808 sites. With 633 rows the die would cover 36,847 um2, over the goal.
The outlines are compared below.

=============================== ========================== ==========================
Item                            Release 1.0                Release 2.0
=============================== ========================== ==========================
Die                             221.616 x 184.680 um       209.952 x 174.960 um
Die area                        40,928.0 um2               36,733.2 um2 (-10.25%)
Core                            217.296 x 180.360 um       205.632 x 170.640 um
Sites by rows                   4,024 x 668                3,808 x 632
Core area                       39,191.5 um2               35,089.0 um2
Starting utilization (5.3)      63.10%                     70.54%
Core less the macros            22,584.9 um2               18,482.4 um2
=============================== ========================== ==========================

The starting utilization counts the 8,143.70 um2 of standard cells that
synthesis gives release 1.3's RTL and the 16,606.61 um2 of macros. The
regions keep their places and their contents from release 1.0, and each
one gives up width or height as listed below. Every macro keeps its
orientation, so its pin edge faces the same channel as in release 1.0: the
ways their bank's 14.06 um channel, each region pair its 14 um lane
channel, and the training and sampler quads their own 14 um channels. Placeable area counts the
rows left after the macros, their halos and the keep-outs.

=============================== ========================== ==========================
Region                          Release 1.0                Release 2.0
=============================== ========================== ==========================
Bank field, east                128.4 x 180.36 um          128.4 x 170.64 um
Gap between the bank rows       9.84 um                    2.30 um
Bank channels, 4                14.06 x 180.36 um each     14.06 x 170.64 um each
Bank channels, placeable        not measured               7,971 um2
West side                       88.88 x 180.36 um          77.22 x 170.64 um
West side less its macros       11,426 um2                 8,572 um2
West side, placeable            not measured               7,429 um2
Candidate strip, north          14.04 um high              14.04 um high
Ingress strip, west             14.04 um wide              14.04 um wide
Sampler top to region rows      9.12 um                    0.48 um (blocked)
=============================== ========================== ==========================

Bank field. The four ways of a bank column stand 168 um high against the
core's 170.64 um, so the two ways in each column of a bank stand 42.096 um
apart, two M4 tracks more than their height, and the north row hangs from
the core's top edge on the 2.16 um macro grid. That leaves 2.30 um between
the rows, which carries no standard cells. The upper ways are the only
macros off the row grid, and they stay on the M4 tracks, so every SRAM pin
stays on a track. The crossbar's cells stand in the bank channels about the
middle of the field, and its wires run across the field on M6 over the
macros and on M2 and M4 through the gap. At any cut through the field M6
offers 2,666 tracks, of which the two straps in every 5.12 um take 15.6%,
which leaves about 2,250 against about 600 crossbar wires (section 5.5).

West side. Training stays in the southwest behind the ingress strip, the
sampler quad 14 um north of it at release 1.0's places, and the region
pairs in two rows of two under the candidate strip. The west side's logic
is 6,627 um2 after synthesis (lanes 4,846, configuration 572, training 568,
output 283, sampler 237, ingress 98, others 25). Release 1.0 grew 33% from
synthesis to the final layout, which makes about 8,830 um2, while the west
side's rows hold about 5,200 um2 at the placement density of 0.70. So about
3,600 um2 of lane logic, mostly the filters and the chain slots, is
placed in the bank channels, as part of it already was in release 1.0
(review item E3). The bank channels hold the
banks and crossbars, about 1,380 um2 placed, and leave room for about
4,200 um2 at 0.70, so the spill takes most of the three western channels
and the average density is about 67%.

Chain step. The step's binding case is the same-cycle grant loop of cycle
2: a lane's request register is loaded again in the cycle of its grant, so
the wire runs from the register to the bank arbiters and back within one
cycle. With a request register in the northwest at (20, 150) um and bank
3's arbiter at (190, 40) um that loop is 560 um, about 150 ps too long at
release 1.0's wire delay. Release 1.0 closed because placement put the
lanes' request registers beside the banks, which left a loop of about
260 um. The same holds here only if placement again keeps the request
registers near the middle of the field, so the loop is judged by the placed
and routed slack. The one-way request and response wires of about 280 um
fit their cycles.

Ports. The closest port path at release 1.0's placement was ``cand_ready``
into the lane queues (17.8 ps over 180.7 um of wire), so about 24 um more
wire would use it up. The lane queues must stay in the west side or the
westmost bank channel. Every pin keeps its edge, layer and order. The
``obs_`` pins take the west edge's south half above ``clk`` (82.8 um for 98
pins), the ``stat_`` pins the north half, the ``cand_`` pins the north edge
over the west side, and the ``scan_`` pins the west third of the south
edge.

Power. The grid keeps release 1.0's layers, pitches and offsets (section
9): M5 straps at 4.32 um and over the SRAMs at 1.44 um, 0.72 um over the
sampler SRAMs, M6 and M7 at 5.12 um, and M8 and M9 at 20.48 um. The 6 um
high sampler SRAMs meet only a few M6 straps, so they keep release 1.0's
places on the 5.12 um strap pitch. Moved by 1.1 um to the M4 tracks, two of
them kept one row of M5 to M6 vias per net and their drop nearly doubled
(design review, section 8).

Clock. The root stays at the ``clk`` pin in the southwest corner. The
farthest SRAM clock pin is about 368 um from it (Manhattan) against 389 um
in release 1.0, so insertion is expected near release 1.0's 319 ps, with
the same tree settings.

Spares. The groups of section 7 are planned on the legal placement, before
the clock tree, by the same planner, and placed with the design: the cells
of each group on free sites in three rows about the planned point, and the
other cells moved out of their way. The check takes the bounds of 12 um
and 24 um from each register's centre to the centre of the nearest spare
cell of each kind, the flip-flop included. The planner takes the registers
at their centres and plans to bounds 2 um tighter, for a cell's place in
its group and for the registers' moves after placement. That gives 92
groups (1,196 cells, 155.6 um2, 1.50% of the cell area), 13 of them mostly
for the control units, and the final layout's worst distances are 10.77 um
and 22.41 um (run 019). The 184 spare flip-flops stay out of the chains.

6.2 Release 3.0 clock
---------------------

Release 3.0 is release 2.0 at 833 ps (1.2 GHz), for the top processor bin,
on release 2.0's outline, with the same function, register map and cycle
behaviour. Every other target stays as it is. The slice's wires and ring
stops do not get faster, so every port keeps its time outside the block and
loses the 76 ps inside, as the table below shows. Inside is the period less
the time outside and the 30 ps setup uncertainty.

======================= ========= ============= =============
Port                    Outside   Inside, 909   Inside, 833
======================= ========= ============= =============
``obs_valid``, data     360 ps    519 ps        443 ps
``obs_ready``           360 ps    519 ps        443 ps
``cand_valid``, data    410 ps    469 ps        393 ps
``cand_ready``          410 ps    469 ps        393 ps
``stat_valid``, data    500 ps    379 ps        303 ps
``stat_ready``          500 ps    379 ps        303 ps
``scan_``, func mode    450 ps    429 ps        353 ps
======================= ========= ============= =============

Release 2.0's routed database, timed at 833 ps with its extracted
parasitics (run 021), misses setup at the slow corner by 55.6 ps (total
-3,748.7 ps) and meets it at the typical and fast corners (+51.7 and
+98.3 ps). Hold does not depend on the period (+22.2, +12.8 and +6.6 ps).
The register buses within 60 ps of failing are listed below by class, with
the worst path's split. They hold 1,061 endpoints, of which 150 fail (55
head packet bits, 47 tail packet bits, 13 queue counts, 13 bits of
``cand_data``, 12 slot counters, 7 filter gate enables, 3 others).

=========================== ====== ======= ======== ====== ======= ====== ========
Class                       Under  Failing Worst    Logic  Buffers Wire   Length
                            60 ps                                         
=========================== ====== ======= ======== ====== ======= ====== ========
ready inputs                20     9       -55.6 ps 140 ps 132 ps  18 ps  77 um
rest (output multiplexer)   40     2       -20.7 ps 568 ps 51 ps   71 ps  78 um
region read into the lane   138    7       -10.6 ps 336 ps 146 ps  83 ps  155 um
chain step grant loop       85     7       -8.7 ps  592 ps 0 ps    109 ps 113 um
port outputs                1      0       +11.0 ps 22 ps  202 ps  66 ps  91 um
SRAM-launched (bank ways)   24     0       +30.8 ps 380 ps 0 ps    95 ps  126 um
=========================== ====== ======= ======== ====== ======= ====== ========

Buffered wire on paths over 100 um costs 1.21 ps/um at the slow corner
(0.50 ps/um of it the wire itself). Every path pays the 5% derates on the
clock, about 27 ps at 310 ps of insertion after the common part of the
tree is credited. An input port gets no such credit, because its budget
counts from the mean arrival taken late (334 ps) and its register captures
early (286 ps), so it pays about 48 ps.

The causes and the designed answers are given class by class. The figures
for SLVT assume its gates 20% faster than LVT at the slow corner.

``stat_ready``. The pop enables the 150 bits of the head and tail packet
registers. Of the 303 ps inside, setup takes 14 ps and the clock derates
48 ps, which leaves 241 ps. The path to the head had the port and its
buffer (27 ps), 5 gates (140 ps), one buffer (42 ps), 18 ps of wire, and
three hold buffers (76 ps) at the D pin; the tail had five (100 ps). Those
serve the ``obs_data`` inputs, which reach the same pins through the
packets' load multiplexers from a port with no minimum delay, and need
about 15 ps (head) and 25 ps (tail) of hold delay at the fast corner. The
answer is to pad the hold of ``obs_data`` and ``obs_valid`` at their port
buffers, until each meets the flow's hold margin, so that the D pins
behind the pop take no hold buffer. That gives 241 - 220 = +21 ps at the
head and +46 ps at the tail. ``obs_valid`` also reaches both D pins
through the push and has 443 ps inside, so it keeps +84 ps without the D
pin buffers. Six of the seven cells of the path are SLVT already.

``cand_ready``. The two readies choose which lane queues pop, 10 gates
and 295 ps of logic to the queues' entry counts, with 42 ps of buffers and
25 ps of wire. Of 393 ps inside, setup takes 15 ps and the derates 47 ps,
which leaves 331 ps against 366 ps with the port (-35 ps). Much of the
logic is SLVT already, so SLVT alone gives at most 38 ps on lane 0 and
8 ps on lane 2. The answer is the netlist made for 833 ps. Timed with
ideal clocks and no wire, ``cand_ready`` into the queue counts goes from
-20 to -68 ps in release 2.0's netlist to +45 to +76 ps in release 3.0's,
which leaves the wire about 45 ps. The lane queues must stay within 70 um
of the ``cand_`` pins. ``cand_ready[0]`` into the output data (-9.3 ps)
is of the same kind.

Output multiplexer and the grant loop. Both are logic: 17 gates and
568 ps from the output pointer to ``cand_data``, and 592 ps from a lane's
``request_valid`` through the bank arbiters back to its slots. The
netlist made for 833 ps is the answer: with ideal clocks and no wire the
grant loop class gains 44 ps over release 2.0's netlist. The loop's wire
was 113 um because placement put the request registers in the middle of
the bank field, as in release 2.0 (section 6.1). With them there and each
arbiter in its bank's channel the farthest loop is about 183 um, which
fits, and a lane's request register in the northwest would not.

Region read. The filter's 16 entries are loaded through clock gates, and
the compare result reaches each gate's enable, which is checked at the
gate's clock pin. That pin is clocked 48 to 85 ps (median 55 ps) ahead
of the registers behind it, 81 ps on the worst path. The path ran 155 um
from the expansion register across the filter (336 ps of logic, 146 ps of
fan-out buffers to the 16 entries, 83 ps of wire). Keeping each lane's
expansion register, filter and candidate queue within 80 um of its region
macro saves about 37 ps of wire. The lanes stay in their places, and the
first attempt leaves placement to do this at the shorter period. If it
does not, the next attempt places each lane's region read group
(expansion register, filter, queue) in a placement region of its own,
beside its region macro's channel and sized from the measured lane area.

Vt plan. Synthesis maps at 833 ps with LVT first and SLVT where it needs
it (2.85% of cells against 1.56% at 909 ps, 78 of them flip-flops), and
the repair steps may swap to SLVT on late paths, clock gates included
(83 of 204 in release 2.0). The clock buffers and the hold buffers are
LVT. The cap is 28% of cells; release 2.0 uses 3.30%, and about 10% is
expected. Of release 2.0's 6.32 mW of leakage the SRAMs take 6.19 mW, so
10% SLVT adds about 0.06 mW. SLVT is 12 to 14% faster at the fast corner
too, so every swap takes hold slack, and hold is repaired after every
swap.

Clock. The tree keeps release 2.0's settings: insertion 339 ps and skew
20 ps at the slow corner against 380 and 60, and the port registers within
7 ps of the mean against a window of 5% (41.7 ps at 833 ps). No useful
skew is planned, since a port register clocked late takes hold from its
port path and one clocked early takes setup.

Hold and power. Hold at the fast corner does not change with the period.
Release 2.0's worst is +5.7 ps, from a bank's way register into an SRAM's
``ce_in``, and the next ones are SRAM inputs too. The SRAMs' power rises
by 909/833 to 244.7 x 1.091 = 267 mW, and the static drop from 1.55% and
1.82% to about 1.69% and 1.98% of the 3% limit.

Fallbacks. Each attempt is a designed answer to what the one before it
showed: the placement regions of the lane groups, then an RTL change that
keeps the cycle behaviour. If the outline limits it, the die grows at 1.2 to
1 up to release 1.0's 40,928 um2, and the area goal is listed with its
figure.

Result. The first layout to this plan met 833 ps without the fallbacks
(run 022), and release 3.0 signed off with +12.4 ps of setup at the slow
corner, +8.8 ps of hold at the fast corner, 314.6 ps of insertion, 8.81%
SLVT and 1.70% and 1.99% of drop (run 023). The closest path stayed
``stat_ready`` into the ingress packets.

6.3 Release 3.1 ready inputs
----------------------------

Release 3.1 is release 3.0 with the same registers, next-state functions and
cycle behaviour, on the same outline at 833 ps. It changes the logic behind
the three late inputs. In release 3.0, ``cand_ready`` reached the lane
queues' counts through the lane scan's pops and an adder (twice through a
full adder's carry to sum arc, which the timing model writer leaves out),
and the statistics counter through the transfer count. ``stat_ready`` reached
the ingress packets' D pins through the pop and the load enables, where hold
repair for ``obs_data`` put buffers behind the pop.

In release 3.1 every register that ``cand_ready``, ``stat_ready`` or
``obs_valid`` reaches has its next state formed for each value of those
inputs, from registers and the lane scan alone, and the inputs only select
among the formed values. The select is the module ``burgee_pf_ready_select``,
which synthesis keeps whole, so that no logic is merged in behind the select.
The selects are listed below.

================================================ ================== ===================================================== =====
Select                                           Inputs             Registers                                             Width
================================================ ================== ===================================================== =====
``u_output.u_zero_select``                       ``cand_ready[0]``  ``cand_valid[0]``, ``cand_data[47:0]``,               64
                                                                    ``slot_zero_lane``, ``record_valid[0]``,
                                                                    ``record_class[11:6]``
``u_output.u_slot_select``                       ``cand_ready``     ``cand_valid[1]``, ``cand_data[95:48]``,              66
                                                                    ``slot_one_lane``, ``pointer``,
                                                                    ``record_valid[1]``
``u_output.u_count_select``                      ``cand_ready``     ``u_config.candidates``                               2
``gen_lane[*].u_lane.u_queue.u_pop_select``      ``cand_ready``     ``entry_count``, ``read_pointer``                     5
``u_ingress.u_queue_select``                     ``stat_ready``,    ``head_valid``, ``tail_valid``, ``obs_ready``,        153
                                                 ``obs_valid``      ``head_packet``, ``tail_packet``
``u_config.u_status_select``                     ``stat_ready``     ``stat_valid``, ``stat_data``                         65
================================================ ================== ===================================================== =====

Slot 0's registers and slot 1's record class depend on ``cand_ready[0]``
alone, so ``cand_ready[1]`` reaches the 108 D pins that it reached in
release 3.0. Each select is a decoded AND-OR of its choices, four gates
from the port to the D pin with the synchronous reset's gate, where
release 3.0 had up to eight and two full adders.

The output unit gives each lane its pop for each of the four values of
``cand_ready`` (``queue_pop_choices``), and each lane queue forms its count
plus the push, and that less one, ahead of its select. ``obs_data`` reaches
the ingress select as data only, so its hold delay goes at its port buffers
and never at a D pin behind the select. The synchronous reset stays after
the select, and the asynchronous clears of ``cand_valid``, ``stat_valid``
and ``obs_ready`` are as before. The RTL is proved equal to release 3.0's
register by register (``make RELEASE=3.1 rtl-equivalence``).

The flow of release 3.1 times the func mode as sign-off does, with
``scan_en`` at 0, at placement, at global routing and at the end. Hold is
repaired first in the shift mode's own constraints, which time ``scan_en``
and the scan paths, and then in func's. The port budgets are taken again on
the parasitics of each stage, since they count from the mean clock arrival.
The observation inputs' hold pads aim at 14 ps, 6 ps past the flow's hold
margin, because routed estimates took 3 to 4 ps of their hold in release
3.0, and they are topped up on the global routes before that stage's
repair. The pads are checked in both modes, since the shift mode's port
budgets count from a register of its own choosing. The repairs of slew,
load and fan-out also run in the shift mode, where the ``scan_en`` tree
switches. The scan inputs' buffers stand at their pins, so that no port
drives a long wire, which the timing model writer models apart from the
flat block. Every cell that a repair adds to mend hold, setup repair's own
included, is named and listed as a hold buffer, and no other cell is. The
D nets of the ingress packet registers are held from buffering while the
repairs behind the tree run, so that the hold delay of ``obs_data`` goes on
its own branch and each packet D pin is driven by its select gate.

7 Spare cells
=============

Release 1.2 is a base-layer revision built on the routed layout of release
1.1. It adds groups of spare cells across the block and takes ``REVISION``
from tie cells (section 7.6), so that later fixes can be made by a change of
metal alone. A spare cell has its inputs tied low and its output open until
a fix wires it in.

7.1 Group contents
------------------

Every group holds the same 13 cells, all from the LVT library
(``_ASAP7_75t_L``). Their kinds follow from the fixes that this block is
likely to need late. The cells of one group are listed below.

========= ======================= =====
Kind      Master                  Count
========= ======================= =====
``nand2`` ``NAND2x1_ASAP7_75t_L`` 2
``nor2``  ``NOR2x1_ASAP7_75t_L``  2
``inv``   ``INVx1_ASAP7_75t_L``   2
``aoi21`` ``AOI21x1_ASAP7_75t_L`` 1
``oai21`` ``OAI21x1_ASAP7_75t_L`` 1
``xnor2`` ``XNOR2x1_ASAP7_75t_L`` 1
``buf``   ``BUFx2_ASAP7_75t_L``   1
``sdfh``  ``SDFHx1_ASAP7_75t_L``  2
``tielo`` ``TIELOx1_ASAP7_75t_L`` 1
========= ======================= =====

The likely late fixes and the spare cells that each needs are listed below.

======================== ============================================================
Fix                      Spare cells
======================== ============================================================
register bit or enable   a flip-flop and a hold multiplexer (an AOI21 or OAI21
                         with an inverter, or NAND2 pairs) in the configuration
                         and status logic
read multiplexer input   an AOI21 or OAI21 term, or a NAND2 pair, into the AND-OR
                         read multiplexer
filter or stop condition one more condition in a lane's filter or chain end, through
                         a NAND2 or NOR2 and an inverter
dispatch arbitration     an AOI21 or OAI21 priority term, an inverter and a
                         flip-flop for a state bit
tag compare              an XNOR2 for each bit of a bank's compare, folded into the
                         match by NAND2 or NOR2 gates
long net or hold         the buffer, which drives a rerouted long net or delays a
                         short path
======================== ============================================================

Two of each two-input gate and two inverters let one group take a fix of
about three gates and a register bit. Larger fixes draw on the neighbouring
groups.

7.2 Spare flip-flops
--------------------

The spare flip-flop is the SDFHx1, the block's own scan flop, so a fix can
also splice it into a scan chain.

Its CLK pin is tied low. A metal-only fix that uses the flop cuts the pin
from the tie net and joins it to the nearest leaf net of the clock tree
(``clknet_leaf_*``). This adds one sink, a clock pin and a short wire of
about 1 fF, to that leaf's buffer and delays that leaf's sinks by about
1 ps. The other leaves, the tree's cells and its insertion delay (319 ps
late at the slow corner, against 380 ps) are unchanged, and the skew of
17 ps is well within its limit of 60 ps. Connecting all 134 spare clock pins
in release 1.2 would instead add 134 sinks to a finished tree. Its leaves and
routing would change in this release, so release 1.1's clock tree would not
be kept, and the idle flops would burn clock power. The clock pins are
therefore tied.

The block's registers are reset synchronously through the logic in front
of D, apart from the reset synchronizer and the asynchronously cleared
handshake output registers (section 2.1). The spare flop has no reset pin,
so a fix resets it through a spare gate in front of D (an AOI21 or NOR2
with the unit's ``reset``). An asynchronously cleared register cannot be
made from a spare.

The SI and SE pins are tied low, so no spare flop is in a scan chain. A fix
that uses one can splice it into a chain, with the QN of a chain flop to its
SI and its QN to the next flop's SI, which makes that chain one flop longer
than its present 929 or 930. It can also be left out of the chains.

7.3 Count and placement
-----------------------

The number of groups is derived from a distance bound, not set. Every
register must have a group within its bound, measured Manhattan from the
register to the group's planned place. Placement moves a group's cells
about that place, so the spare check allows 2 um more on the final layout.
The bounds are listed below.

======= ========== =========== ===================================================
Class   Plan bound Check bound Points
======= ========== =========== ===================================================
control 12 um      14 um       registers of the configuration, ingress and output
                               units, and the gates of the dispatcher and both
                               crossbars, which hold no registers
other   24 um      26 um       every other register (lanes, training, sampler and
                               banks)
======= ========== =========== ===================================================

Groups stand on the points of a lattice of 2.7 um pitch (ten rows) over the
core. A point is used only if it is clear of the core edge and the macros
by 3 um (the macro halo is 1.08 um), of the placement blockages by 1 um, of
the buffers of the clock tree's trunk by 3 um and of the port buffers by
2 um. The trunk consists of the buffers on the clock nets that carry the tree's
non-default rule. The point must also have at least 6.3 um of free sites,
the width of one group, in a window of 7 rows by 5.4 um about it. The points
are chosen greedily, each time the one that brings the most registers within
their bound, until every register has a group within its bound. The tighter
control bound makes the groups about four times as dense per area in the
control units as in the lane, training and bank channels. Of the 67
groups, 11 serve mostly control points and 56 mostly other registers.

Each spare cell is placed with one free site on either side, because a
spare cell that abuts a routed cell takes pin access from it, and the router
then rebuilds that cell's nets as well. The figures of the final layout are
listed below. A group's centre is the mean of its cells' centres, and a
register's distance is taken to the nearest group centre.

=================================== ==========================================
Item                                Value
=================================== ==========================================
groups                              67
spare cells, tie cells included     871, 1.45% of 60,260 placed cells
spare cell area                     113.3 um2, 1.10% of 10,295 um2 of cell area
inputs tied                         1,809
worst group centre from its place   1.8 um
worst cell from its group's centre  8.9 um (a flip-flop, in the widest group)
worst control register              12.18 um (``u_config.stat_data[34]``)
worst other register                23.97 um (a lane filter register)
registers over their bound          0 of 14,881
=================================== ==========================================

The cell counts and areas include the spare cells. Both shares are within
the customary 1 to 2%.

7.4 Tie-off and names
---------------------

The groups are named ``spare_g00`` to ``spare_g66``, from south to north and
then from west to east. A group's cells are named ``spare_gNN_<kind>_<index>``
(``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``,
``aoi21_0``, ``oai21_0``, ``xnor2_0``, ``buf_0``, ``sdfh_0`` and
``sdfh_1``), and its tie cell ``spare_gNN_tielo``. The tie cell's output
drives the net ``spare_gNN_tie``, which holds every input of the group
(27 pins, the CLK, D, SE and SI pins of the flops included). No spare output
is connected. Every spare cell, tie cell and tie net carries dont_touch, so
repair and resizing leave them as placed.

The spare check (``make RELEASE=1.2 check-spares``) measures the groups
against the plan, their kinds, the tie-off, the open outputs, the revision
tie cells of section 7.6, dont_touch and the distances of section 7.3 on the
final layout. ``make RELEASE=1.2 check-spares-faults`` makes four faulty
copies of the layout (a group removed, an input untied, an output loaded and
a revision tie cell cut), and the check must fail on each at the item
concerned.

7.5 Cell shares
---------------

The spare cells are not hold buffers, but they count in the cell area
against which the hold buffer share is taken (1.63% of 10,295 um2, limit
under 7%). They are LVT cells, so they count in the cell count of the SLVT
share and lower it, from 7.61% of 59,365 cells in release 1.1 to 7.50% of
60,260 cells in release 1.2. The spare cells also count in the placed cells
and cell area of the sign-off figures.

7.6 Revision tie cells
----------------------

The configuration unit's read multiplexer takes ``REVISION`` from the
wrapper module ``burgee_pf_revision`` (instance ``u_config.u_revision``).
For each bit b it holds a TIEHIx1 (``u_config.u_revision.g_bit[b].u_high``)
and a TIELOx1 (``u_config.u_revision.g_bit[b].u_low``) side by side in one
row, with a free site on either side of the pair. Only the cell that the
``VALUE`` parameter names drives the bit, and the other has its output open.
Synthesis keeps both through a dont_touch attribute on their instances, so
that the read multiplexer keeps a real input for every bit and no constant
is folded into it. The layout keeps them with dont_touch. The four pairs lie
beside the read multiplexer in the configuration area, near x 36 to 37 um
and y 46 to 51 um. For simulation the two tie cells have plain models.

In release 1.2 ``REVISION`` reads 2. The cell that drives each bit is listed
below.

=== ===== ============
Bit Value Driving cell
=== ===== ============
0   0     ``u_low``
1   1     ``u_high``
2   0     ``u_low``
3   0     ``u_low``
=== ===== ============

A later revision moves a bit by cutting the read multiplexer's input from
one cell of the pair and joining it to the other. Release 1.3 moved bit 0
so, with a new wire of 0.5 um on M2 and M3 (and its V1 and V2 vias) in place
of the old one of 0.3 um. The values by release are 2 in release 1.2 and 3
in release 1.3, where bit 0 is driven by ``u_high``.

7.7 Release 1.3 change in metal
-------------------------------

Release 1.3 adds ``HIT_CHAIN_DISABLE``, bit 1 of ``ENABLE``, which stops
prefetch hits from starting chains. It is the first change made from the
spare cells, on the routed layout of release 1.2, in metal alone. No cell
is added, removed, moved or resized, and the fill stays. The stage
``flow/metal_eco.tcl`` finds the cells, pins and nets by query and makes
each connection by name. Its logic is written by hand, not taken from a
synthesis of the patched RTL, which serves as the reference of the
equivalence proof.

The logic of each function, in terms of the nets that the stage finds, is
given below. ``we0`` is the write strobe of address 0x00, which release
1.1's next-state cell of ``ENABLE`` already uses, ``rd`` the read strobe of
the status register, and ``q`` the new register.

============================== ==================================================
Function                       Logic
============================== ==================================================
register, hold and reset       ``D = !reset & (we0 ? data[1] : q)``, as
                               ``INV(NAND2(!reset, OAI21(we0, !q, NAND2(we0,
                               data[1]))))``
address term of the read       ``t = q & address == 0``, as ``NOR2(INV(NOR2(!q,
                               address[3:0] != 0)), address[7:4] != 0)``
read term of ``stat_data[1]``  ``D' = D | (rd & t)``, as ``INV(AOI21(rd, t,
                               D))``, at the register's D pin
chain start gate               ``kind[1] == 0`` becomes ``!kind[1] & !(kind[0] &
                               q)``, as ``AOI21(kind[0], q, kind[1])``, into the
                               dispatcher's start AND
``REVISION`` bit 0             the read term's input moves from ``u_low`` to
                               ``u_high``, so ``REVISION`` reads 3
============================== ==================================================

The read term goes in at the D pin of ``stat_data[1]``, not at the read data
input of its AO32, because that input's net runs on M4 and M5 and would lose
that wire with its loads. Each function takes its cells from the spare group
nearest its anchor: the register from the group nearest ``ENABLE``'s
register, the start gate from the group nearest the start AND, the address
term from the group nearest the two address decode gates, and the read term
from the group nearest the AO32 of ``stat_data[1]``, so that one net runs
between the last two. A group that lacks a free cell of a kind is passed
over. The cells used are listed below.

============================== ========= =============================================
Function                       Group     Spare cells
============================== ========= =============================================
register, hold and reset       g19       ``sdfh_0``, ``nand2_0``, ``oai21_0``,
                                         ``nand2_1``, ``inv_0``, ``inv_1`` (``q`` for
                                         the start gate)
chain start gate               g19       ``aoi21_0``
address term of the read       g12       ``nor2_0``, ``inv_0``, ``nor2_1``
read term of ``stat_data[1]``  g23       ``aoi21_0``, ``inv_0``
``REVISION`` bit 0             none      the tie pair of bit 0
============================== ========= =============================================

The register is a spare SDFHx1, whose only output is QN (``!q``). Its clock
pin is cut from the tie net and joined to the nearest clock leaf, that of
the nearest flip-flop (section 7.2). It joins the scan chain at the link
nearest to it: a flop whose SI comes straight from another flop's QN. The
spare flop takes that QN at its SI and drives the second flop's SI from its
own QN, and its SE joins the second flop's scan-enable net. That chain
becomes one flop longer.

The new nets are routed on M2 and M3 alone (with V1 to reach the pins on M1
and V2). The router keeps every sound wire, and a net that loses a pin loses
the branch that led to it. A net that already has wire cannot be held to
layers without being routed anew as a whole, so the branches that existing
nets gain go where the router finds room. Most stay on M2 and M3, but eight
of them join their nets' wires on M4 to M6, or take an M4 jog past a full M2
track. The table below gives the wire of each changed net before and after
the change (run 016, from the stage's list). A new net's length is its
whole wire, a tapped net's gain is the length of its new branch.

============================== ========== ========== ========================================
Net                            Before, um After, um  Connection
============================== ========== ========== ========================================
``eco13_disable_n``            new        22.14      ``!q`` to the hold gate, the read address
                                                     term, the inverter and the next flop's SI
``eco13_disable``              new        1.89       ``q`` to the start gate
``eco13_load_n``               new        0.49       write load term
``eco13_hold``                 new        0.41       hold multiplexer
``eco13_next_n``               new        1.55       reset gate
``eco13_next``                 new        1.12       register D
``eco13_trigger``              new        2.65       start gate to the start AND
``eco13_read_low``             new        3.06       ``q`` and address bits 3:0 at zero
``eco13_read_low_n``           new        0.16       inverter
``eco13_read_term``            new        49.27      address term, g12 to g23
``eco13_read_sum_n``           new        1.19       read term
``eco13_read_next``            new        7.43       to the D pin of ``stat_data[1]``
``eco13_revision_0``           new        0.52       tie-high cell to the read term
write strobe ``_48907_``       2.07       6.62       two taps in g19
write data bit 1 ``_29365_``   51.72      54.05      one tap in g19
``!reset`` ``_14548_``         60.00      66.27      one tap in g19
read strobe ``_28877_``        25.25      28.38      one tap in g23
address ``_28332_``            59.63      62.14      one tap in g12
address ``_28325_``            29.74      31.43      one tap in g12
``kind[0]`` ``_18022_``        1.15       2.63       one tap in g19
``kind[1]`` ``_022_``          0.09       1.44       one tap in g19 (dispatcher)
scan enable ``net6030``        30.07      30.41      the spare flop's SE
clock ``clknet_leaf_482``      18.32      18.81      the spare flop's CLK
============================== ========== ========== ========================================

The spare flop's clock pin joined ``clknet_leaf_482_clock_root5610``, the
leaf of the flop 0.7 um away, with 0.49 um of wire. The clock report of the
final layout gives the same insertion delay (318.6 ps late at the slow
corner) and skew (17.2 ps) as release 1.2, with the new flop's arrival at
310.0 ps, and no flop group's mean arrival moved by more than 0.1 ps. The
effect stays below the 1 ps that section 7.2 estimates.

8 Clock
=======

The clock enters at ``clk``, the southernmost pin of the west edge. One
BUFx24 root sits at the port, and the tree builder builds the whole tree from
it, aimed at 45 ps slew and 20 ps skew at the slow corner, with leaves of up
to 64 sinks, a buffer at least every 100 um and the clock wire estimated on
M5. The SRAM clock pins hang on the register tree of their own bank or lane,
not on a separate macro tree. The spare flip-flops of section 7.2 have their
clock pins tied low and are not sinks of the tree. The 204 clock gates (20
in each lane, 2 in each bank and 28 in training) are sized by their load.

A placed trunk of two large buffers from the corner to the die centre was
tried first, as the plan proposed. The trunk alone took 150 ps at the slow
corner, and the tree builder left the gated nets below the trunk's tap
unbalanced (210 ps slew, 63 ps skew). The die is small enough for one tree
from the corner.

The targets are at most 380 ps insertion from the ``clk`` port and at most
60 ps skew over every flop and SRAM clock pin, at every corner. The clock-pin
slew limit of 60 ps is met at the slow corner, and the constraints limit the
slew on clock paths (``set_max_transition -clock_path``), so the slew at every
pin of the tree is measured on the final layout at each corner and mode.

9 Power
=======

The grid has M1 and M2 rails, M5 straps at 4.32 um, M6 and M7 straps at
5.12 um, and M8 and M9 straps at 20.48 um, which are the block's supply
pins. Each SRAM connects through M5 straps over its M4 supply pins, at
1.44 um over the larger SRAMs and 0.72 um over the 64x28 sampler SRAMs.
Static IR drop is judged at the power of the sustained workload, with each
SRAM at the power that the requirements give (2 mW per 256x34 or 256x32,
3 mW per 128x64, 1 mW per 64x28) and fed over the M9 supply pins. The limit
is 3% per rail.

The drop concentrates at the 64x28 SRAMs, which draw twice the power per
area of the others. With M7 at twice the M6 pitch and their M5 straps at
1.44 um, they dropped 2.43% of VDD and 2.67% of VSS (run 007). VSS dropped
more, because at their rows only one VSS M6 strap crosses each 6 um high
macro against two VDD straps. Most of the current leaves them through M7,
and with M7 at the M6 pitch and the denser M5 straps the drop is 1.5% of VDD
and 1.8% of VSS (runs 007 and 008).

10 Test
=======

Every flop apart from the reset synchronizer's two stages and the four
asynchronously cleared handshake output registers is a scan flop, swapped in
after the floorplan. At eight lanes that is 14,875 scan flops and 6 flops
left out of the chains. The 16 chains hold 929 or 930 flops each (11 of 930
and 5 of 929). The 134 spare flip-flops are not in a scan chain, because
their SI and SE pins are tied low (section 7.2). Release 1.3 splices one of
them, ``spare_g19_sdfh_0``, into chain 12 between
``u_config.degree[0]`` and ``u_ingress.observation_core[2]``, so that chain
holds 931 flops and inverts (section 7.7), and 133 spare flip-flops stay out
of the chains.

The chains are stitched by location after the first global placement. Once
the clock tree is built they are stitched again, leaf by leaf along the
clock leaves, so that neighbouring flops in a chain share a clock leaf and
only the steps from one leaf to the next see skew. The tree has 1,294
leaves. The table below gives the effect, counted before the post-route
repair.

========================== ================ ================ ==========
Item                       Placement order  Clock-leaf order Runs
========================== ================ ================ ==========
links across clock leaves  9,391            1,290            005, 006
hold buffers               7,010            1,845            005, 006
========================== ================ ================ ==========

``scan_en`` is the shift enable and the clock gates' test enable, and it
gets a buffer tree. The ``func`` mode holds ``scan_en`` at 0. The ``shift``
mode runs ``clk`` at 10 ns and leaves ``scan_en`` free, with 3 ns of outside
delay on every data and scan port.
