=========================================
Run 022: release 3.0 layout at 833 ps
=========================================

Release 3.0 builds release 2.0's RTL through the whole flow at 833 ps on
release 2.0's outline, with the plan of the specification, section 6.2:
synthesis at 833 ps, the floorplan and stages of release 2.0, and the hold
delay of ``obs_valid`` and ``obs_data`` placed at their port buffers
before hold repair. The build is ``make RELEASE=3.0 final`` at a6fc92f,
eight threads, 1 min 6 s to global routing and 51 s from there to the GDS.

Layout
======

Synthesis at 833 ps gave 49,842 cells (50,224 at 909 ps) with 2.85% SLVT.
The placed design was 274.5 ps short in the flow's own view, on paths that
the netlist made for 833 ps brings into placement unrepaired: a bank's
input register to a lane's request register over 446 um, and the lane
queues' counts into each other's (580 ps of logic). The repair behind the
tree took the worst slack to -52.9 ps and global routing to -28.7 ps. The
figures of each stage are below.

=============================== ================== ==================
Figure                          Release 2.0        Release 3.0
                                (909 ps, run 018)  (833 ps)
=============================== ================== ==================
cells after synthesis           50,224             49,842
placed cells                    55,472             54,910
worst slack, placed             +17.3 ps           -274.5 ps
SLVT share, placed              6.5%               8.9%
late insertion, tree stage      349.2 ps           324.5 ps
worst slack after repair        +2.9 ps            -52.9 ps
port hold pads                  none               228
global route overflow           0                  0
worst slack, global route       +22.9 ps           -28.7 ps
router violations               0                  0
worst slack, final (flow)       +22.2 ps           -10.3 ps
worst hold slack at FF, final   +6.6 ps            +8.9 ps
=============================== ================== ==================

The flow's own slack counts ``scan_en`` in the func mode, which the flow
leaves free behind the tree so that its paths get hold repair, at its
450 ps budget into the clock gates' test enables. Sign-off holds
``scan_en`` at 0 in the func mode. At global routing 102 of the 108 late
register buses were such ends (-31.4 ps at a lane queue's clock gate), and
the other six were ``u_training.read_useful`` (-12.7 ps), four ingress
packet bits behind ``stat_ready`` (-2.9 ps) and one queue count behind
``cand_ready[0]`` (-0.3 ps). Timed as sign-off times it, with
``make RELEASE=3.0 path-classes``, the final layout has +8.4 ps at the
slow corner, +89.3 ps at the typical and +133.7 ps at the fast, and hold
+24.0, +14.0 and +8.9 ps. Sign-off's slack check at a6fc92f read +12.4 ps
of setup and +8.8 ps of hold (``signoff run --only slack,electrical``).

The closest paths are ``stat_ready`` into the ingress packets:

.. code-block:: text

   0.5000    0.8037 ^ input external delay
   0.0259    0.8378 ^ input6368/Y (BUFx3_ASAP7_75t_SL)
   0.0284    0.8662 ^ remap13778/Y (OA21x2_ASAP7_75t_SL)
   0.0212    0.8873 ^ hold14624/Y (BUFx2_ASAP7_75t_L)
   ...
   0.0379    1.0044 ^ _65515_/Y (AO32x1_ASAP7_75t_L)
   0.0231    1.0275 ^ hold14631/Y (BUFx2_ASAP7_75t_L)
             1.0276   data arrival time
             0.0124   slack (MET)

The tree stage's repair put no hold buffer at a head packet D pin and one
at a tail packet D pin, as planned (design review, item G2). The routing
stage's repair put 10 at head and 62 at tail D pins, and one more on the
pop itself, which is what is left of the plan's 21 ps at the head. The
picture (``doc/layout_3_0.png``) shows the lane logic spread as in release 2.0, into the three
western bank channels.

Other tries
===========

Two more builds were made in folders of their own and dropped.

Top-up of the port pads at global routing. The same padding was run again
before the routing stage's hold repair, at the end of each port's chain
(60 pads). The D pin buffers stayed (2 at the head, 65 at the tail) and
the final slack read +7.4 ps, timed as sign-off times it. A session that stopped the routing stage
before its hold repair found such a buffer (``hold13809`` at
``tail_packet[43]``) already there, so these come from the stage's design
and setup repair and not from the padded inputs' hold. They are named
like hold buffers but are not in the hold lists: 31 such cells stand in
the final layout (47 in release 2.0's), about 3 um2, which the cell
check's hold share leaves out.

No full adders. The view check found the slow corner's timing model
9.5 ps short of the flat block on ``cand_ready[1]``'s setup (73.67 against
64.18 ps), 5.3 ps short on ``cand_ready[0]``, and 4.6 and 2.2 ps short on
``cand_ready[1]`` at the typical and fast corners. The flat block's worst
path runs twice through a full adder's CON-to-SN arc (``FAx1``); with that
arc disabled, the flat figure drops by 9.6 ps to the model's, so the model
writer leaves such arcs out.
Synthesis without ``FAx1`` gave a model-friendly netlist, but
``cand_ready`` into the lane 4 queue count then missed by 33.0 ps (296 ps
of logic, 51 ps of wire over 167 um), so the full adders stay and the
view check's miss is listed.

Not checked
===========

The placed slack was not judged against release 2.0's floorplan at
833 ps with release 2.0's netlist, since synthesis at 833 ps was part of
the plan. The 14 ps placement noise of run 018 was not measured again.
