==================
Burgee-PF releases
==================

Burgee-PF has six releases. Release 1.0 was built through the whole flow,
from synthesis to GDS. Releases 1.1, 1.2 and 1.3 were each built on the
routed database of the release before, so that the layout of release 1.0
is kept as far as each change allows. Release 2.0 carries the function of
release 1.3 through the whole flow again, on a smaller outline, and
release 3.0 carries it once more at 833 ps (1.2 GHz) on release 2.0's
outline. No release is tagged, so each is named by its commit.

Each release keeps the files of the one before. The RTL and testbench
changes of the later releases are patches in ``eco/``, which make applies to
copies of ``rtl/`` and ``tb/``. A release applies the patches of the
releases before it and then its own, and it is built in a separate folder
when ``RELEASE`` names it. ``make check-releases`` holds the final DEFs and
netlists of releases 1.0 and 1.1 to those of run 013, release 1.2 to run
015, release 1.3 to run 016, release 2.0 to run 019 and release 3.0 to
run 023, byte for byte (runs 020 and 024).

The targets of the requirements and their limits are given in section 1,
with the figures of release 1.0. Sections 2 to 6 give the figures of the
later releases against the same targets, release 3.0's at its own
period. Runs are listed in
``runs/runs.csv``, with a record of each in ``runs/``. The rows that a
release leaves open are listed with their causes in ``signoff/pending``.


1 Release 1.0
=============

Release 1.0 is commit 65af944. It is the eight-lane block built through the
whole flow, from synthesis to GDS, on a die of 40,928.0 um2 at an aspect of
1.2 to 1. Its figures come from run 008, the whole sign-off with
``--record`` at commit 227df7f, and were given again by runs 009 (65af944)
and 011 to 014. Release 1.0 is signed off.

The sign-off runs of release 1.0 and their verdicts are listed below.

===== ======== ======================================================
Run   Commit   Verdict
===== ======== ======================================================
008   227df7f  ``SIGNOFF PASS``, whole sign-off with ``--record``
009   65af944  ``SIGNOFF PASS``, ``make signoff`` on a clean checkout
011   6969f7e  ``SIGNOFF PASS``
012   4ac86ba  ``SIGNOFF PASS``
013   ad8028a  ``SIGNOFF PASS``
015   338339e  ``SIGNOFF PASS burgee_pf: 29 passed``
017   321f572  ``SIGNOFF PASS burgee_pf: 29 passed``
020   135b818  ``SIGNOFF PASS burgee_pf: 29 passed``
===== ======== ======================================================

The targets of the requirements, their limits and the figures of release
1.0 are listed below. The utilization is given both by the measure of the
specification, section 5.3, and by sign-off's ``utilisation_pct``, which
counts the cells and macros over the bounding box of the rows.

===================================== ============================== ===================================
Target                                Limit                          Release 1.0
===================================== ============================== ===================================
Main clock, setup at SS, 5% OCV       909 ps, slack >= 0             +51.1 ps
Hold at SS / TT / FF                  slack >= 0                     +13.9 / +9.7 / +6.1 ps
Scan shift, setup at SS               10 ns, slack >= 0              +6.57 ns
Clock insertion from the corner port  <= 380 ps                      318.7 ps (SS), 203.7 ps (FF)
Clock skew, flops and SRAMs           <= 60 ps                       17.1 ps (SS)
Clock-tree pin slew, every corner     <= 60 ps                       49.3 ps (SS)
Hold buffers                          < 7% of cell area              1.65% (2,068 buffers)
SLVT cells                            <= 28%                         7.61%
Static IR drop per rail               <= 3%                          1.53% VDD, 1.79% VSS
Candidates, sustained workload        >= 2000 per 1000 cycles        2000
Training updates, same window         >= 1000 per 1000 cycles        1000
Chain step without contention         <= 11 cycles                   9 cycles (bench, run chains)
Chain step, worst contention          <= 55 cycles (specification)   32 cycles (bench, run banks)
Die area, outline frozen at 8 lanes   <= 40,928.1 um2, 1.2:1, 63%    40,928 um2, 1.2000, 63.10%
Utilization, 5.3 measure / sign-off   recorded, no limit             63.10% / 69.04% (run 020)
Cell area, power, wire length         recorded, no limit             10,181 um2, 264.4 mW, 548,149 um
Signal layers                         M2 to M7                       M2 to M7
Router, DRC and LVS violations        0                              0, 0 and 0
Cells                                 <= 100,000 (planned 50,000)    49,992 synthesized, 59,367 placed
Sign-off                              ``SIGNOFF PASS``               ``SIGNOFF PASS``
===================================== ============================== ===================================

The scan shift figure of release 1.0 was taken in run 008 from another
report than sign-off's shift-mode setup figure, which is +0.91 ns for
releases 1.0 to 1.3.

Two items stay open for release 1.0. The narrowest margin is hold at the
fast corner, +6.1 ps (run 008), on a ``scan_in`` port path at its zero
early budget. Part of the lane logic is placed in the westmost bank
channels and in the gap between the bank rows, because the north half of
the west side is too small for eight lanes (the design review, item E3).
Timing closes there.

