==================================
Run 023: release 3.0's sign-off
==================================

The layout of run 022 (a6fc92f) was signed off whole with
``signoff run signoff/burgee_pf_3_0.toml --record``, after the project's
own checks (``make RELEASE=3.0`` views, check-clock, check-cells,
check-views, check-scan, check-spares, check-spares-faults,
check-floorplan and equivalence). The sign-off ran 20 min at eight jobs.

Result
======

.. code-block:: text

   PASS  slack        48 of 48 items passed, 330 s
   PASS  ir           2 of 2 items passed, 1020 s
   PASS  gatesim      24 of 24 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1173 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS burgee_pf_3_0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures against release 2.0's (run 019) are below. Setup is at the
slow corner, hold at each corner, and power at the typical corner with
the sustained workload's activity.

=============================== ==================== ====================
Figure                          Release 2.0, 909 ps  Release 3.0, 833 ps
=============================== ==================== ====================
setup slack, SS                 +25.6 ps             +10.4 ps
hold slack, SS / TT / FF        +22.4 / +12.8 /      +23.6 / +13.5 /
                                +5.7 ps              +8.7 ps
clock insertion, SS late        339.2 ps             314.6 ps
clock skew, SS                  20.0 ps              21.8 ps
hold buffers                    1.64%                1.99% (2,528)
SLVT share of cells             3.30%                8.81%
leakage power                   6.32 mW              6.38 mW
total power                     264.3 mW             288.2 mW
SRAM power                      244.7 mW             266.8 mW
static IR drop, VDD / VSS       1.55% / 1.82%        1.70% / 1.99%
cell area                       10,399 um2           10,350 um2
placed cells                    62,063               60,496
wire length                     578,405 um           575,782 um
die                             36,733.2 um2, 1.2000 36,733.2 um2, 1.2000
=============================== ==================== ====================

The closest setup path is ``stat_ready`` into ``u_ingress.tail_packet[6]``
at +10.4 ps; the closest hold path at the fast corner is +8.7 ps. The
bench passed its 15 runs on the RTL and its 24 gate-level runs on both
netlists, with 2,000 candidates and 1,000 training updates per 1,000
cycles, a worst chain step of 32 cycles and a worst bank wait of 7.
Coverage passed, and mutants were caught 29 of 30 with release 2.0's
survivor (lane 5's issue pointer). The drop is greatest at the sampler
SRAMs (11.9 mV on VDD, 13.9 mV on VSS).

The project's checks passed but one: the view check found the slow
corner's timing model 7.3 ps short on ``cand_ready[1]``'s setup (run 022
gives the cause), which is listed in ``signoff/pending``. The clock check
read 314.6 ps of insertion and 21.8 ps of skew in both modes at the
slow corner, the worst tree pin slew 56.0 ps against 60 ps, the cell check
1.99% of hold buffers and 8.81% SLVT, the spare check 88 groups with the
distance bounds at 11.04 and 22.79 um against 12 and 24 um (all five
faults caught), and the equivalence proof passed.

Not checked
===========

The DRC deck ran on 76 of the die's 378 windows, as in every release. The
SRAMs' timing and power are estimates from typical views and the limits'
figures. ``make signoff`` on a clean checkout is run 024.
