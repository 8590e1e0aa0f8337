=================================================
Run 006: scan chains along the clock leaves, ECO
=================================================

Run 005 used 7,010 hold buffers. The cell check now classes each by the
pins that it finally drives: scan inputs alone, any SRAM pin, or
functional logic. The table below gives the counts.

=============== ===================== ===================== ================
Class           Six lanes, run 004    Eight lanes, run 005  This run
=============== ===================== ===================== ================
scan shift      4,985                 5,943                 843
SRAM inputs     91                    132                   140
functional      830                   935                   964
total           5,906                 7,010                 1,947
area share      5.19%                 5.39%                 1.57%
=============== ===================== ===================== ================

The hold slack of every scan input was read on the six-lane database of
run 004 at the clock tree stage, before hold repair. Of 11,905 links
between two flops, 7,258 joined flops on
different clock leaves and 4,647 flops on the same leaf. Every link under
the 8 ps hold margin (3,215 of them) joined two leaves, and no link within
one leaf had less than 8.0 ps. A link within a leaf sees no skew, while one
between leaves sees the difference of their arrivals, and the chains, cut
by location before the tree existed, crossed between leaves at most links.

The fix is a stage after the tree that stitches the chains again. Flops are
grouped by the net on their clock pin, the groups are cut into 16 strips
of equal flop count from west to east, and each chain runs north through
the leaves in the west of its strip and back south through those in the
east, flop to nearest flop within a leaf. Links across leaves fell from
9,391 to 1,290 (1,294 leaves), and the scan-path hold buffers from 5,943 to
843. The SRAM and functional classes stay where they were. The rebuilds
that followed, with the grid of run 007, gave 9,116 and 1,217 links.

The routed layout then missed hold at the fast corner by 0.8 ps on the
extracted wires. The new post-route ECO stage, which judges the routed
database on extracted parasitics with margins of 5 ps for setup and 3 ps for
hold, added 104 hold buffers with every other cell locked, routed 196 nets
again and left no router violation.

=============================== =========== ===========
Figure                          Before ECO  After ECO
=============================== =========== ===========
worst setup slack, slow         +43.2 ps    +43.2 ps
worst hold slack, slow          +28.7 ps    +28.8 ps
worst hold slack, fast          -0.8 ps     +10.0 ps
slew, load and fan-out misses   0           0
router violations               0           0
=============================== =========== ===========

A later rebuild with the power grid of run 007 needed no ECO change: the
stage recorded its figures, found nothing under its margins and passed the
database through. Both branches of the stage have therefore run.

The figures are from the working tree between commits 7ca7b24 and 2c5549c,
at eight threads. The whole sign-off was not run on this layout.
