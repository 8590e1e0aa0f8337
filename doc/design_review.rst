=======================
Burgee-PF design review
=======================

The plan of the block was reviewed before any design work, against the
requirements alone, by working concrete cases through it. A second set of
cases came from a later reading of the plan. This document keeps the result.
Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named by their
``+test=`` argument.

Every covering run passed in the whole sign-off run of the eight-lane block
(runs, records 008 and 009): the twelve bench runs on the RTL and on both
netlists, the sdc, constrained, clocks and slack checks, the floorplan
check, and the project's clock report. The sustained workload gave 2,000
candidates and 1,000 training updates per 1,000 cycles with no duplicate
candidate, the banks run measured a worst lookup wait of 7 cycles and a
worst chain step of 32 cycles against bounds of 9 and 55, and its stride
phase gave 2,000 candidates per 1,000 cycles on 4 KB-aligned lines. The
four-state X check runs from make, since the sign-off bench takes twelve
runs.

1 Ordinary operation
====================

The findings on ordinary operation are listed below.

==== ======== ============================================================ ================================================================ ===========================================
Item Severity Failing case                                                 Fix                                                              Cover
==== ======== ============================================================ ================================================================ ===========================================
R1   serious  Successors over 64 regions make base writes take 75% of      A base is written only for an inserted pair, writes wait in a    run ``regions``: candidate rate with
              cycles, so the lanes expand at most 1.5 targets per cycle.   4-entry queue and retire every second cycle, and a pair whose    successors over 64 regions
                                                                           base cannot be queued is dropped and counted.
R2   serious  Two cores on one PC interleave their misses, so training     The last-address table is indexed and tagged by a hash of PC     run ``training``: two cores interleaved on
              pairs lines of different cores.                              hash and core ID.                                                one PC, pairs checked against the model
R3   serious  A class under the usefulness threshold is never inserted,    A pair whose successor is sampled always passes the usefulness   run ``training``: a class driven under the
              gets no feedback and never recovers.                         check, and the counters start at the threshold.                  threshold recovers
R4   serious  The kit's SRAM models OR writes into the old word and have   The project writes one model per macro size, names it in the     ``make xcheck`` (four-state) and every
              none for two sizes.                                          sign-off configuration and uses it in every simulation.          bench run
R5   serious  Two bases on one region index: a stale recent-base entry     Each recent-base entry keeps its index, and a write replaces     run ``regions``: two bases on one index,
              hits, so targets expand into the wrong region.               the entry with that index.                                       candidates checked against the model
R6   minor    Chains of one stream on several lanes repeat each other's    A chain starts on the lane chosen by core ID and PC hash.        run ``workload``: duplicate candidates
              candidates.                                                                                                                   counted and reported
==== ======== ============================================================ ================================================================ ===========================================

2 Limits, errors and mode changes
=================================

The findings on limits, errors and mode changes are listed below.

==== ======== ============================================================ ================================================================ ===========================================
Item Severity Failing case                                                 Fix                                                              Cover
==== ======== ============================================================ ================================================================ ===========================================
R7   serious  With a clocked synchronizer the handshake registers clear    The synchronizer output clears the ``obs_ready``, ``stat_valid`` run ``reset``: reset asserted in each phase
              four edges after ``rst_n`` falls, and packets are accepted   and ``cand_valid`` registers asynchronously.                     of a transfer on each port
              meanwhile.
R8   serious  Strict training priority at a bank can stop every chain.     Insertions win at most twice while a lookup waits, because the   run ``banks``: every lane and training on
                                                                           write buffer has room for two and drains only when no lookup     one bank, worst wait and step asserted
                                                                           waits, and the waiting lanes are then served in round robin.
R9   serious  ``scan_en`` held constant in both modes is never timed.      ``func`` holds it at 0 and ``shift`` leaves it free.             early sign-off run in both modes
R10  serious  The locked cell ceiling of 170,000 allows more cells than    Not adopted. The ceiling is twice the estimate, and the trial    trial synthesis record
     (not     the sign-off machine fits.                                   synthesis gave 49,646 cells at eight lanes. The lock now holds
     adopted)                                                              a ceiling of 100,000, twice the corrected size.
