=======================
Burgee-PF design review
=======================

The plan of the block was reviewed before any design work, against the
requirements alone, by working concrete cases through it. A second set of
cases came from a later reading of the plan. This document keeps the result.
Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named by their
``+test=`` argument.

Every covering run passed in the whole sign-off run of commit 5d202cb
(runs, record 003): the twelve bench runs on the RTL and on both netlists,
the sdc, constrained, clocks and slack checks, the floorplan check, and the
project's clock report. The sustained workload gave 2,000 candidates and
1,000 training updates per 1,000 cycles with no duplicate candidate, and the
64-region run gave 2,000 candidates per 1,000 cycles.

1 Ordinary operation
====================

The findings on ordinary operation are listed below.

==== ======== ============================================================ ================================================================ ===========================================
Item Severity Failing case                                                 Fix                                                              Cover
==== ======== ============================================================ ================================================================ ===========================================
R1   serious  Successors over 64 regions make base writes take 75% of      A base is written only for an inserted pair, writes wait in a    run ``regions``: candidate rate with
              cycles, so six lanes expand at most 1.5 targets per cycle.   4-entry queue and retire every second cycle, and a pair whose    successors over 64 regions
                                                                           base cannot be queued is dropped and counted.
R2   serious  Two cores on one PC interleave their misses, so training     The last-address table is indexed and tagged by a hash of PC     run ``training``: two cores interleaved on
              pairs lines of different cores.                              hash and core ID.                                                one PC, pairs checked against the model
R3   serious  A class under the usefulness threshold is never inserted,    A pair whose successor is sampled is always inserted, and the    run ``training``: a class driven under the
              gets no feedback and never recovers.                         counters start at the threshold.                                 threshold recovers
R4   serious  The kit's SRAM models OR writes into the old word and have   The project writes one model per macro size, names it in the     run ``xcheck`` (four-state) and every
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
R8   serious  Strict training priority at a bank can stop every chain.     Insertions win at most twice in a row, because the write buffer  run ``contention``: all insertions on one
                                                                           has room for two in flight, and a waiting lane then wins.        bank while chains run, step bound asserted
R9   serious  ``scan_en`` held constant in both modes is never timed.      ``func`` holds it at 0 and ``shift`` leaves it free.             early sign-off run in both modes
R10  serious  The locked cell ceiling of 170,000 allows more cells than    Not adopted. The ceiling is twice the estimate, and the trial    trial synthesis record
     (not     the sign-off machine fits.                                   synthesis gave 41,853 cells at six lanes.
     adopted)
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
