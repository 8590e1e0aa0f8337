======================================================
Run 016: release 1.3, HIT_CHAIN_DISABLE in metal alone
======================================================

Release 1.3 is a metal-only change on the final database of release 1.2.
It adds ``HIT_CHAIN_DISABLE``, bit 1 of ``ENABLE``, which stops prefetch
hits from starting chains, and moves ``REVISION`` to 3. Every gate is a
spare cell in its place (``flow/metal_eco.tcl``), the RTL change is the
patch in ``eco/release_1_3/``, and the patched RTL is synthesized with the
release script for the equivalence reference only. The figures below are
from commit 321f572 at eight threads unless a line names another commit.

Plan, review and goals
======================

The stage's plan run (``make RELEASE=1.3 metal-eco-plan``) lists the spare
cells that each function takes and every pin change, without routing. The
goals and the frozen table were committed from its first list (eabd688).
The review of the change (design review, section 7) then found that the
equivalence proof pairs registers by name, that the read data net of
``stat_data[1]``, which runs on M4 and M5, would lose its whole wire, and
that three long branches into the read group left about 10 ps of setup
slack. The read term was moved to the register's D pin, the address term
to a group beside the decode, and the proof's copy of the netlist gives
the spare flip-flop its RTL register's name. The goals were set again from
the changed plan (5375d8b), before the stage's first layout run.

================= ======================================= ======== ===================
Function          Spare cells                             Group    Left in the group
================= ======================================= ======== ===================
register          sdfh_0, nand2_0, oai21_0, nand2_1,      g19      5 of 12
                  inv_0, inv_1
chain start gate  aoi21_0                                 g19
address term      nor2_0, inv_0, nor2_1                   g12      9 of 12
read term         aoi21_0, inv_0                          g23      10 of 12
================= ======================================= ======== ===================

Twelve of the 804 spare logic cells are used, 43 pins change, and 30 nets
change, 13 of them new.

Routing
=======

The new nets are held to M2 and M3. The first two layout runs of the stage
stopped at its own comparison of the start and final DEFs
(``flow/wire_diff.py``), and a third was tried. The table gives the three
routings.

===================================================== ============ ================================
Routing                                               Nets changed Layers changed outside V1 to M3
===================================================== ============ ================================
layers set on every changed net                       34           V3 to V6, M4 to M7: nine nets
                                                                   routed anew, their upper wire
                                                                   taken out
layers set on the new nets only                       31           V3 to V5, M4 to M6 (11 nets)
as above, no global routing capacity above M3, the    32           V3 to V5, M4 to M6 (8 nets)
changed nets routed first without timing
===================================================== ============ ================================

The router routes a net anew, all its wire, once its layers are set, so an
existing net that gains a pin cannot be held to M2 and M3. Left free, its
new branch joins the net's wire where it is nearest, on M4 to M6 for long
nets such as the address decode and read strobe, or takes an M4 jog past a
full M2 track. Neither the guides nor routing those nets first changed
that. The second routing is the stage's: the router keeps every sound wire
and takes out only the branches of pins that left a net. Of its 11 nets
above M3, nine are changed nets whose branches join wire there, one is a
neighbour's M4 jog (``_03041_``), and one is the scan net ``_01048_``, whose
M4 patch went with its cut branch. The stage took
11 s, with 1.8 s of detailed routing and no violation, antenna or wiring
fault. The finish stage, GDS and picture took 29 s more.

Sign-off's frozen check against release 1.2's final DEF passed ports,
pins, pin order, outline, placement, base layers and the clock tree (with
the one new sink listed). Its layer items failed as below, and each is in
``signoff/pending``.

====== ======= ======================================================
Layer  Changes What changed
====== ======= ======================================================
M1     28      new or removed V1 vias, counted by their M1 enclosure on
               the cells' pins; no M1 wire segment
V3     10      branches joining wire above M3, or M4 jogs
M4     11      the same branches, and an M4 patch of the scan net
V4, M5 4 each  branches of two address nets, the read strobe and the
               old next state of ``stat_data[1]``
V5, M6 1 each  the branch of the address net ``_28332_``
====== ======= ======================================================

M7 to M9 and their vias are unchanged. The goals came out as follows.

=============== ======== ======== ============================================
Figure          Goal     Measured Note
=============== ======== ======== ============================================
cells_added     0        1        REVISION bit 0's tie-high cell, see below
cells_removed   0        1        REVISION bit 0's tie-low cell
cells_resized   0        0
cells_moved     0        0
nets_rerouted   <= 39    31       the 30 of the plan and one neighbour
=============== ======== ======== ============================================

Cells added and removed
=======================