R11  minor    ``scan_in`` and ``scan_out`` have no budget in ``func``.     Every port is constrained in both modes.                         early sign-off run, constrained check
==== ======== ============================================================ ================================================================ ===========================================

3 Budgets
=========

The findings on budgets are listed below.

==== ======== ============================================================ ================================================================ ===========================================
Item Severity Failing case                                                 Fix                                                              Cover
==== ======== ============================================================ ================================================================ ===========================================
R12  serious  The bank field does not fit the east half.                   The bank field is about 128 um wide, four banks across and two   floorplan check in CI
                                                                           high, each a 2 x 2 group around one channel.
R13  serious  Insertions and lookups overrun the banks.                    Way writes drain from a write buffer in idle bank cycles, and    run ``workload``: both bench figures and the
                                                                           the step is 9 cycles.                                            average step
R14  minor    A smallest clock gate on every gated group breaks the clock  Clock gates are sized by their load.                             clock report and the clocks check of the
              slew limit.                                                                                                                   sign-off run
R15  minor    The draft limits locked port delays in directions that the   The limits lock the stated budgets, the ready signals are        early sign-off run, sdc and constrained
              requirements do not give, and ``rst_n`` had no bound.        budgeted in the project constraints, and ``rst_n`` is bounded.   checks
==== ======== ============================================================ ================================================================ ===========================================

4 Second review
===============

The cases of the second reading are listed below, each with its outcome.

==== ======== ============================================================ ================================================================ ===========================================
Item Severity Failing case                                                 Outcome                                                          Cover
==== ======== ============================================================ ================================================================ ===========================================
S1   serious  Four base writes against four consecutive responses of one   Fixed. Each chain slot has its own response register ahead of    run ``contention``: four queued base writes
              lane overwrite a single response register, and the chain     the region copy, and the worst wait is stated (7 cycles).        against four consecutive responses
              never finishes.
S2   serious  The 380 ps insertion budget plus the 500 ps status output    Wrong under the block's port timing. Port budgets count from     clocks and slack checks of the sign-off
              delay leaves no time for the status path.                    the mean clock arrival at the registers, so the insertion        run; clock report
                                                                           delay is not added to the output delay. The integration notes
                                                                           state the reference.
S3   serious  Training on the next miss only lets successful prefetches    Fixed. Demand misses and prefetch hits both train and start      run ``training``: a repeated stream whose
              replace the chain that produced them.                        chains, and unused evictions do neither.                         middle lines become prefetch hits
S4   minor    A clock-pin slew limit of 60 ps at the typical corner fails  Fixed in the specification. The tree is built to 60 ps at the    clock report at every corner and mode
              the same limit at the slow corner.                           slow corner, and the slew at every tree pin is checked at each
                                                                           corner and mode.
==== ======== ============================================================ ================================================================ ===========================================

5 Eight-lane review
===================

The change to eight lanes was reviewed against the requirements and the
changed specification alone. The cases below came out of it, each with its
outcome. The review also worked these cases through without finding a fault:
the bank wait of 9 cycles and the 55-cycle step, the region wait of 7 cycles,
one response per lane and cycle at the response crossbar, the output round
robin over eight lanes, the crossbar widths, the rate figures, the home-lane
hash, the outline and the bank field.

==== ======== ============================================================ ================================================================ ===========================================
Item Severity Failing case                                                 Outcome                                                          Cover
==== ======== ============================================================ ================================================================ ===========================================
E1   serious  A stream on 4 KB-aligned lines folds to bank 0 and 32 sets,  Fixed. The bank is the exclusive or of every 3-bit group of the  run ``banks``, stride phase: 4 KB-aligned
              so all chains share one bank at one lookup per cycle and     fold, and the set folds in the upper bits (interface, section    lines at 2,000 candidates per 1,000
              give at most 1 candidate per cycle.                          6).                                                              cycles
E2   serious  A bank that lookups keep busy never drains its write buffer, Outcome stated (interface, section 10). Insertion is lossy by    run ``banks``: drops counted and checked
              so the insertion at the queue head waits and later pairs for design, and the drops are counted as queue-full.                 against the model
              every bank are dropped.
E3   serious  The west north half holds about 4,650 um2 for eight lanes'   Adopted as measured. The placer puts part of the lane logic in   placement and layout picture, runs 005 and
              4,850 to 5,250 um2 of logic.                                 the westmost bank channels and the gap between bank rows, and    008
                                                                           timing closes there.
