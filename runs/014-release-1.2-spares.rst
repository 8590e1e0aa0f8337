==================================================
Run 014: release 1.2, spare cells and REVISION ties
==================================================

Release 1.2 is a base-layer revision on the routed database of release
1.1. It places 67 spare groups across the block and reads ``REVISION`` = 2
from four tie cell pairs that a change of metal alone can switch. The RTL
and testbench changes are the patches in ``eco/release_1_2/``, applied after
release 1.1's. ``make RELEASE=1.2`` synthesizes the patched RTL with the
release script, takes the fill out of release 1.1's final database, patches
the read mux cone, places the spare groups and the open tie cells, and runs
release 1.1's repair and finish stages. The figures below are from commit
fd3066b at eight threads unless a line names another commit.

Plan and goals
==============

The spare plan (``flow/spare_plan.py``) and the cone comparison were run on
release 1.1's final DEF and synthesis before any layout run of release 1.2,
and the goals and the frozen table were committed from them (e3821e0). The
comparison takes the revision tie cells as leaves of the cones, so that the
read mux of all four ``stat_data`` bits changes, not only the two whose
value changes.

.. code-block:: text

   register and macro pins compared      32614
   changed against released synthesis        4
   changed against the layout                4
   layout nets shared, proved exactly      199
   cells to add                            101
   leaf cells u_config.u_revision.* taken        4
   leaf cells that no cone reads             4

The removed gates were worked out from the patch before the run (81, 21 of
them release 1.1's patch of bit 0), and the stage removed exactly those.

Layout
======

From the patched sources to the finished database took 58 s in the clean
build of run 014: synthesis 5 s, cone comparison 21 s, fill removal 2 s,
cone patch 8 s, spare plan and spare stage 15 s, repair 4 s and finish 5 s.
The GDS and picture followed 19 s later. The stage reports give:

.. code-block:: text

   == 7_1_unfill       fill cells taken out           298262
   == 7_2_eco_patch    cells added 101, removed 81, nets routed again 322, router violations 0
   == 7_3_spares       spare groups 67, spare cells 871, inputs tied 1809
                       worst group move from plan 1.79 um, worst cell from group centre 8.88 um
                       revision tie cells added 4, router violations 0, antenna violations 0
   == 7_4_eco_repair   slack met the stage's margins, no change

The four revision tie pairs stand side by side in the configuration area
(x 35.9 to 37.0 um, y 45.9 to 50.5 um). The post-route repair found nothing
to do, so no hold buffer was added.

Results
=======

The sign-off figures of releases 1.1 and 1.2 are compared below. Release
1.1's come from the clean run of 0e64035 (run 014, byte-identical to run
013), release 1.2's from the sign-off run of fd3066b with ``--record``.

================================== ===================== =====================
Figure                             Release 1.1           Release 1.2
================================== ===================== =====================
setup slack SS / TT / FF           +49.0 / 141.5 / 190.2 +50.5 / 140.7 / 190.6
hold slack SS / TT / FF            +13.9 / 9.7 / 5.4     +13.9 / 9.7 / 5.8
IR drop VDD / VSS                  1.53 / 1.79 %         1.53 / 1.79 %
clock insertion SS, skew SS        318.7, 17.2 ps        318.6, 17.2 ps
hold buffers, share of cell area   2,068, 1.65 %         2,068, 1.63 %
SLVT share of placed cells         7.61 % of 59,365      7.50 % of 60,260
placed cells, cell area            59,365, 10,181 um2    60,260, 10,295 um2
synthesized cells                  49,774                49,947
================================== ===================== =====================

Sign-off's frozen check against release 1.1's final DEF passed (7 of 7),
and its figures stand against the goals as follows.

=============== ======== ========
Figure          Goal     Measured
=============== ======== ========
cells_added     <= 980   972
cells_removed   <= 90    81
cells_resized   <= 20    0
cells_moved     0        0
nets_rerouted   <= 600   612
=============== ======== ========

The stages added 976 cells: 97 gates and 4 tie cells of the cone patch,
the 4 open tie cells and the 871 spare cells, all of which the frozen
check's own cell list of the final layout holds. Its figure is four fewer,
and the four were not identified. The rerouted nets are 168 new (the patch's
101 and the 67 tie nets), 81 gone with the removed gates and 363 with
changed wires, against 470 foreseen. A comparison of the nets' wiring
between the stage databases showed that the patch stage rebuilt 33 nets
that it did not touch, and the spare stage about 120, most of them beside a
new spare cell.

