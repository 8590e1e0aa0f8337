======================================
Run 026: release 3.1 layout at 833 ps
======================================

Release 3.1 is release 3.0's RTL with every ready input on the last
multiplexer before its registers (specification, section 6.3), built with
release 3.1's flow (run 025) at 833 ps on release 2.0's outline. The
layout kept is ``make RELEASE=3.1 final`` at 640f0dd, eight threads, about
2 min 30 s from synthesis to the GDS. Synthesis gave 51,402 cells (release
3.0: 49,842), since every register behind a ready input now has a next
state for each ready value.

Builds
======

Seven builds of the 3.1 RTL were made in this run. The faults behind the
first five are rows H1 to H3 and L1 to L4 of the design review, section 10.

===== ================================================ ===================================
Build Change                                           Outcome
===== ================================================ ===================================
1     first patch, one 2-bit select for slot 0 and 1   stopped at placement when the review
                                                       came (H1 to H3)
2     selects split, select indexed by the ready       stopped after synthesis: a shifter
                                                       of six gates behind ``cand_ready``
                                                       (L1)
3     select as a decoded AND-OR                       stopped in the tree stage's pads
                                                       (RSZ-3017, L2)
4     pads behind the kept port buffer                 flow +28.1 ps; view check 2.3 to
                                                       4.5 ps apart on ``scan_in[8]`` and
                                                       ``[9]`` (L3)
5     scan inputs' buffers at their pins               stopped in the routing stage's pads
                                                       (RSZ-3017, L2)
6     pads behind the last kept cell of the chain      flow +17.2 ps, sign-off +20.7 ps;
                                                       34 hold buffers at tail packet D
                                                       pins (L4)
7     pads checked in both modes                       kept: flow +34.7 ps, sign-off
                                                       +36.0 ps, 12 D pin buffers
===== ================================================ ===================================

Two more builds from build 7 were dropped. Pads added before setup repair
at the tree stage and after it on the global routes gave +6.3 ps in the
flow and 26 buffers at the tail D pins. A spare plan that kept 3 um of each
distance bound instead of 2 (for the spare check's miss below) gave
+15.5 ps and put ``u_output.record_valid[1]`` 14.80 um from its nearest
spare cell of a kind. The same RTL thus gave final slacks of +6.3 to
+34.7 ps in the flow between builds that differ in a few cells before the
tree, which is the placement noise of this block at 833 ps.

Figures
=======

The figures of the kept build are below against release 3.0's (run 022).
Release 3.1's figures are the flow's func mode with ``scan_en`` at 0.

=============================== ================== ==================
Figure                          Release 3.0        Release 3.1
=============================== ================== ==================
cells after synthesis           49,842             51,402
placed cells                    54,910             57,153
worst slack, placed             -274.5 ps          -31.2 ps
SLVT share, placed              8.9%               10.6%
worst slack after tree repair   -52.9 ps           +5.3 ps
port hold pads, tree stage      228                112
global route overflow           0                  0
worst slack, global route       -28.7 ps           +24.3 ps
port hold pads added on routes  none               20
router violations               0                  0
post-route ECO cells            194                none needed
worst slack, final (flow)       -10.3 ps           +34.7 ps
hold, final, slow / fast        +24.0 / +8.9 ps    +18.3 / +8.5 ps
shift hold, final, slow / fast  not reported       +18.3 / +8.5 ps
hold buffers (cell check)       2.01%              1.69% (2,189)
SLVT share (cell check)         8.81%              4.47%
buffers at packet D pins        74                 12 (tail)
=============================== ================== ==================

Timed by class with ``make path-classes`` on the final layouts (the flow's
parasitics, one corner a session), the closest register bus of each class
is below.

=========================== ===================== =====================
Class                       Release 3.0           Release 3.1
=========================== ===================== =====================
ready inputs                +8.4 ps (21 buses)    +34.3 ps (6 buses)
rest (output multiplexer)   +33.4 ps              +37.3 ps
region read into the lane   +51.1 ps              +40.1 ps
chain step grant loop       +51.8 ps              +41.7 ps
SRAM-launched               over 60 ps            +49.1 ps
port outputs                +45.9 ps              over 60 ps
=========================== ===================== =====================

The closest ready path is ``stat_ready`` into ``u_ingress.tail_packet``:
the port and its buffer, the select's decode and two AND-OR gates and the
reset gate, 91 ps of logic and 93 ps of buffers.

Checks
======

The view check passed at every corner with every arc within 1 ps of the
flat block (``cand_ready[1]`` +0.20 ps at the slow corner). The RTL proof
against release 3.0 and the netlist proof passed, and the bench passed its
15 runs on the RTL. The clock check read 335.0 ps of insertion, 13.4 ps of
skew and 52.8 ps of tree slew at the slow corner, the cell check 1.69% of
hold buffers with every name and list in agreement, and the name check's
fault copy failed on both faults. Scan shift, the floorplan check and the
spare fault copies passed.

The spare check failed on one register: ``u_output.record_valid[1]``
stands 12.61 um from its nearest spare buffer, against 12 um. It was within
the plan's 10 um at the spare stage and was moved by the repairs behind the
tree. The 3 um plan margin above moved it further (14.80 um). The row
``release_3_1/check-spares/distance`` stands in ``signoff/pending``.

Of the 12 hold buffers at tail packet D pins, 4 come from the tree stage's
repair and 8 from the routing stage's. The pads of ``obs_data`` meet 14 ps
at their port buffers in both modes, and setup repair then speeds up the
select's AND-OR gates that the pads' paths share with ``stat_ready``.
Release 3.0 had 74 such buffers at head and tail.

Not checked
===========

The noise of placement was seen across the builds above, not measured
with a fixed netlist and moved macros as in run 018.