E4   minor    A step that ends on a filtered line or a missing base was    Text fixed. The reservations are counted from the slots' states, runs ``chains`` and ``random`` (filtered
              not said to give back its queue place, so a lane could keep  so every outcome gives the place back at the filter stage.       steps)
              its places with an empty queue.
E5   minor    The 55-cycle bound leaves out a held ``cand_ready``, and the Text fixed. The bound holds while both ready bits are high, and  run ``banks``: bound asserted with both
              interface said a lane holds one outstanding request.         a held slot stops its lane.                                      ready bits high
E6   minor    The exact first-candidate timing fails with another chain on Text fixed. The conditions are stated.                           run ``chains``: E + 11 and 9-cycle steps
              the lane or candidates queued elsewhere.
E7   minor    The ``stat_`` pins face the backs of the region SRAMs, 2.16  No change. The router reaches them above the SRAMs' M1 to M4     routing and slack checks, runs 008 and 009
              um inside the die edge.                                      blockage, and the status budget is met.
E8   minor    The throughput statement leaves out the degree and the       Text fixed (interface, section 11).                              run ``workload``
              spread over the banks.
E9   minor    The IR figure quoted was the six-lane block's.               Fixed. The drop was measured again at eight lanes and the grid   runs 007 and 008
                                                                           strengthened.
E10  minor    Eight lanes are chosen by cell count, not by need.           Not adopted. The rule of the plan sets the lane count nearest    trial synthesis, runs 001 and 005
                                                                           the planned size. Eight lanes also lower the share of lookups
                                                                           that must yield a candidate from 75% to 56%.
==== ======== ============================================================ ================================================================ ===========================================

6 Release 1.1 review
====================

The release 1.1 change (``ENABLE`` reset to 0, ``REVISION`` at 0x07) was
read against the requirements, the interface and the patched RTL, and worked
through the reset and initialization sequence, writes of ``ENABLE`` around
the end of the sweep, reads and writes of 0x07 and its neighbours, and
``ENABLE`` cleared and set again with chains, insertions, base writes and
sampler records in flight. No fault was found in the RTL. The cases below
are the text's, each with its outcome.

==== ======== ============================================================ ================================================================ ===========================================
Item Severity Failing case                                                 Outcome                                                          Cover
==== ======== ============================================================ ================================================================ ===========================================
V1   minor    A write of all ones to 0x07 is read back as 1, while the     Text fixed (section 5.1). A write to a register of access R has  run ``registers``: writes of all ones and 0
              ordering rule says that a read behind a write returns the    no effect, as ``LANES`` already had in release 1.0.              to 0x07, then reads
              written value.
V2   minor    With a trained pair, ``ENABLE`` cleared five cycles after a  Text fixed (section 5.1). Issued lookups finish and their         run ``chains``: ENABLE cleared in flight
              chain start still gives a candidate about four cycles after  candidates leave, so a slice that needs the block quiet waits
              the write, which "no candidate is offered" seems to forbid.  for them.
V3   minor    ``ENABLE`` set to 0 and back to 1 within one step leaves the Text fixed (section 5.1). A chain ends only when it is ready to    run ``chains``: ENABLE pulsed within a step,
              chain running, which "a chain in flight ends at its next     issue while ``ENABLE`` is 0.                                       nine positions, one ends the chain
              lookup" does not say.
==== ======== ============================================================ ================================================================ ===========================================

7 Release 1.3 review
====================

The release 1.3 change (``HIT_CHAIN_DISABLE`` and ``REVISION`` 3, made from
spare cells in metal) was reviewed before its layout run, from the
interface, the patched RTL, the gate plan of the specification (section
7.7) and the plan run of the stage, which lists every spare cell used and
every pin change. Each function's gates were worked against the RTL over all
of their inputs on the nets of release 1.2's netlist, the queue order was
traced cycle by cycle in the RTL, the plan was applied to a copy of the
netlist for a proof, a gate-level bench run and timing with placement
estimates, and the wires that each cut removes were traced in release 1.2's
DEF. The logic matched the RTL in every case. The faults found are below.

