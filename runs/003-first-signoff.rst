==================================
Run 003: first whole sign-off run
==================================

Commit 5d202cb was built from the placed database to GDS (clock tree,
timing and hold repair at both corners, global and detailed routing, filler,
final views) and the whole sign-off ran on it with ``--record``. It ended in
SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels,
faults and record not applicable. The run took 15 min on 8 cores. The
verdict lines were as follows.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 186 s
   PASS  clocks       10 of 10 items passed, 544 s
   PASS  electrical   13 of 13 items passed, 179 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  ir           2 of 2 items passed, 743 s
   PASS  drc          3 of 3 items passed, 828 s
   PASS  lvs          7 of 7 items passed, 263 s
   PASS  gatesim      24 of 24 items passed, 753 s
   PASS  mutants      2 of 2 items passed, 896 s
   PASS  coverage     3 of 3 items passed, 722 s
   SIGNOFF PASS burgee_pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the run are listed below, next to the figures of the
placed design of run 002.

============================== =============== ===============
Figure                         Run 002, placed Run 003, routed
============================== =============== ===============
setup slack, SS                +70.0 ps        +31.4 ps
setup slack, TT                not run         +130.2 ps
setup slack, FF                not run         +179.4 ps
hold slack, SS / TT / FF       not run         +24.4 / +13.7 / +7.9 ps
setup slack, shift, SS         not run         +899.2 ps
clock insertion, SS            ideal           328.1 ps
clock skew, SS                 ideal           13.9 ps
clock-pin slew, TT             ideal           30.3 ps
hold buffers                   none            5.19% of cell area
SLVT share                     6.1%            0.65% of cells
placed cells                   45,436          52,909
cell area                      6,759 um2       8,698 um2
utilization (sign-off count)   67.0%           72.7%
IR drop, VDD / VSS             not run         2.47% / 2.70%
power, workload, typical       not run         251.5 mW
router violations              not run         0
DRC violations                 not run         0
============================== =============== ===============

The insertion, skew, tree-pin slew, hold-buffer and SLVT figures come from
the project's own checks (``make check-clock`` and ``make check-cells``) on
the same layout. They passed at every corner and in both modes, as did the
view check and the scan shift check on every chain.

Three faults were mended in the back end before this run. A placed trunk of
two BUFx24 from the corner to the die centre took 150 ps at the slow corner
and left gated nets with 210 ps of slew and 63 ps of skew, so the tree is
built from one root at the port instead. Neighbouring SRAM backs 0.01 to
0.034 um apart gave 16 router spacing violations, and are now 0.072 um
apart. VDD drop was 3.01%, and M5 straps over the SRAMs at a third of the
core pitch took it to 2.47%.

The narrowest margins are hold at the fast corner (+7.9 ps) and the VSS drop
(2.70% against 3%). The DRC deck ran on 80 of the die's 396 windows, the
SRAMs are black boxes in the GDS, and the SRAM timing views are typical
only, so paths through them are estimates.

Each of the project's own checks was seen to fail once on a bad input
while it was written, as listed below. None of these inputs is kept.

================== ==========================================================
Check              Bad input and result
================== ==========================================================
floorplan          a bank way turned to R180 in a copy of the placed DEF:
                   "FAIL macro orientation"; ``clk`` moved to y = 150 um:
                   "FAIL pin sides", "FAIL clock pin southernmost"
clock report       a tree built without the buffer-distance bound: tree pin
                   slew 82.8 ps, fail; the placed database with no tree:
                   5,251 sinks on the port's own net, fail
cells              a third of the LVT cells swapped to SLVT: 34.7%, fail;
                   a hold list naming every buffer: 9.6%, fail
views              one pin dropped from the slow timing model: "ss pin
                   groups" and "clock to output" fail; the slow model
                   relabelled as fast: 720 arrivals out of order
scan shift         one flop skipped in chain 8: the chain trace stops; one
                   flop's scan enable tied to 0: 452 mismatches in chain 8
================== ==========================================================
