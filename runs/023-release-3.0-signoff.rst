==================================
Run 023: release 3.0's sign-off
==================================

The layout of run 022, built from a6fc92f, was signed off whole with
``signoff run signoff/burgee_pf_3_0.toml --record``, after the project's
own checks (``make RELEASE=3.0`` views, check-clock, check-cells,
check-views, check-scan, check-spares, check-spares-faults,
check-floorplan and equivalence). The sign-off ran 21 min at eight jobs.

A first sign-off of the same configuration was discarded. Its ``make
views`` step found the stage scripts changed in the working tree, where
the top-up of the port pads at global routing was being tried (run 022),
and rebuilt the layout with that code before signing it off. Its figures
(setup +10.4 ps) belong to no commit. The layout was then rebuilt from
a6fc92f, byte for byte as a clean checkout builds it in CI, and signed off
again, which is the run below.

Result
======

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS burgee_pf_3_0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures against release 2.0's (run 019) are below. Setup is at the
slow corner, hold at each corner, and power at the typical corner with
the sustained workload's activity. Insertion, skew and slew are the
project's clock check.

=============================== ==================== ====================
Figure                          Release 2.0, 909 ps  Release 3.0, 833 ps
=============================== ==================== ====================
setup slack, SS                 +25.6 ps             +12.4 ps
hold slack, SS / TT / FF        +22.4 / +12.8 /      +23.7 / +13.5 /
                                +5.7 ps              +8.8 ps
clock insertion, SS late        339.2 ps             314.6 ps
clock skew, SS                  20.0 ps              21.8 ps
clock tree pin slew, SS         49.1 ps              56.0 ps
hold buffers                    1.64%                2.01% (2,549)
SLVT share of cells             3.30%                8.81%
leakage power                   6.32 mW              6.38 mW
total power                     264.3 mW             288.2 mW
SRAM power                      244.7 mW             266.8 mW
static IR drop, VDD / VSS       1.55% / 1.82%        1.70% / 1.99%
cell area                       10,399 um2           10,352 um2
placed cells                    62,063               60,517
wire length                     578,405 um           576,016 um
die                             36,733.2 um2, 1.2000 36,733.2 um2, 1.2000
=============================== ==================== ====================

The closest setup path is ``stat_ready`` into
``u_ingress.head_packet[53]`` at +12.4 ps, and the closest output path
``cand_data[88]`` at +69.0 ps. The closest hold path at every corner is a
scan input, ``u_ingress.observation_pc[15]`` into a configuration counter's
SI pin (+8.8 ps at the fast corner). The bench passed its 15 runs on the
RTL and its 24 gate-level runs on both netlists, with 2,000 candidates and
1,000 training updates per 1,000 cycles, a worst chain step of 32 cycles
and a worst bank wait of 7. Coverage passed, and mutants were caught 29 of
30 with release 2.0's survivor (lane 5's issue pointer). The drop is
greatest at the sampler SRAMs (11.9 mV on VDD, 13.9 mV on VSS).

The project's checks passed but one. The view check found the timing
models short of the flat block on ``cand_ready``'s setup, 9.5 ps at the
slow corner on ``cand_ready[1]`` (run 022 gives the cause), which is
listed in ``signoff/pending``. The clock check read 314.6 ps of insertion
and 21.8 ps of skew at the slow corner in both modes and the worst tree
pin slew 56.0 ps against 60 ps, the cell check 2.01% of hold buffers and
8.81% SLVT, the spare check 88 groups with the distance bounds at 11.04
and 22.79 um against 12 and 24 um (all five faults caught), and the
equivalence proof passed.

Not checked
===========

The DRC deck ran on 76 of the die's 378 windows, as in every release. The
SRAMs' timing and power are estimates from typical views and the limits'
figures.