==== ======== ============================================================ ================================================================ ===========================================
Item Severity Failing case                                                 Outcome                                                          Cover
==== ======== ============================================================ ================================================================ ===========================================
M1   serious  The equivalence proof pairs registers by name. With the      Fixed. The stage lists the spare flip-flop with its RTL          ``make RELEASE=1.3 equivalence``, run 016
              spare flip-flop's own name it ends undecided after 20        register, and the proof's copy of the netlist takes the name
              minutes; renamed, the same netlist is proved in 9 s.         that synthesis gave that register. The layout keeps the spare's
                                                                           name, since a renamed cell counts as removed and added.
M2   serious  stat_data bit 1's read data net loses both of its loads,     Fixed. The read term goes in at the register's D pin, whose      stage wire report and frozen check
              so its whole wire goes, M4 and M5 included, which the        net is on M2 and M3. The address term is anchored at the decode  (layers), run 016
              layer plan holds.                                            gates, which gives g12, whose cut tie branches stay on M2 (g16's
                                                                           would reach M4).
M3   minor    The read path keeps about 10 ps of setup slack with three    Fixed. The address term is made beside the decode, and one net   slack check at the slow corner, run 016
              long branches into the read group (q, both address nets,     runs from it to the read group. The AO32 is left as it is.
              about 40 um each).
M4   minor    The outcome table gives "starts a chain" for a hit ahead     Text fixed (interface, section 8.1). The table states that       run ``hit_chain_disable``: both orders,
              of a write of bit 1 = 1 while the bit is already 1, and for  every write sets bit 0, and the outcome by the bit's value        back to back
              a write of 0 that also clears bit 0.                         before the write.
M5   minor    Release 1.2's testbench writes all ones to 0x00, which sets  Text fixed (interface, section 5.1). Software for earlier        run ``registers`` of release 1.2 on the
              bit 1 on release 1.3, while the text said that software for  releases must write bit 1 as 0; the initialization's write of 1  release 1.3 netlist, run 016
              release 1.2 keeps the old behaviour.                         does.
M6   minor    The chain lengths (929 or 930, five inverting chains), the   Text fixed (specification, sections 7.6, 7.7 and 10;             scan trace and scan shift, run 016
              kind table, the reset values by release and the layers of    interface, section 2.1; integration notes, sections 6 and 7).
              the ``REVISION`` move are stale for release 1.3.
==== ======== ============================================================ ================================================================ ===========================================

8 Release 2.0 floorplan review
==============================

The floorplan of release 2.0 (specification, section 6.1) was reviewed
before its first placement, from the requirements, the plan, release 1.0's
measured layout and release 2.0's floorplan stages (the macro, pin, tap and
grid reports and databases, read without placing a cell). The cases worked
were a chain step's wires from a northwest lane to bank 3 and back, the
clock to the ways of bank 7, the candidate port at 410 ps, the IR drop at
the sampler SRAMs, the crossbar's channel capacity and the placement room,
and every figure of section 6.1. The faults found are below.

==== ======== ============================================================ ================================================================ ===========================================
Item Severity Failing case                                                 Outcome                                                          Cover
==== ======== ============================================================ ================================================================ ===========================================
F1   serious  The floorplan check wants every macro on sites, rows and the Fixed. Only the upper ways of the bank columns leave the 2.16 um ``make RELEASE=2.0 check-floorplan``, run
              2.16 um grid. Four ways on that grid need 171.6 um against a grid, and the check holds them to the M4 tracks (0.048 um) and   018
              core of 170.64 um, and 36 of 48 macros of the plan were off  every other macro to sites, rows and the 2.16 um grid.
              the rows (a way at 44.16 um stands 155.56 rows up).
F2   serious  Cycle 2 reloads a lane's request register in the cycle of    Text fixed (section 6.1 names the grant loop as the step's       placed and routed slack at the slow corner,
              its grant, so its wire runs to the bank arbiters and back.   binding case). Placement put every lane's ``request_valid`` at   uns 018 and 019
              From (20, 150) um to bank 3 at (190, 40) um the loop is 560  r x = 153 to 156 um, in the middle of the bank field, and the
              um, 155 to 336 ps too long at release 1.0's 0.94 to 1.26     placed slack is +17.3 ps.
              ps/um. Release 1.0 closed because its request registers
              stood beside the banks (a 261 um loop).