Release 1.2 counted 972 cells added in sign-off against 976 in its stages.
The four are the open cells of the REVISION tie pairs, which have no
connected pin. A copy of release 1.2's final DEF without those four cells
gave the same 972 (``signoff run --only frozen``). A second copy with only
bit 0's read input moved from its tie-low to its tie-high cell gave 1 cell
added, 1 removed and 0 rerouted nets against release 1.2's own DEF. The
figure counts a cell by its connected pins, so a cell that gains its first
connection counts as added, and one that loses its last as removed.
Release 1.3 moves exactly that connection, so it reads 1 and 1 while the
placement and base-layer items and the stage's own comparison of the
components find no cell changed. Both are listed as faults of the command
in ``signoff/pending``.

Results
=======

The sign-off figures of releases 1.2 (run 015) and 1.3 (``--record`` run
of 321f572, 22.7 min) are compared below.

================================== ===================== =====================
Figure                             Release 1.2           Release 1.3
================================== ===================== =====================
setup slack SS / TT / FF           +50.5 / 140.7 / 190.6 +38.9 / 141.4 / 190.5
hold slack SS / TT / FF            +13.9 / 9.7 / 5.8     +13.9 / 9.7 / 5.6
IR drop VDD / VSS                  1.53 / 1.79 %         1.53 / 1.79 %
clock insertion SS, skew SS        318.6, 17.2 ps        318.6, 17.2 ps
clock sinks                        14,929                14,930
placed cells, cell area            60,260, 10,295 um2    60,260, 10,295 um2
power                              264.40 mW             264.40 mW
================================== ===================== =====================

The worst setup path is now the read of ``stat_data[1]``: from the address
register through the read multiplexer to the new AOI21 and inverter at the
register's D pin, 38.9 ps at the slow corner. The two gates cost about 39
ps of it. The clock report gives the spare flop an arrival of 310.0 ps late
at the slow corner, on ``clknet_leaf_482``, 0.7 um from the flop that set
its place, and no flop group's mean arrival moved by more than 0.1 ps.

``SIGNOFF OPEN burgee_pf_1_3: 27 passed; open: frozen, goals``. The bench
passed 15 of 15, gate-level runs 24 of 24, equiv and rtl 6 of 6 each,
coverage 99.8 % of lines and 97.5 % of branches, and 29 of 30 mutants were
caught. The survivor is the reset value of lane 5's issue pointer, which
orders two slots that are ready in the same cycle after a reset; the
interface gives no such order, and the same mutant survived in run 015.

Checks
======

The spare check passed with its new item, and caught a used cell left on
its tie net:

.. code-block:: text

   PASS tied             1784 inputs tied, faults 0
   PASS outputs          792 outputs, 0 connected
   PASS used             12 spare cells used in 3 groups, 43 pin changes, faults 0
   PASS revision pairs   REVISION reads 3 (0:u_high 1:u_high 2:u_low 3:u_low), pairs abut, expected 3
   PASS dont_touch       946 cells and tie nets, 0 without
   PASS fault used_tied caught at used

The equivalence checker proved the release 1.3 netlist equal to the patched
RTL in 12.7 s, with ``spare_g19_sdfh_0`` renamed in its copy of the netlist
to ``u_config.hit_chain_disable$_SDFFE_PP0P_``, the name that synthesis
gives the register (``flow/spare_names.py``). Without the rename the proof
had ended undecided after 20 minutes in the review. Sign-off's equiv and
rtl checks paired the register unaided.

The scan shift check passed on all 16 chains. Chain 12 holds 931 flops
with the spare flop between ``u_config.degree[0]`` and
``u_ingress.observation_core[2]``, and now inverts, so six chains invert.

In the four-state simulator the patched testbench passed all 13 runs and
the four-state check on the patched RTL, and the reset, registers,
hit_chain_disable and workload runs on the release 1.3 netlist (2000
candidates and 1000 updates per 1000 cycles). Release 1.2's testbench
failed its reset run on the release 1.3 netlist with 14 failed checks, each
a read of ``REVISION`` that returned 3. Each new check of the
hit_chain_disable run failed on planted faults in copies of the RTL (the
bit ignored, applied to demand misses, not cleared by reset, applied to
training or feedback, the write taking effect an observation early or
late). A one-cycle delay of the bit into the dispatcher passes every run,
since it cannot be seen at the ports.

What failed on the way
======================

The stage's first two runs stopped at its layer guard, as the routing table
gives, and the guard now stops only on a changed cell or supply wire and
reports the layers. The first plan would have lost the read data net's M4
and M5 wire and failed the proof, as the review found. A sign-off function
run and the four-state check started together raced on the patched sources
and both stopped; they passed when run one after the other.

Not checked
===========

The effect of the new wires on crosstalk is not judged, as before. The
bottom enclosures of the new V1 vias were not measured against the pin
shapes, so whether they widen any M1 shape is not known.