.. figure:: layout.png

   The routed block of release 1.0 (run 008).


2 Release 1.1
=============

Release 1.1 is commit 4ac86ba, a functional ECO on the routed database of
release 1.0. ``ENABLE`` resets to 0, and a read-only ``REVISION`` register
at 0x07 reads 1. Release 1.1 is signed off.

``make RELEASE=1.1`` (or ``ECO=1``) synthesizes the patched RTL with the
release script and compares the register cones of the two synthesized
netlists by random simulation. The changed cones are copied into the routed
database of release 1.0 after its post-route repair stage, and the repair
and finish stages of release 1.0 then run on the result. The other cells
and scan links of release 1.0 stay in place. The build goes to
``build/burgee_pf_eco/``.

The figures of release 1.1 come from run 010 at commit deded9f, and were
given again by runs 011 (6969f7e), 012 (4ac86ba), 013 (ad8028a) and 014.
Runs 013 to 015 gave the same final DEFs and netlists byte for byte. The
sign-off runs and their verdicts are listed below.

===== ======== ======================================================
Run   Commit   Verdict
===== ======== ======================================================
010   deded9f  ``SIGNOFF PASS``, with ``--record``
011   6969f7e  ``SIGNOFF PASS``, ``make signoff`` on a clean checkout
012   4ac86ba  ``SIGNOFF PASS``, ``make signoff`` on a clean checkout
013   ad8028a  ``SIGNOFF PASS``, testbench extended
015   338339e  ``SIGNOFF PASS burgee_pf_eco: 30 passed``
017   321f572  ``SIGNOFF PASS burgee_pf_eco: 30 passed``
020   135b818  ``SIGNOFF PASS burgee_pf_eco: 30 passed``
===== ======== ======================================================

The figures of release 1.1 against the targets of section 1 are listed
below.

===================================== ===================================
Target                                Release 1.1
===================================== ===================================
Main clock, setup at SS, 5% OCV       +49.0 ps
Hold at SS / TT / FF                  +13.9 / +9.7 / +5.4 ps
Scan shift, setup at SS               +6.56 ns
Clock insertion from the corner port  318.7 ps (SS), 203.7 ps (FF)
Clock skew, flops and SRAMs           17.2 ps (SS)
Clock-tree pin slew, every corner     49.3 ps (SS)
Hold buffers                          1.65% (2,068 buffers)
SLVT cells                            7.61%
Static IR drop per rail               1.53% VDD, 1.79% VSS
Candidates, sustained workload        2000
Training updates, same window         1000
Chain step without contention         9 cycles (bench, run chains)
Chain step, worst contention          32 cycles (bench, run banks)
Die area, outline frozen at 8 lanes   40,928 um2, unchanged
Signal layers                         M2 to M7
Router, DRC and LVS violations        0, 0 and 0
Cells                                 49,774 synthesized, 59,365 placed
Sign-off                              ``SIGNOFF PASS``
===================================== ===================================

As for release 1.0, the scan shift figure was taken in run 010 from
another report than sign-off's shift-mode setup figure (+0.91 ns).

The goals of the ECO are set in ``signoff/burgee_pf_eco.toml`` and measured
by sign-off's frozen check against the final database of release 1.0. They
were set from the patch before its layout run, after the layout of a first,
faulty patch had been seen (run 010). The goals and the measured figures
(runs 010 to 014) are listed below.