F3   minor    The M4 track grid moved the sampler SRAMs by 1.1 um against  Fixed. The sampler SRAMs keep release 1.0's places (60.48 and    sign-off's ir check, run 019
              the 5.12 um M6 strap pitch. Two of them kept one row of M5   66.96 um); every macro but the upper bank ways stays on the 2.16
              to M6 vias per net and 7 of 8 supply pin rows got vias. A    um grid.
              macro-only analysis gave 13.5 and 14.1 mV of drop on VDD and
              VSS against 7.6 and 9.7 mV in release 1.0, and about 2.5%
              with the logic.
F4   minor    The area figures mix bases: growth is 33% (8,830 um2 of west Text fixed with the measured placeable rows (section 6.1). The   west side density in the placement record,
              logic), the rows hold 7,429 um2 in the west and 7,971 um2 in spill takes most of the three western channels.                  run 018
              the bank channels, and the spill is about 3,600 um2 against
              about 4,200 um2 of room, not 2,400 against 5,400.
F5   minor    ``cand_ready`` into the lane queues had 17.8 ps at release   Text fixed. Placement kept the lane queues at x = 47 to 95 um,   placed and routed slack of the port paths,
              1.0's placement over 181 um of wire. A lane queue in the     in the west side and the westmost bank channel.                  runs 018 and 019
              second bank channel would add about 72 um (-54 ps).
F6   minor    The planner took registers at their corners and the check at Fixed. The planner takes register centres for release 2.0. The   ``make RELEASE=2.0 check-spares``, run 019
              their centres (0.81 um apart for SDFHx1), and a group's      final layout's worst distances are 10.77 and 22.41 um against 12
              cells spread about 0.9 um, which left 0.3 um of the 2 um     and 24 um.
              margin. From placement to the final layout release 1.0's
              registers moved up to 3.24 um.
F7   minor    Figures of section 6.1: the M6 straps take 15.6% of the      Text fixed.                                                      none needed
              tracks, not 8% (2,250 left); the ``obs_`` pins span 82.8 um;
              the units left over are 24.9 um2.
==== ======== ============================================================ ================================================================ ===========================================

The other cases showed no fault: the one-way request and response wires of
about 280 um fit their cycles, the farthest SRAM clock pin is 368 um from
``clk`` against 389 um in release 1.0, the output registers of the
candidate port stand under its pins, about 2,250 M6 tracks cross the bank
field against 591 crossbar wires to the banks, every macro pin edge faces a
channel of at least 14.006 um with every narrower gap kept out, and the pin
ranges hold their pins at the layer pitch.

9 Release 3.0 timing review
===========================

The plan of release 3.0 (specification, section 6.2) was reviewed before
its first placement, from the requirements, the plan, release 2.0's
routed database timed at 833 ps (run 021) and release 3.0's synthesized
netlist and floorplan stages. The cases worked were the grant loop from
the farthest lane to the farthest bank, the region read into the filter,
``stat_ready`` into the ingress, the status outputs against their 303 ps,
``cand_ready`` into the queues, hold at the fast corner with SLVT, the IR
drop at the higher SRAM power, the SLVT count and every figure of section
6.2. The faults found are below.

==== ======== ============================================================ ================================================================ ===========================================
Item Severity Failing case                                                 Outcome                                                          Cover
==== ======== ============================================================ ================================================================ ===========================================
G1   minor    ``stat_ready`` into the head packet keeps +21 ps, not +41,   Text fixed.                                                      placed and routed slack of ``stat_ready``,
              once the three D pin hold buffers are gone: the plan left                                                                     run 022
              out the port and its buffer (27 ps).
G2   minor    The tail packet (-54.0 ps, five D pin hold buffers) and      Text fixed. The flow pads ``obs_valid`` and ``obs_data`` at      no hold buffer at a packet D pin after
              ``obs_valid`` (-34.1 ps) reach the same D pins and were not  their port buffers; the tail comes to about +46 ps.              repair, run 022
              covered.
G3   minor    The hold need of ``obs_data`` at the fast corner is about 15 Text fixed. The flow pads each port until it meets the hold      hold at FF, run 022
              ps (head) and 25 ps (tail), not 45; 45 ps is the delay of    margin, so the count follows the need.
              the buffers now on the path.
