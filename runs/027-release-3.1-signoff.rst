==================================
Run 027: release 3.1's sign-off
==================================

The layout of run 026, built from 640f0dd, was signed off whole with
``signoff run signoff/burgee_pf_3_1.toml --record``, after the project's
own checks (``make RELEASE=3.1`` views, check-clock, check-cells,
check-views, check-scan, check-spares, check-spares-faults,
check-floorplan, check-cells-fault, equivalence and rtl-equivalence). The
working tree held no change to a flow, constraint or RTL file, and ``make
RELEASE=3.1 final views`` rebuilt nothing before the run. The sign-off ran
15 min at eight jobs.

Result
======

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS burgee_pf_3_1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures against release 3.0's (run 023) are below. Setup is at the
slow corner, hold at each corner, and power at the typical corner with
the sustained workload's activity. Insertion, skew and slew are the
project's clock check.

=============================== ==================== ====================
Figure                          Release 3.0          Release 3.1
=============================== ==================== ====================
setup slack, SS / TT / FF       +12.4 / +93.4 /      +36.0 / +109.8 /
                                +135.0 ps            +148.0 ps
hold slack, SS / TT / FF        +23.7 / +13.5 /      +20.0 / +14.6 /
                                +8.8 ps              +7.6 ps
flow's final setup, SS          -10.3 ps             +34.7 ps
clock insertion, SS late        314.6 ps             335.0 ps
clock insertion, TT / FF        238.1 / 197.0 ps     252.6 / 208.3 ps
clock skew, SS                  21.8 ps              13.4 ps
clock tree pin slew, SS         56.0 ps              52.8 ps
port registers from the mean    8.8 ps               6.2 ps
hold buffers                    2.01% (2,549)        1.69% (2,189)
SLVT share of cells             8.81%                4.47%
leakage power                   6.38 mW              6.33 mW
total power                     288.2 mW             288.7 mW
SRAM power                      266.8 mW             266.7 mW
static IR drop, VDD / VSS       1.70% / 1.99%        1.69% / 1.98%
cell area                       10,352 um2           10,500 um2
synthesized cells (sign-off)    49,794               51,354
placed cells                    60,517               61,499
wire length                     576,016 um           590,160 um
die                             36,733.2 um2, 1.2000 36,733.2 um2, 1.2000
=============================== ==================== ====================

The closest setup path is ``stat_ready`` into ``u_ingress.tail_packet[0]``
at +36.0 ps, and the closest output path ``stat_valid`` at +98.1 ps. The
closest hold path at the fast corner is a bank's entry register into its
read target (+7.6 ps), and at the slow corner a scan input into the
insertion queue (+20.0 ps). The bench passed its 15 runs on the RTL and
its 24 gate-level runs on both netlists, with 2,000 candidates and 1,000
training updates per 1,000 cycles, a worst chain step of 32 cycles and a
worst bank wait of 7. Coverage passed, and mutants were caught 29 of 30
with release 2.0's survivor (lane 5's issue pointer). The flow's final
slack (+34.7 ps) came within 1.3 ps of sign-off's.

The project's checks passed but one. The view check found every arc of
every corner's model within 1 ps of the flat block. The spare check found
``u_output.record_valid[1]`` 12.61 um from its nearest spare buffer
against 12 um, which is listed in ``signoff/pending`` (run 026). The
clock check read 335.0 ps of insertion and 13.4 ps of skew at the slow
corner in both modes, the cell check 1.69% of hold buffers and 4.47% SLVT
with names and lists in agreement, and both proofs passed.

Not checked
===========

The DRC deck ran on a sample of the die's windows, as in every release.
The SRAMs' timing and power are estimates from typical views and the
limits' figures.
