===========================================================
Run 004: make signoff from a clean checkout, and RTL freeze
===========================================================

Commit 0e5ec35 was cloned into an empty folder and ``make signoff`` rebuilt
it from the RTL to GDS and the hand-off views, ran the project's own checks
and then the whole sign-off. The rebuild took about 2 min on 8 threads and
the sign-off 16 min. Every figure equalled run 003's, and the record check
held them to ``runs/signoff.csv``. The verdict lines of the project's checks
and of the sign-off were as follows.

.. code-block:: text

   func slow: PASS insertion delay          328.1 ps late, limit 380
   func slow: PASS skew                     13.9 ps over 12317 sinks, limit 60
   func slow: PASS tree pin slew            48.0 ps at clkbuf_leaf_177_clock_root4217/A, 0 of 15631 pins over 60
   PASS hold buffer area         5.19 % of 8698 um2 in 5906 buffers, limit under 7 %
   PASS SLVT share               0.65 % of 52909 cells, limit 28 %
   PASS ff < tt < ss             0 arrivals out of order, closest scan_out[1] with ff 264.9 ps against ss 448.7 ps
   PASS scan shift: 16 chains, two passes of 783 cycles
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS burgee_pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 30 clock-report items (three corners, two modes, five items each) passed.
The block is therefore signed off at the targets of the requirements, with
insertion measured from the corner clock port.

RTL freeze
----------

The RTL of commit 0e5ec35 is frozen. The outline that the frozen netlist
gives at 63% utilization and 1.2 to 1 is fixed in the floorplan settings, as
listed below. From here on an RTL change needs a reason from a report, a
review or a failing test.

====================== ======================
Figure                 Value
====================== ======================
die                    212.544 x 177.120 um
core                   208.224 x 172.800 um
starting utilization   62.99%
aspect ratio           1.2000
====================== ======================

A private rebuild with the outline fixed gave a final DEF identical to that
of this run.

Mutant survivors
----------------

The mutant check passed on three draws (default: 28 of 30 and 20 of 20;
seed 2: 30 and 20; seed 3: 30 and 19). The survivors left are listed below
with the reason that no test at the ports reaches them.

========================================= ================================================================
Mutant                                    Reason
========================================= ================================================================
bank 5, round-robin fallback, lane bit 5  the fallback is chosen only when no requesting lane stands at or
                                          above the pointer, which lane 5 always does
lane 5, issue pointer reset to 1          the first issue after reset is never contested, and the order
                                          between chains of one lane is free in the interface
lane 5, region macro enabled every cycle  extra reads whose data nothing uses
========================================= ================================================================