G4   minor    The ``stat_ready`` pin stands 33rd of 66 ``stat_`` pins, 3.2 Text fixed. About 4 ps, left to the pin placer.                  none needed
              um above the lowest, not lowest.
G5   minor    ``cand_ready``: the SLVT arithmetic counted gates that are   Text fixed. The gain is credited to the netlist made for 833 ps  placed slack of ``cand_ready``, run 022
              SLVT already. SLVT gives at most 38 ps (lane 0) and 8 ps     (+45 to +76 ps with ideal clocks and no wire). An RTL change
              (lane 2, which would stay at -17.8 ps).                      that precomputes the pops is the fallback.
G6   minor    The derate rule: 5% early and late of 310 ps is about 27 ps  Text fixed, per direction.                                       none needed
              after the common path is credited. Only input ports pay 48
              ps; outputs and register paths pay about 27 ps.
G7   minor    The +5.7 ps hold at FF is on a bank register into an SRAM    Text fixed. Hold repair runs after every Vt swap, at both        hold at FF, run 022
              ``ce_in``, not on ``scan_in``, and SLVT is 12 to 14% faster  corners.
              at FF, so a swap takes hold slack.
G8   minor    "Registers and clock tree stay LVT" is not met: 78 SLVT      Text fixed. The clock buffers and hold buffers are LVT; flops    SLVT share in the cell check, run 022
              flops at synthesis and 83 of 204 SLVT clock gates in release and gates may be SLVT within the 28% cap.
              2.0.
G9   minor    The class table counts register buses: 1,061 endpoints under Text fixed with the endpoint counts. The second start            run 021 record
              60 ps and 150 failing, not 308 and 25, and ``cand_ready[0]`` ``cand_ready[0]`` into ``cand_data`` (-9.3 ps) is named.
              into ``cand_data`` (-9.3 ps) was hidden.
G10  minor    Region read: the gate leads its registers by 48 to 85 ps     Text fixed. Judged by placed slack.                              placed slack of the filter gate enables,
              (median 55), not about 100, and the 95 ps saving counted                                                                      run 022
              fan-out buffers as wire; wire alone saves about 37 ps.
==== ======== ============================================================ ================================================================ ===========================================

The other cases showed no fault. The grant loop fits while the request
registers stand at the field centre: the farthest loop is then about
183 um against about 193 um allowed at 1.27 ps/um. The status outputs keep
+127.6 ps of their 303 ps. The drop at the SRAM power of 267 mW scales by
1.087 (VDD) and 1.091 (VSS) to 1.69% and 1.98%. The SLVT share is 3.30% in
release 2.0, and 10% would add about 0.06 mW of leakage. The port table and
the clock figures (insertion 339.2 ps, skew 20.0 ps, port registers within
7.2 ps of the mean against 41.65 ps) are correct.

The first layout built to the fixed plan met 833 ps (run 022) and signed
off (run 023). Of the covers above, G2's held at the tree stage, whose
repair put one hold buffer at a packet D pin, but the routing stage's
design and setup repair put 72 there, which left +12.4 ps on
``stat_ready`` at sign-off. Hold at the fast corner read +8.8 ps (G3, G7),
the SLVT share 8.81% (G8), and ``cand_ready`` and the filter gate enables
met setup (G5, G10).

10 Release 3.1 review
=====================

The change of release 3.1 (specification, section 6.3) was reviewed from
the patch, release 3.0's RTL, the interface and the flow commit. The review
ran release 3.0's and 3.1's RTL side by side in the four-state simulator on
36 runs, comparing 2,005 registers every cycle, proved the flattened designs
equal with an induction proof, synthesized both, and timed release 3.0's
final layout and the flow's trial build (run 025) in both modes. The cases
worked were both slots ready after a stall with 0, 1 and 2 eligible lanes,
one slot ready with two lanes eligible and the lane-holding rule, a lane
queue's push and pop under each ``cand_ready`` value, the candidate count,
a pop in the cycle a status read is loaded with a write behind it,
``obs_valid`` with ``stat_ready`` low with the tail empty and full, reset in
mid-transfer, scan shift, and the flow's modes. The report came while the
first layout of the 3.1 RTL was placing, and that build was stopped and
dropped. The faults found are below.

