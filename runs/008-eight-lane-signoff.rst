==========================================
Run 008: whole sign-off at eight lanes
==========================================

Commit 227df7f, with the working tree's record files only, was taken from
synthesis to GDS and the hand-off views by make, the project's checks ran on
the final layout, and the whole sign-off ran with ``--record`` at 8 jobs.
The layout took about 2 min on 8 threads and the sign-off 21 min. The verdict
lines were as follows.

.. code-block:: text

   func slow: PASS insertion delay          318.7 ps late, limit 380
   func slow: PASS skew                     17.1 ps over 14929 sinks, limit 60
   func slow: PASS tree pin slew            49.3 ps at clkbuf_leaf_1__16776_/A, 0 of 18729 pins over 60
   PASS hold buffer area         1.65 % of 10181 um2 in 2068 buffers, limit under 7 %
   PASS SLVT share               7.61 % of 59367 cells, limit 28 %
   INFO hold buffers, scan shift      918
   INFO hold buffers, SRAM inputs     197
   INFO hold buffers, functional      953
   PASS scan shift: 16 chains, two passes of 946 cycles
   PASS  ir           2 of 2 items passed, 1109 s
   PASS  mutants      2 of 2 items passed, 1270 s
   SIGNOFF PASS burgee_pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 30 clock-report items (three corners, two modes, five items each) and all
34 items of the view check passed. The main figures are listed below.

================================ ===================================================
Figure                           Value
================================ ===================================================
setup slack, SS                  +51.1 ps, ``stat_ready`` to the ingress tail packet
hold slack, SS / TT / FF         +13.9 / +9.7 / +6.1 ps
shift setup slack, SS            +6.57 ns
static drop, VDD / VSS           1.53 % / 1.79 %, at the 64x28 sampler SRAMs
power, sustained workload, TT    264.4 mW
cells (sign-off count)           49,953, limit 150,000 over the 100,000 planned
coverage, lines / branches       99.8 % / 97.5 %
mutants, all / control           29 of 30 / 20 of 20
bank wait, chain step            7 and 32 cycles, bounds 9 and 55
candidates, updates              2,000 and 1,000 per 1,000 cycles
stride candidates                2,000 per 1,000 cycles
router, DRC, LVS                 0 violations, 0 markers, 0 opens and 0 shorts
================================ ===================================================

The worst hold path at the fast corner runs from ``scan_in[14]`` to a
training flop's scan input, at the port's zero early budget, and the worst
one at the slow corner is a filter entry's scan link inside lane 3. The
ECO stage found nothing under its margins on this layout and changed
nothing.

Before this run the same layout's partial sign-off failed the equiv, rtl
and electrical checks. The scan re-order had moved the input of a buffer
that fed both a chain's last link and eight insert-queue registers, and
timing repair had removed the ``cand_ready[0]`` port buffer. Commit 29ae687
fixed both, and the equivalence checker and the sign-off then passed.

Mutant survivors
----------------

The mutant check passed on three draws: 29 of 30 and 20 of 20 (default),
30 and 20 (seed 2), 28 and 19 (seed 3). The survivors are listed below with
the reason that no test at the ports reaches them.

=================================================== ===========================================================
Mutant                                              Reason
=================================================== ===========================================================
lane 5, issue pointer reset value bit 0 (default)   slots become ready one per cycle after reset, so the first
                                                    issue is never contested and sets the pointer itself
lane 6, region copy enabled every cycle (seed 3)    only adds reads in idle cycles, whose data nothing samples
lane 5, region copy enable stuck at 1 (seed 3)      the same, in the control draw
=================================================== ===========================================================
