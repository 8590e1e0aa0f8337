============================================================
Run 029: release 3.1 with the packet D nets held from repair
============================================================

Run 026's layout of release 3.1 left 12 hold buffers at the tail packets'
D pins, 4 from the tree stage's hold repair and 8 from the routing stage's,
and 4 head packet D pins behind cells that setup repair had rebuilt (2
inverters and 2 AND-OR gates outside the select). Two attempts with more
port pads had not cleared them (run 026). Timed on run 026's final layout,
every one of the 12 buffers had 24 to 37 ps of hold slack at the fast
corner through it, and each path's worst hold start was its ``obs_data``
bit, so the buffers were put in by the stages' repairs on their estimates
and not needed at the end.

The repairs behind the tree put the missing hold delay at the first net of
the path where setup allows it, and the packet's D net has setup slack to
give while the pop's own nets do not. The third attempt therefore holds the
D nets of ``u_ingress.head_packet`` and ``u_ingress.tail_packet`` from
buffering (``set_dont_touch`` on each net) while the repairs of the tree
stage, the routing stage and the post-route ECO run, and frees them after.
Hold delay for ``obs_data`` then goes on its own branch ahead of the
select. It is release 3.1's setting (``unbuffered_d_cells``), and releases
1.0 to 3.0 rebuilt byte for byte with the flow change (``make
check-releases`` on the kept builds).

The layout is ``make RELEASE=3.1 final`` at 23c2b9e, eight threads, from
the same synthesis and placement as run 026: every stage up to the clock
tree gave the same figures. Two builds in separate folders gave the same
final DEF and netlist (f99c5128... and b288d816...).

Figures
=======

The figures of this build are below against run 026's. Both are the
flow's func mode with ``scan_en`` at 0.

=============================== ================== ==================
Figure                          Run 026            Run 029
=============================== ================== ==================
worst slack, placed             -31.2 ps           -31.2 ps
worst slack after tree repair   +5.3 ps            +19.8 ps
port hold pads, tree stage      112                111
hold buffers, tree stage        1,437              1,406
global route overflow           0                  0
worst slack, global route       +24.3 ps           +22.0 ps
port hold pads added on routes  20                 1
hold buffers added on routes    756                822
router violations               0                  0
post-route ECO cells            none needed        none needed
worst slack, final (flow)       +34.7 ps           +32.4 ps
hold, final, slow / fast        +18.3 / +8.5 ps    +21.2 / +9.3 ps
hold buffers (cell check)       1.69% (2,189)      1.71% (2,226)
SLVT share (cell check)         4.47%              3.46%
packet D pins behind a buffer   12 (tail)          0
packet D pins off the select    16                 0
=============================== ================== ==================

The cell check now requires that each of the 150 packet registers' D pins
is driven by a synthesized cell that is not a buffer, inverter or delay
cell. On this layout every one is driven by its AND-OR gate in
``u_ingress.u_queue_select``. On run 026's final layout the same check
fails with 16 of 150 registers, and on the check's faulty copy with one
buffer put at ``u_ingress.head_packet[0]``'s D pin.

Timed by class with ``make path-classes`` (the flow's parasitics, one
corner a session), the closest register bus of each class is below.

=========================== ===================== =====================
Class                       Run 026               Run 029
=========================== ===================== =====================
ready inputs                +34.3 ps              +39.0 ps
rest (output multiplexer)   +37.3 ps              +36.4 ps
region read into the lane   +40.1 ps              +32.3 ps
chain step grant loop       +41.7 ps              +47.8 ps
SRAM-launched               +49.1 ps              +40.9 ps
port outputs                over 60 ps            +50.6 ps
=========================== ===================== =====================

The closest ready path is still ``stat_ready`` into
``u_ingress.tail_packet``, 4.7 ps further from failing than in run 026.
The closest path is now ``gen_lane[0].u_lane.expand_line`` into its lane
queue's count (+32.3 ps), which this change did not touch. Its figure moved
with the repair of the other paths, as in the builds of run 026.

The spare check passed: every control register stands within 10.88 um of
a spare cell of each kind (bound 12 um) and every other register within
23.03 um (bound 24 um). Run 026's miss on ``u_output.record_valid[1]``
(12.61 um) came from cells that the repairs behind the tree moved, and is
gone with this layout, so its row left ``signoff/pending``.

One hold buffer still stands on the pop's path. Setup repair on the
global routes rebuilt the AND-OR term of ``tail_packet[62]`` that takes
``obs_data[62]`` into an AO22 (``remap10289``) outside the select module,
which the pop's select also passes through, and the hold repair then put
``hold13050`` between that gate and the select's last gate. It costs the
pop's path to that bit 22.7 ps (+39.1 ps left). A walk of the layout found
no other hold cell in both ``stat_ready``'s fan-out cone and the packets'
fan-in cone.

Not checked
===========

The change was not reviewed by a second reader. No other setting was tried
against it, and the placement noise of run 026 applies to its figures.