==== ======== ============================================================ ================================================================ ===========================================
Item Severity Failing case                                                 Outcome                                                          Cover
==== ======== ============================================================ ================================================================ ===========================================
H1   serious  Hold repaired in the shift mode first: the repair keeps only Fixed. Hold is repaired in func first and then in shift, in the  tree stage setup before and after hold
              the loaded mode's setup, and shift's 10 ns period let it     repair stages and the post-route ECO.                            repair, run 026
              spend func's. In the flow's trial (run 025) setup repair
              ended at +27.0 ps, the shift pass added 1,313 buffers and
              the stage read -5.5 ps; the func pass found nothing left.
H2   serious  The timing models lose ``scan_en``: the model writer loads   Fixed. The model script frees ``scan_en`` before writing.        view check at every corner, run 026
              the flow's constraints, which now hold it at 0, so the
              models carry no ``scan_en`` arcs and the view check would
              fail on every corner.
H3   serious  One 2-bit select for every output register made              Fixed. Slot 0's registers and slot 1's record class take a       ready input cones of the synthesized
              ``cand_ready[1]`` reach slot 0's registers, which depend on  select of ``cand_ready[0]`` alone (``u_zero_select``).           netlist (108 D pins), run 026
              ``cand_ready[0]`` alone: 172 D pins and 53 port loads
              against 108 and 2 in release 3.0.
H4   minor    With ``scan_en`` held, slew, load and fan-out of its tree    Fixed. The repairs of the limits also run in the shift mode, and sign-off electrical group in both modes,
              are checked in no stage behind the tree. No limit was broken the post-route ECO counts misses in both modes.                  run 027
              in release 3.0 or the trial.
H5   minor    The hold name check's fault covered a named cell that no     Fixed. The fault also lists a setup buffer in a copy of the last ``make check-cells-fault``, run 026
              list holds, not a listed cell that is not named.             hold list; the check must fail on both.
==== ======== ============================================================ ================================================================ ===========================================

The other cases showed no fault. Every register matched in every cycle of
every run, the induction proof matched 44,584 of 44,584 signals, ``scan_en``
still reaches only the 204 clock gates' test enables, the mode switch gives
the slacks of each mode read fresh, and no path goes untimed in both modes.

The first layouts after the review found five more faults, listed below
with their fixes.

==== ======== ============================================================ ================================================================ ===========================================
Item Severity Failing case                                                 Outcome                                                          Cover
==== ======== ============================================================ ================================================================ ===========================================
L1   serious  The select module indexed its choices by the select, which   Fixed. The select is a decoded AND-OR of its choices; the paths  ready input cones, run 026
              synthesis built as a shifter: six gates between              are four gates and the reset gate.
              ``cand_ready[0]`` and a lane queue's count in the first
              synthesis after the review.
L2   serious  The port pads went in front of a kept cell: setup repair had Fixed. The pads go behind the last kept cell of the port's       run 026
              put a buffer between ``obs_data[49]`` and its port buffer,   chain.
              and on the global routes the pads of the tree stage stood
              behind it, so the pad stopped the stage (RSZ-3017).
L3   minor    Placement left the buffers of ``scan_in[8]`` and             Fixed. The scan inputs' buffers are moved to their pins before   view check, run 026
              ``scan_in[9]`` by their chains' first flops, 44 ps of wire   detailed placement.
              from the pins, and the models gave those inputs 2.3 to 4.5
              ps apart from the flat block at every corner.
L4   serious  34 hold buffers stood at tail packet D pins after the pads   Fixed. The pads are checked in both modes.                       buffers at packet D pins, run 026
              had met their margin in func: the shift mode's port budgets
              count from another register, and its hold repair took the
              rest at the D pins.
L5   serious  After L4's fix, 12 hold buffers stood at tail packet D pins, Fixed. The packet registers' D nets are held from buffering      cell check's unbuffered D pins (fails on
              4 from the tree stage and 8 from the routing stage, where    while the repairs behind the tree run, and the cell check        run 026's layout with 16 of 150), run 029
              setup repair had sped up the select gates that ``obs_data``  requires each packet D pin to be driven by a synthesized logic
              shares with the pop, and 4 head D pins were driven by cells  cell.
              that setup repair had rebuilt. Each buffer had 24 to 37 ps
              of hold slack through it at the end.
==== ======== ============================================================ ================================================================ ===========================================

