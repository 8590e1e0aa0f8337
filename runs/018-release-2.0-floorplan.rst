===========================================
Run 018: release 2.0, floorplan and layout
===========================================

Release 2.0 builds release 1.3's RTL through the whole flow on a die of
209.952 x 174.960 um (36,733.2 um2, aspect 1.2000), a tenth smaller than
release 1.0's 221.616 x 184.680 um. The stages are release 1.0's, with the
outline and the bank way pitch from ``flow/settings_2_0.tcl`` and one new
stage, ``flow/spare_groups.tcl``, which plans and places the spare groups
on the legal placement before the clock tree. The plan is the
specification's section 6.1. The figures below are at eight threads.

Plan and review
===============

The outline takes the most rows (632) that the area goal allows at 1.2 to
1. The regions keep release 1.0's places: the bank field keeps its
128.4 um, and the west side loses 11.7 um of width and the whole block
9.72 um of height. The floorplan stages were run once to check the macro
places, and the plan was then reviewed before any cell was placed (design
review, section 8). The review found that the floorplan check would fail on
the bank ways off the row grid (F1), that the grant loop of the chain
step's cycle 2 binds only if placement keeps the lanes' request registers
near the banks (F2), and that moving the sampler SRAMs to the M4 track grid
nearly doubled their drop (F3), besides four wrong figures. The macro grid
went back to 2.16 um for every macro but the upper bank ways, and the check
and the text were mended.

Layout runs
===========

Two layout runs went to detailed routing. In run A the two ways of each
bank column abutted (42 um apart). Routing stopped with 20 violations, 16
of M4 spacing and 4 shorts, all on the wires to the upper ways' lowest
pins, which stood 0 to 0.048 um above the lower way's M4 obstruction:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_015769_ inst:gen_bank\[0\].u_bank.gen_way\[0\].u_sram.u_macro
           bbox = (88.2860, 44.1600) - (88.3100, 44.2080) on Layer M4

In run B the ways stand 42.096 um apart, two M4 tracks more than their
height, which leaves 2.30 um between the bank rows. That run routed with no
violation. The figures of both runs are below.

=============================== ================ ================
Figure                          Run A            Run B
=============================== ================ ================
bank way pitch                  42.000 um        42.096 um
placed cells                    55,514           55,472
utilization after placement     75.53%           75.52%
west side density               57.2%            57.3%
worst slack, placed             +2.9 ps          +17.3 ps
spare groups                    89               92
late insertion, tree stage      344.3 ps         349.2 ps
worst slack after repair        -50.2 ps         +2.9 ps
global route overflow           0                0
worst slack, global route       -28.1 ps         +22.9 ps
total negative slack            -204.3 ps        0.0 ps
worst hold slack at FF, route   +9.0 ps          +9.2 ps
router violations               20               0
worst slack, final (flow)       not reached      +22.2 ps
worst hold slack at FF, final   not reached      +6.6 ps
=============================== ================ ================

The placed slack moved by 14 ps between two runs whose only change was
0.096 um in the upper ways' places, so placement alone does not tell the
two floorplans apart. Run A's negative slack at global routing was on the
flow's own view of ``scan_en``, which the flow leaves free in the func mode
behind the tree so that its paths get hold repair: ``scan_en`` at its 450 ps
budget through its buffer tree to clock gates in the lanes' filters and the
banks (-33.7 ps at ``gen_lane[0].u_lane.u_queue.gen_entry[0].u_gate``).
Sign-off holds ``scan_en`` at 0 in the func mode. The only other path under
+30 ps was ``stat_ready`` into the ingress queue (-5.5 ps).

Paths of run B
==============

At placement the closest paths were a lane's region read into its
candidate queue and the grant from training's insertion head through the
bank arbiters to the lanes, the two kinds that were closest in release
1.0 (review item F2). Placement put every lane's ``request_valid`` at
x = 153 to 156 um, in the middle of the bank field, and the lane queues at
x = 47 to 95 um.

.. code-block:: text

   end                                        start                                slack  logic  buffer  wire   length
   gen_lane[1].u_lane.u_queue.write_pointer   gen_lane[1].u_lane.expand_line        17.3  348.2  285.9   150.3  233.4
   gen_lane[4].u_lane.request_tag             u_training.u_insert_queue.head_data   17.5  445.1  191.3   143.9  246.1
   gen_lane[2].u_lane.u_queue.entry_count     cand_ready                            34.3  317.0   38.5    51.8   90.5

At global routing the closest paths were the ports' ready inputs, with
the tree's skew counted:

.. code-block:: text

   u_ingress.tail_packet                      stat_ready                            13.0
   u_ingress.head_packet                      stat_ready                            14.1
   gen_lane[0].u_lane.u_queue.entry_count     cand_ready                            29.6

Placement spread the lanes' logic as planned: each lane's filter and part
of its slots stand in the three western bank channels, and the candidate
queues stay in the west side and the westmost channel
(``doc/layout_2_0.png``).