Three placements of the groups were tried against that goal, each changing
the plan or the stage, not the goal:

======================================================= ===============
Placement                                               nets_rerouted
======================================================= ===============
65 groups on any free lattice point                     636
67 groups on points with 6.3 um of free sites nearby    631
the same, with one free site beside every spare cell    612
======================================================= ===============

The goal stays missed and is listed in ``signoff/pending``. The router
repairs its own new wires by taking up neighbouring ones, and neither
dont_touch nor the wire type keeps it from doing so.

The spare check passed on the final layout and caught each of its four
faults at the item concerned:

.. code-block:: text

   PASS groups                   67 groups, as planned (871 cells)
   PASS kinds                    67 groups, 0 not of the 13 cells; 0 other spare cells
   PASS tied                     1809 inputs tied, faults 0
   PASS outputs                  804 outputs, 0 connected
   PASS revision pairs           REVISION reads 2 (0:u_low 1:u_high 2:u_low 3:u_low), pairs abut, expected 2
   PASS dont_touch               946 cells and tie nets, 0 without
   PASS distance                 control 12.18 um, bound 14; other 23.97 um, bound 26; 0 of 14881 registers over
   PASS fault group caught at groups
   PASS fault untied caught at tied
   PASS fault loaded caught at outputs
   PASS fault revision caught at revision

The equivalence checker proved the release 1.2 netlist equal to the patched
RTL in 12 s. It counts the 134 spare flip-flops among the netlist's
registers (15,219 against 15,085) and drops them with the spare gates, fill
and taps, since no compared point reads them. The scan shift check passed
on all 16 chains of 929 and 930 flops, and the chain trace counts the 134
spare flip-flops apart, in no chain.

In the four-state simulator the patched testbench passed all 13 runs on the
patched RTL, and the reset and workload runs on the release 1.2 final
netlist (2000 candidates and 1000 updates per 1000 cycles). Release 1.1's
testbench failed its reset run on the release 1.2 netlist with 14 failed
checks, each a read of ``REVISION`` that returned 2 where it expected 1.
Sign-off's gate-level group ran every run of the patched testbench on the
release 1.2 netlists (24 of 24).

What failed on the way
======================

The first frozen check failed twice. The spare flip-flops counted as cells
added to the clock tree, though their clock pins are tied low, and the
entry ``FILLER_*`` matched no change, because the placement item does not
judge fill. The flip-flops were listed under ``except`` with a reason and
the fill entry was taken out. The goals were left as set.

The first search for the tie pairs' place stepped 5 um in rows that are
0.27 um apart, so no row matched and the stage stopped. It now steps by
whole rows.

The first whole ``make signoff`` on a clean checkout of 0e64035 was run in
a folder with no locked limits beside it, so the lock check did not apply.
Releases 1.0 and 1.1 gave ``SIGNOFF PASS`` (28 and 29 passed), with their
final DEFs and netlists byte-identical to run 013's. Release 1.2 failed the
parasitics, power and IR checks, because the stages created the revision
tie cells under their plain names while the database keeps the brackets of
every flattened name escaped, so the DEF's nets named cells that its
component list did not. The record check failed too, since
``runs/signoff.csv`` had no row for release 1.2. Commit fd3066b creates the
cells with escaped names, and the sign-off run of fd3066b with ``--record``
gave ``SIGNOFF OPEN burgee_pf_1_2: 28 passed; open: goals`` and wrote the
row.

CI
==

``.ci/run`` on a fresh clone of fd3066b with an empty HOME passed 21 steps
in 26.7 min, while the record run above shared the machine. Release 1.1's
placement, routing, slack and electrical checks run only in ``make
signoff``; in CI it runs the frozen check alone, and release 1.2's layout
checks cover the same layout with its spare cells. The early check of
release 1.0's placed design runs only by hand (``make early``).

Not checked
===========

A metal-only fix that uses the spare cells was not made, so the clock
change that joining a spare flip-flop to a clock leaf brings is an
estimate. The distance bound is taken to a group's centre, and a group's
flip-flops can stand up to 8.9 um from it. The frozen check's cells_added
figure is four below the cells counted in the stage reports, and the
difference was not traced.
