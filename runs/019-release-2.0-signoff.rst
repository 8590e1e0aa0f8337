=====================================
Run 019: release 2.0, sign-off
=====================================

The layout of run 018's run B was signed off with the project's own checks
(``make RELEASE=2.0 signoff-layout``) and the sign-off command. The build is
that of commit 2a0c1fb, whose layout scripts are those of run B, at eight
threads. The first sign-off run passed 28 groups and failed only ``record``,
since ``runs/signoff.csv`` had no row for the new configuration. The run
was repeated with ``--record`` on the same build, which wrote that row
(86f24f8):

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS burgee_pf_2_0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's main figures are given below against release 1.0's (run 013,
``runs/signoff.csv``, and run 020 for ``utilisation_pct``) and release
1.3's (run 016). Sign-off's ``utilisation_pct`` takes the rows' bounding
box as the core. In release 2.0 the rows end at the east bank column
(x = 198.45 um), because its ways stand 0.096 um apart and leave no row
gap to the core's east edge, so that box is 196.29 x 170.64 um
(33,494.9 um2) against the floorplan's 205.632 x 170.640 um, and the
figure is not comparable with release 1.0's. By the specification's
measure (section 5.3) the start is 70.54% against 63.10%.

=============================== ================ ================ ================
Figure                          Release 1.0      Release 1.3      Release 2.0
=============================== ================ ================ ================
die                             221.616 x        221.616 x        209.952 x
                                184.680 um       184.680 um       174.960 um
die area                        40,928.0 um2     40,928.0 um2     36,733.2 um2
die aspect                      1.2000           1.2000           1.2000
``utilisation_pct``             69.04%           69.33%           81.37%
placed cells                    59,367           60,260           62,063
cell area                       10,180.9 um2     10,295.3 um2     10,398.8 um2
setup slack, SS                 +51.1 ps         +38.9 ps         +25.6 ps
hold slack, SS / TT / FF        +13.9 / +9.7 /   +13.9 / +9.7 /   +22.4 / +12.8 /
                                +6.1 ps          +5.6 ps          +5.7 ps
static IR drop, VDD / VSS       1.53 / 1.79%     1.53 / 1.79%     1.55 / 1.82%
power, typical                  264.4 mW         264.4 mW         264.3 mW
wire length                     548,149 um       549,753 um       578,405 um
router, DRC, LVS violations     0, 0, 0          0, 0, 0          0, 0, 0
=============================== ================ ================ ================

The worst drop is at the sampler SRAMs, as in release 1.0, at 10.9 mV on
VDD and 12.7 mV on VSS. The sampler SRAMs stand at release 1.0's places on
the strap pitch (design review, item F3), and the drop is within 0.03
points of release 1.0's. The wire grew by 5.5%, because about 3,600 um2 of
lane logic sits in the bank channels.

The project's checks on the same layout all passed:

.. code-block:: text

   func slow: PASS insertion delay          339.2 ps late, limit 380
   func slow: PASS skew                     20.0 ps over 14930 sinks, limit 60
   func slow: PASS tree pin slew            49.1 ps at clkbuf_leaf_459_clock_root6879/A, 0 of 18890 pins over 60
   PASS hold buffer area         1.64 % of 10399 um2 in 2095 buffers, limit under 7 %
   PASS SLVT share               3.30 % of 62063 cells, limit 28 %
   PASS scan shift: 16 chains, two passes of 946 cycles
   PASS distance                 control 10.77 um, bound 12; other 22.41 um, bound 24; 0 of 14882 registers over, to the nearest cell of each of 8 kinds
   PASS fault flop_far caught at distance

The view check found every timing model within 1 ps of the flat block at
its corner and the plain constraints equal to the project's. The
floorplan check passed its 21 items once it counted the 184 spare
flip-flops apart from the chains (7f09736); before that fix it failed
``scan flops stitched`` with 14,876 of 15,060.

The testbench passed its 15 items on the RTL and 24 gate-level items, with
2,000 candidates and 1,000 training updates per 1,000 cycles. Coverage is
99.8% of lines and 97.5% of branches. Mutants catch 29 of 30: the survivor
is the reset value of lane 5's issue pointer, as in releases 1.2 and 1.3.

Not checked: the SRAMs have typical timing views only, so every path
through them is an estimate at the slow and fast corners, and their inside
is a black box in the GDS. The DRC deck ran on a sample of the die's
windows, as in every earlier sign-off run.