================ ========= ==========================================
ECO figure       Goal      Measured
================ ========= ==========================================
cells_added      <= 40     24 (23 cells and the renamed register)
cells_removed    <= 40     26 (25 gates and the register's old name)
cells_resized    <= 20     0
cells_moved      0         0
nets_rerouted    <= 200    151
================ ========= ==========================================

Hold at the fast corner is the narrowest margin of release 1.1, at +5.4 ps
(run 010), on the same ``scan_in`` port path as in release 1.0. The cone
comparison is by random simulation, so a change that shows in fewer than
about one of 8,192 patterns would not be patched. The equivalence proof of
the netlist against the patched RTL is what rules that out. Layout nets with
more than 16 leaves are not shared by a new cone.

.. figure:: layout_eco.png

   The routed block of release 1.1 (run 010).


3 Release 1.2
=============

Release 1.2 is commit fd3066b, a base-layer revision on the routed database
of release 1.1. It adds spare cells, so that later fixes can be made in
metal alone, and ``REVISION`` reads 2 from four pairs of tie cells that a
change of metal alone can switch. Release 1.2 is built and open on one
goal, the number of rerouted nets.

``make RELEASE=1.2 final`` synthesizes the patched RTL with the same script
and compares the register cones with those of release 1.1
(``flow/eco_diff.py``), with the revision tie cells taken as leaves. It
then takes the fill out of the final database of release 1.1
(``flow/unfill.tcl``), copies the changed read mux cone in and removes the
81 gates left without a load (``flow/eco_patch.tcl``). The open tie cells
and the spare groups of ``flow/spare_plan.py`` are placed with all other
cells locked, and their nets are routed (``flow/spare_cells.tcl``). The
repair and finish stages of release 1.1 then run and put the fill back. The
build goes to ``build/burgee_pf_1_2/``, and ``make RELEASE=1.2
equivalence`` proves the netlist equal to its patched RTL.

The spare plan (the specification, section 7) places groups of 13 cells on
a lattice, chosen so that each register lies within a distance bound of a
group. A group holds two NAND2, two NOR2, two inverters, an AOI21, an
OAI21, an XNOR2, a buffer, two scan flip-flops with their clock tied low,
and the tie-low cell that holds all the inputs. Every spare cell and tie
net is dont_touch, no spare output is loaded, and the spare flip-flops are
in no scan chain. The control registers are those of the configuration,
ingress and output units. The plan and its measured figures (run 014) are
listed below.

============================ ===============================================
Item                         Value
============================ ===============================================
groups                       67, of 13 cells each
lattice pitch                2.7 um
bound, control registers     12 um, worst register at 12.18 um
bound, other registers       24 um, worst register at 23.97 um
spare cells                  871, 1.45% of the placed cells
spare cell area              1.10% of the cell area
============================ ===============================================

The sign-off runs of release 1.2 and their verdicts are listed below. The
frozen check passes in each.

===== ======== ==============================================================
Run   Commit   Verdict
===== ======== ==============================================================
014   fd3066b  ``SIGNOFF OPEN burgee_pf_1_2: 28 passed; open: goals``
015   338339e  ``SIGNOFF OPEN burgee_pf_1_2: 29 passed; open: goals``
017   321f572  ``SIGNOFF OPEN burgee_pf_1_2: 29 passed; open: goals``
020   135b818  ``SIGNOFF OPEN burgee_pf_1_2: 29 passed; open: goals``
===== ======== ==============================================================

Run 015 was ``make signoff`` on a clean checkout of 338339e beside the
locked limits. It also gave ``SIGNOFF PASS burgee_pf: 29 passed`` and
``SIGNOFF PASS burgee_pf_eco: 30 passed``, and found releases 1.0 and 1.1
byte-identical to run 013.

The figures of release 1.2 come from run 014 at fd3066b and were given
again by run 015 (338339e). They are listed below against the targets of
section 1.

===================================== ===========================================
Target                                Release 1.2
===================================== ===========================================
Main clock, setup at SS, 5% OCV       +50.5 ps
Hold at SS / TT / FF                  +13.9 / +9.7 / +5.8 ps
Scan shift, setup at SS               +0.91 ns (sign-off's shift figure)
Clock insertion from the corner port  318.6 ps (SS), 203.7 ps (FF)
Clock skew, flops and SRAMs           17.2 ps (SS)
Clock-tree pin slew, every corner     49.3 ps (SS)
Hold buffers                          1.63% (2,068 buffers)
SLVT cells                            7.50%
Static IR drop per rail               1.53% VDD, 1.79% VSS
Candidates, sustained workload        2000
Training updates, same window         1000
Chain step without contention         9 cycles (bench, run chains)
Chain step, worst contention          32 cycles (bench, run banks)
Die area, outline frozen at 8 lanes   40,928 um2, unchanged
Signal layers                         M2 to M7
Router, DRC and LVS violations        0, 0 and 0
Cells                                 49,947 synthesized, 60,260 placed
Sign-off                              ``SIGNOFF OPEN`` (one goal pending)
===================================== ===========================================

The goals of the revision are set in ``signoff/burgee_pf_1_2.toml`` before
its first layout run and measured by sign-off's frozen check against the
final database of release 1.1. The goals and the figures of run 014 are
listed below.

================ ========= ==========================================
ECO figure       Goal      Measured (run 014)
================ ========= ==========================================
cells_added      <= 980    972
cells_removed    <= 90     81
cells_resized    <= 20     0
cells_moved      0         0
nets_rerouted    <= 600    612, missed
================ ========= ==========================================

The 972 cells added stand against 976 counted in the stages. The four are
the open ``REVISION`` tie cells, which have no connected pin, and sign-off
counts a cell by its connected pins (traced in run 016).

The following were closed in run 014:

- The spare groups stand across the block, denser in the control units,
  with the distance bound met. ``make RELEASE=1.2 check-spares`` measures
  them, and the check fails on each of four faulty copies of the layout
  (``check-spares-faults``).
- ``REVISION`` reads 2 from the tie cell pairs beside the read mux, one
  cell of each pair connected. Synthesis and the layout keep both cells (the
  interface, section 5.1, and the integration notes).
- The frozen check against the final database of release 1.1 passes, with
  the spare flip-flops and the 81 removed gates listed with their reasons.
- The testbench of release 1.1 fails its reset run on the release 1.2
  netlist (14 failed checks). The patched testbench passes all its runs
  there, with 2000 candidates and 1000 updates per 1000 cycles.
- Scan shift passes on all 16 chains, and the equivalence proof passes.
- CI builds and checks releases 1.0 to 1.2 in 26.7 min (run 014).

The following stay open for release 1.2:

- The goal of at most 600 rerouted nets is missed at 612 (run 014, listed in
  ``signoff/pending``). The router takes up about 120 neighbouring wires
  while it routes the tie nets of the spare groups. Three placements of the
  groups gave 636, 631 and 612.
- The distance bound of the spare plan is taken to the centre of a group,
  and the flip-flop of a group can stand up to 8.9 um from it (run 014).
- Hold at the fast corner is the narrowest margin, at +5.8 ps (run 014), on
  the ``scan_in`` port path.
- One mutant survives, the reset value of the issue pointer of lane 5
  (run 015). It orders two slots that are ready in the same cycle after a
  reset. The interface gives no such order, so no test asserts it.

.. figure:: layout_1_2.png

   The routed block of release 1.2 (run 014).


4 Release 1.3
=============

Release 1.3 is commit 321f572, a metal-only change on the final database of
release 1.2, built from its spare cells. It adds ``HIT_CHAIN_DISABLE``, bit
1 of ``ENABLE``, which stops prefetch hits from starting chains, and
``REVISION`` reads 3. Release 1.3 is built and open on the frozen layers
and two cell figures.

``make RELEASE=1.3 final`` runs the metal stage and the finish stage on the
final database of release 1.2, in ``build/burgee_pf_1_3/``. The metal stage
(``flow/metal_eco.tcl``) finds the cells, pins and nets by query and wires
12 spare cells of three groups into the register, its read term and the
chain start gate. It moves ``REVISION`` bit 0 to its tie-high cell, joins
the spare flip-flop to a clock leaf and splices it into scan chain 12. No
cell is added, removed, moved or resized, and the fill stays, so the base
layers are those of release 1.2. ``make RELEASE=1.3 metal-eco-plan`` lists
the spare cells and pin changes without routing. The new nets are routed on
M2 and M3. The branches that existing nets gain take M4 to M6 at a few
places, which the layer items of the frozen check fail.

The sign-off runs of release 1.3 and their verdicts are listed below.

===== ======== ======================================================================
Run   Commit   Verdict
===== ======== ======================================================================
016   321f572  ``SIGNOFF OPEN burgee_pf_1_3: 27 passed; open: frozen, goals``
017   0a42a4e  ``SIGNOFF OPEN burgee_pf_1_3: 28 passed; open: frozen, goals``
020   135b818  ``SIGNOFF OPEN burgee_pf_1_3: 28 passed; open: frozen, goals``
===== ======== ======================================================================

Run 017 was ``make signoff`` on a clean checkout of 321f572 beside the
locked limits, with the release 1.3 part run again at 0a42a4e (see its
record). It also gave ``SIGNOFF PASS burgee_pf: 29 passed``, ``SIGNOFF
PASS burgee_pf_eco: 30 passed`` and ``SIGNOFF OPEN burgee_pf_1_2: 29
passed; open: goals``. Releases 1.0 to 1.2 were byte-identical to runs 013
and 015, and release 1.3 to run 016.

The figures of release 1.3 come from run 016 at 321f572 and were given
again by run 017. They are listed below against the targets of section 1.

===================================== ===========================================
Target                                Release 1.3
===================================== ===========================================
Main clock, setup at SS, 5% OCV       +38.9 ps
Hold at SS / TT / FF                  +13.9 / +9.7 / +5.6 ps
Scan shift, setup at SS               +0.91 ns (sign-off's shift figure)
Clock insertion from the corner port  318.6 ps (SS), 203.7 ps (FF)
Clock skew, flops and SRAMs           17.2 ps (SS)
Clock-tree pin slew, every corner     49.3 ps (SS)
Hold buffers                          1.63% (2,068 buffers)
SLVT cells                            7.50%
Static IR drop per rail               1.53% VDD, 1.79% VSS
Candidates, sustained workload        2000
Training updates, same window         1000
Chain step without contention         9 cycles (bench, run chains)
Chain step, worst contention          32 cycles (bench, run banks)
Die area, outline frozen at 8 lanes   40,928 um2, unchanged
Signal layers                         M2 to M7
Router, DRC and LVS violations        0, 0 and 0
Cells                                 50,224 synthesized, 60,260 placed
Sign-off                              ``SIGNOFF OPEN`` (frozen layers, two cell
                                      figures)
===================================== ===========================================

The goals of the change are set in ``signoff/burgee_pf_1_3.toml`` before
its first layout run and measured by sign-off's frozen check against the
final database of release 1.2. The goals and the figures of run 016 are
listed below.

================ ========= ==========================================
ECO figure       Goal      Measured (run 016)
================ ========= ==========================================
cells_added      0         1, the ``REVISION`` tie-high cell
cells_removed    0         1, the ``REVISION`` tie-low cell
cells_resized    0         0
cells_moved      0         0
nets_rerouted    <= 39     31
================ ========= ==========================================

The following were closed in run 016:

- ``HIT_CHAIN_DISABLE`` and ``REVISION`` 3 are specified in the interface,
  sections 4, 5.1 and 8.1, with the outcome of a write and a prefetch hit
  back to back in either order. They are built from 12 spare cells in metal
  alone, with each cell in its place. The placement, base layer and clock
  tree items of the frozen check pass, with the spare flip-flop the one new
  sink, and 31 nets are rerouted against a goal of 39.
- The change was reviewed before its layout run, and the plan was fixed
  from what the review found (the design review, section 7).
- The release 1.3 netlist is proved equal to its patched RTL, with the
  spare flip-flop given the name of its RTL register in the copy of the
  netlist that the proof reads.
- The spare check judges the spares used against the list of the stage and
  the other spares as before, and fails on a used cell left tied.
- The spare flip-flop joins clock leaf ``clknet_leaf_482``. Insertion delay
  and skew stay at 318.6 ps and 17.2 ps, so the change is below the 1 ps
  estimated in the specification, section 7.2.
- Scan shift passes, with chain 12 at 931 flops. The patched testbench
  passes all its runs on the RTL, and the reset, registers,
  hit_chain_disable and workload runs on the netlist (2000 candidates and
  1000 updates per 1000 cycles). The testbench of release 1.2 fails its
  reset run on the release 1.3 netlist (14 checks).
- CI builds and checks releases 1.0 to 1.3, 29 steps, in 24.9 min on a
  fresh clone of 0a42a4e with no HOME (29.7 min at 321f572 while run 017
  shared the machine).

The following stay open for release 1.3, each listed in
``signoff/pending``:

- The layer items of the frozen check fail on M1 (28 changes, each the
  enclosure of a V1 via on a cell pin), V3 and M4 (10 and 11), V4 and M5 (4
  each), and V5 and M6 (1 each). The new nets are held to M2 and M3, but the
  router routes an existing net anew once its layers are set, so the
  branches that nine existing nets gain join their wires above M3. Three
  routings were tried (run 016).
- The goals of 0 cells added and removed read 1 and 1. Sign-off counts the
  tie-high cell of ``REVISION`` bit 0 as added when it gains its first
  connection, and the tie-low cell as removed when it loses its last. The
  placement and base-layer items and ``flow/wire_diff.py`` find each cell
  unchanged, so the two rows are listed as a fault of the command. Run 020
  measured 1 and 1 again.

Two margins of release 1.3 are also narrow. The worst setup path is the
new read term of ``stat_data[1]``, at +38.9 ps at the slow corner against
+50.5 ps in release 1.2 (run 016). Hold at the fast corner is +5.6 ps
(run 016), on the ``scan_in`` port path. The mutant that survives in
release 1.2 (section 3) also survives in release 1.3 (run 016).

.. figure:: layout_1_3.png

   The routed block of release 1.3 (run 016).


5 Release 2.0
=============

Release 2.0 is commit 2a0c1fb. It carries the function of release 1.3 on a
die of 209.952 x 174.960 um (36,733.2 um2, aspect 1.2000), 10.25% smaller
than the 40,928.0 um2 of releases 1.0 to 1.3, and it is built through the
whole flow from synthesis. ``REVISION`` reads 3, as in release 1.3, since it
names the register map and the behaviour. The slice tells the two layouts
apart by its die revision (the interface, section 5.1). Release 2.0 is
signed off.

``make RELEASE=2.0`` builds the patched RTL of release 1.3 with the stage
scripts of release 1.0, in ``build/burgee_pf_2_0/``. The outline and the
bank way pitch come from ``flow/settings_2_0.tcl``. One stage is new,
``flow/spare_groups.tcl``, which plans the spare groups of release 1.2 on
the legal placement and places them with the design before the clock tree,
92 groups of the same 13 cells. The outline and its regions are derived in
the specification, section 6.1, against release 1.0.

The sign-off runs of release 2.0 and their verdicts are listed below.

===== ======== ======================================================
Run   Commit   Verdict
===== ======== ======================================================
019   2a0c1fb  ``SIGNOFF PASS burgee_pf_2_0: 28 passed``, with
               ``--record``
020   135b818  ``SIGNOFF PASS burgee_pf_2_0: 29 passed``
===== ======== ======================================================

Run 020 was ``make signoff`` on a clean checkout of 135b818 beside the
locked limits, with an empty HOME. It gave releases 1.0 to 1.3 the
verdicts of sections 1 to 4. Releases 1.0 to 1.3 were byte-identical
to runs 013, 015 and 016, and the final DEF and netlist of release 2.0 to
those of run 019.

The figures of release 2.0 come from run 019 at 2a0c1fb, and the
utilization by the measure of the specification, section 5.3, from the
floorplan stage. In place of the outline of release 1.0, the die of release
2.0 is held to a goal of at most 36,835.3 um2 at an aspect of 1.195 to
1.205. The figures against that goal and the other targets of section 1 are
listed below.

===================================== ===================================
Target                                Release 2.0
===================================== ===================================
Main clock, setup at SS, 5% OCV       +25.6 ps
Hold at SS / TT / FF                  +22.4 / +12.8 / +5.7 ps
Scan shift, setup at SS               +0.91 ns (sign-off's shift figure)
Clock insertion from the corner port  339.2 ps (SS), 207.8 ps (FF)
Clock skew, flops and SRAMs           20.0 ps (SS)
Clock-tree pin slew, every corner     49.1 ps (SS)
Hold buffers                          1.64% (2,095 buffers)
SLVT cells                            3.30%
Static IR drop per rail               1.55% VDD, 1.82% VSS
Candidates, sustained workload        2000
Training updates, same window         1000
Chain step without contention         9 cycles (bench, run chains)
Chain step, worst contention          32 cycles (bench, run banks)
Die area, release 2.0 goal            36,733 um2, 1.2000
Utilization, 5.3 measure / sign-off   70.54% / 81.37%
Cell area, power, wire length         10,399 um2, 264.3 mW, 578,405 um
Signal layers                         M2 to M7
Router, DRC and LVS violations        0, 0 and 0
Cells                                 50,224 synthesized, 62,063 placed
Sign-off                              ``SIGNOFF PASS`` (run 019)
===================================== ===================================

Sign-off's ``utilisation_pct`` counts the cells and macros over the
bounding box of the rows. In release 2.0 that box ends at the east bank
column (196.29 um of the core's 205.63 um), since its ways leave no row gap
east of 198.45 um, so its 81.37% is not the measure of section 5.3.

The following were closed in runs 018 and 019:

- The die of 36,733.2 um2 at 1.2000 meets its area and aspect goals, and
  sign-off's goals pass. The plan was reviewed before its first placement
  (the design review, section 8), and each of the seven faults found was
  fixed.
- The bank ways of each column stand 42.096 um apart, two M4 tracks over
  their height, so the four ways of a bank column fit the 170.64 um core
  with 2.30 um between the bank rows. Abutting ways gave 20 router
  violations at the lowest pins of the upper ways (run 018, run A).
- The spare check takes the 12 um and 24 um bounds from each register to
  the nearest spare cell of each kind, the flip-flop included, and measures
  10.77 um and 22.41 um. It fails on each of five faulty copies
  (``make RELEASE=2.0 check-spares-faults``).
- The testbench of release 1.3 passes all its runs on the RTL and on both
  netlists (15 of 15 bench items and 24 of 24 gate-level items). Coverage is
  99.8% of lines, and mutants are caught 29 of 30, with the same survivor
  as releases 1.2 and 1.3. The netlist is proved equal to the patched RTL.
- Scan shift passes on all 16 chains (929 or 930 flops, four inverting).
- ``make check-releases`` holds releases 1.0 to 2.0 to their released
  final DEFs and netlists (run 020).
- CI ran the whole flow of release 2.0 with its floorplan, early, layout,
  scan, proof and spare checks until release 3.0. Since then it builds
  release 2.0 and runs its function, scan, proof and spare checks, holds
  its final DEF and netlist by hash, and leaves its floorplan, early and
  layout checks to ``make signoff``.

The following stay open for release 2.0:

- Setup slack is +25.6 ps at the slow corner (run 019) against +51.1 ps in
  release 1.0, and clock insertion 339.2 ps against 318.7 ps. Hold at the
  fast corner is +5.7 ps. The closest paths are the ready inputs of the
  status and candidate ports and the region reads of the lanes into their
  candidate queues (run 018).
- The placed slack moved by 14 ps between two runs that differed only by
  0.096 um in the places of the upper bank ways (run 018).
- About 3,600 um2 of lane logic is placed in the three western bank
  channels, since the west side holds about 5,200 um2 (the specification,
  section 6.1).

.. figure:: layout_2_0.png

   The routed block of release 2.0 (run 019), drawn from the final DEF of
   the build of 2a0c1fb. The 92 spare groups are drawn as small yellow
   squares and the four ``REVISION`` tie pairs as rings.


6 Release 3.0
=============

Release 3.0 is commit a6fc92f. It is the 1.2 GHz grade of release 2.0:
the same function, register map and cycle behaviour, with ``clk`` at
833 ps, built through the whole flow from synthesis on release 2.0's die
of 209.952 x 174.960 um. The time outside each port is unchanged, so the
time inside shrinks by 76 ps (303 ps behind ``stat_ready`` and the status
outputs). ``REVISION`` reads 3, and the slice tells the grade by the bin of
the part (the interface, section 5.1). Release 3.0 is signed off.

``make RELEASE=3.0`` builds release 2.0's patched RTL with the stages of
release 2.0 in ``build/burgee_pf_3_0/``. The constraints take the period
from ``CLOCK_PERIOD``, which make sets to 833 for the release and sign-off
sets in both modes, and ``flow/settings_3_0.tcl`` gives the outline and
the inputs whose hold delay is placed at their port buffers (``obs_valid``
and ``obs_data``). No RTL change was needed. Release 2.0's routed database
timed at 833 ps missed by 55.6 ps (run 021), and the plan that answers
each class of path is the specification's section 6.2, reviewed before
the first placement (the design review, section 9). The first layout
built to that plan met the period (run 022).

The sign-off runs of release 3.0 and their verdicts are listed below.

===== ======== ======================================================
Run   Commit   Verdict
===== ======== ======================================================
023   a6fc92f  ``SIGNOFF PASS burgee_pf_3_0: 28 passed``, with
               ``--record``
024   934ef19  ``SIGNOFF PASS burgee_pf_3_0: 29 passed``
===== ======== ======================================================

Run 024 was ``make signoff`` on a clean checkout of 934ef19 beside the
locked limits, with an empty HOME. It gave releases 1.0 to 2.0 the
verdicts of sections 1 to 5, found every release byte-identical to its
released build, and ended with an error on release 3.0's view check, the
one project check that release 3.0 leaves open.

The figures of release 3.0 come from run 023 at a6fc92f and are listed
below against the targets of section 1 at 833 ps.

===================================== ===================================
Target                                Release 3.0
===================================== ===================================
Main clock, setup at SS, 5% OCV       833 ps, +12.4 ps
Hold at SS / TT / FF                  +23.7 / +13.5 / +8.8 ps
Scan shift, setup at SS               +0.80 ns (sign-off's shift figure)
Clock insertion from the corner port  314.6 ps (SS), 197.0 ps (FF)
Clock skew, flops and SRAMs           21.8 ps (SS)
Clock-tree pin slew, every corner     56.0 ps (SS)
Hold buffers                          2.01% (2,549 buffers)
SLVT cells                            8.81%
Static IR drop per rail               1.70% VDD, 1.99% VSS
Candidates, sustained workload        2000
Training updates, same window         1000
Chain step without contention         9 cycles (bench, run chains)
Chain step, worst contention          32 cycles (bench, run banks)
Die area, release 2.0 goal            36,733 um2, 1.2000
Cell area, power, leakage             10,352 um2, 288.2 mW, 6.38 mW
Wire length                           576,016 um
Signal layers                         M2 to M7
Router, DRC and LVS violations        0, 0 and 0
Cells                                 49,794 synthesized, 60,517 placed
Sign-off                              ``SIGNOFF PASS`` (run 023)
===================================== ===================================

The following were closed in runs 021 to 023:

- Setup at 833 ps is met at every corner with the time outside every port
  unchanged. The closest path is ``stat_ready`` into the ingress packets.
- Every other target is met. Against release 2.0 the clock insertion fell
  by 24.6 ps, SLVT rose from 3.30% to 8.81% (leakage 6.32 to 6.38 mW), and
  the SRAMs' power by 909/833 raised the drop to 1.70% and 1.99%.
- The testbench of release 1.3 passes its runs on the RTL and both
  netlists, the netlist is proved equal to the RTL, scan shift passes on
  all 16 chains, and the spare check passes with its five faults caught.

The following stay open for release 3.0:

- The timing model of the slow corner is 9.5 ps short of the flat block on
  ``cand_ready[1]``'s setup (5.3 ps on ``cand_ready[0]``, 4.6 and 2.2 ps at
  the typical and fast corners), because the model writer leaves out paths through a
  full adder's internal carry to sum arc. It is listed in
  ``signoff/pending``, and the integration notes give the margin.
- Setup slack is +12.4 ps, on ``stat_ready`` into the ingress packets,
  where the routing stage's design and setup repair put 72 buffers at the
  packets' D pins that the port pads were meant to keep off (run 022).
- The flow's own slack report counts ``scan_en`` in the func mode and
  reads -10.3 ps at the end, which sign-off, holding ``scan_en`` at 0, does
  not see.
- About 31 cells named as hold buffers come from setup repair and are not
  in the hold lists, so the cell check's 2.01% leaves out about 3 um2.

.. figure:: layout_3_0.png

   The routed block of release 3.0 (run 023), drawn from the final DEF of
   the build of a6fc92f. The 88 spare groups are drawn as small yellow
   squares and the four ``REVISION`` tie pairs as rings.


7 Release 3.1
=============

Release 3.1 is commit 072d936. It is release 3.0 with every ready input on
the last multiplexer before its registers, and the 1.2 GHz grade's
hand-off. Its registers, next-state functions, register map, ``REVISION``
value (3) and cycle behaviour are release 3.0's, and its RTL is proved
equal to release 3.0's register by register. It is built through the whole
flow at 833 ps on release 2.0's die. Release 3.1 is signed off.

``make RELEASE=3.1`` applies ``eco/release_3_1/rtl.patch`` after release
3.0's patches and builds the copy in ``build/burgee_pf_3_1/`` with
``flow/settings_3_1.tcl``. Section 6.3 of the specification gives the
change: ``cand_ready``, ``stat_ready`` and ``obs_valid`` reach their
registers only through the selects of ``burgee_pf_ready_select``, which
synthesis keeps whole, so that no adder, carry chain or comparison lies
behind them. The flow times the func mode as sign-off does, repairs hold in
func and then in shift, pads the observation inputs in both modes, holds
the ingress packets' D nets from buffering while it repairs, and names as
hold buffers exactly the cells that it lists. The change was reviewed (the
design review, section 10), and run 025 measured the flow change alone on
release 3.0's RTL. The layout of run 026 (640f0dd), signed off in runs 027
and 028, left 12 hold buffers at packet D pins. It was replaced by that of
run 029, which holds the D nets and has none.

The sign-off runs of release 3.1 and their verdicts are listed below.

===== ======== ======================================================
Run   Commit   Verdict
===== ======== ======================================================
027   640f0dd  ``SIGNOFF PASS burgee_pf_3_1: 28 passed``, with
               ``--record``, run 026's layout (replaced)
028   d5afe74  ``SIGNOFF PASS burgee_pf_3_1: 29 passed``, clean
               checkout, run 026's layout (replaced)
030   072d936  ``SIGNOFF PASS burgee_pf_3_1: 28 passed``, with
               ``--record``, run 029's layout
031   91b6d37  ``SIGNOFF PASS burgee_pf_3_1: 29 passed``, clean
               checkout, whole ``make signoff`` with
               ``check-releases``
===== ======== ======================================================

Run 031 ran ``make signoff`` on a clean checkout with an empty HOME. It
gave every release's verdict again, built release 3.1 byte for byte as run
030's, and ended with an error on release 3.0's listed view check alone.

The figures of release 3.1 come from run 030 and are listed below against
the targets of section 1 at 833 ps and release 3.0's.

===================================== =================================== ===================================
Target                                Release 3.0                         Release 3.1
===================================== =================================== ===================================
Main clock, setup at SS, 5% OCV       +12.4 ps                            +40.1 ps
Hold at SS / TT / FF                  +23.7 / +13.5 / +8.8 ps             +22.1 / +16.0 / +8.7 ps
Scan shift, setup at SS               +0.80 ns                            +0.83 ns
Timing models against the flat block  9.5 ps short on ``cand_ready[1]``   every arc within 1 ps
Flow's final setup against sign-off   -10.3 against +12.4 ps              +32.4 against +40.1 ps
Buffers at ingress packet D pins      74                                  0
Clock insertion from the corner port  314.6 ps (SS), 197.0 ps (FF)        336.3 ps (SS), 207.2 ps (FF)
Clock skew, flops and SRAMs           21.8 ps (SS)                        15.3 ps (SS)
Clock-tree pin slew, every corner     56.0 ps (SS)                        53.5 ps (SS)
Hold buffers                          2.01% (2,549 buffers)               1.71% (2,226 buffers)
SLVT cells                            8.81%                               3.46%
Static IR drop per rail               1.70% VDD, 1.99% VSS                1.69% VDD, 1.98% VSS
Candidates, sustained workload        2000                                2000
Training updates, same window         1000                                1000
Chain step, worst contention          32 cycles (bench, run banks)        32 cycles (bench, run banks)
Die area, release 2.0 goal            36,733 um2, 1.2000                  36,733 um2, 1.2000
Cell area, power, leakage             10,352 um2, 288.2 mW, 6.38 mW       10,512 um2, 288.8 mW, 6.32 mW
Wire length                           576,016 um                          595,527 um
Router, DRC and LVS violations        0, 0 and 0                          0, 0 and 0
Cells                                 49,794 synthesized, 60,517 placed   51,354 synthesized, 61,448 placed
Sign-off                              ``SIGNOFF PASS`` (run 023)          ``SIGNOFF PASS`` (run 030)
===================================== =================================== ===================================

The following were closed in runs 025 to 031:

- The timing models equal the flat block within 1 ps on every arc at every
  corner, so the slice needs no margin on ``cand_ready``.
- Setup at the slow corner is +40.1 ps, above the +25 ps goal.
- No ready input reaches a register through an adder or a comparison: four
  gates lie between each ready port and its D pins.
- Every ingress packet D pin is driven by its select gate, with no buffer
  or rebuilt cell between (release 3.0: 74 buffers, run 026's layout: 12).
  The cell check requires it, and fails on run 026's layout.
- Every cell named as a hold buffer is in a hold list and every listed cell
  is so named, and the check fails on a copy with a fault of each kind.
- The spare check passes. Run 026's layout had one register 12.61 um from
  a spare buffer against 12 um, and its row left ``signoff/pending``.

The following stay open for release 3.1:

- The flow's final slack (+32.4 ps) is 7.7 ps under sign-off's (+40.1 ps),
  against the goal of about 5 ps. The flow's extractor gives about 8.5%
  more capacitance than sign-off's (run 025), and the flow's worst path,
  a lane queue's count, has 61 ps of wire: on sign-off's parasitics the
  flow's timer reads +41.2 ps (run 030). No attempt was made to close it.
- One hold buffer stands on the pop's path to ``tail_packet[62]``, ahead
  of its select gate, where setup repair had merged the bit's ``obs_data``
  term with the pop's select into one gate outside the select module. It
  costs that path 22.7 ps, which keeps +39.1 ps (run 029).
- Builds of the same RTL that differ in a few cells before the tree gave
  final slacks from +6.3 to +34.7 ps in the flow (run 026), so the margin
  of +40.1 ps is that of this layout and not a bound.

.. figure:: layout_3_1.png

   The routed block of release 3.1 (run 030), drawn from the final DEF of
   the build of 072d936. The 83 spare groups are drawn as small yellow
   squares and the four ``REVISION`` tie pairs as rings.


8 Limits common to all releases
===============================

The following hold for releases 1.0 to 3.1 alike:

- The SRAMs have typical timing views only and are black boxes in the GDS,
  so their timing is an estimate and their inside is not checked. The DRC
  deck ran on a sample of the die's windows (run 019, as in each earlier
  sign-off run).
- The results of the flow depend on the thread count, which is pinned at 8.
- The block has one level, so flat timing across a hierarchy is not needed.
