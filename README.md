# Burgee-PF

Burgee-PF is the sampled temporal prefetcher of one last-level cache slice of
a 64-core server processor. It takes one observation per cycle from the
slice controller, learns for each core and PC which line follows which,
stores the pairs in a hashed metadata table of 8 banks, and walks chains of
pairs ahead of the demand stream on eight lookahead lanes, offering up to
two prefetch candidates per cycle to the LLC request queue. It is one flat
block in ASAP7 with one clock at 1.1 GHz, 48 SRAM macros and about 50,000
synthesized cells.

![Layout](doc/layout_2_0.png)

The routed block of release 2.0 (210.0 x 175.0 um), drawn by
`flow/spare_image.py` from the final DEF of the build of 2a0c1fb (run
019): SRAMs labelled by unit, standard cells coloured by unit, the `clk`
pin and the port groups marked on the edges, the 92 spare groups as small
yellow squares and the four REVISION tie pairs as rings, wiring left out.
The pictures of release 1.3 (run 016), release 1.2 (run 014), release 1.1
(run 010) and release 1.0 (run 008) are `doc/layout_1_3.png`,
`doc/layout_1_2.png`, `doc/layout_eco.png` and `doc/layout.png`.

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the reviews of the plan and of the eight-lane change in
`doc/design_review.rst`, and what the slice needs to integrate the block in
`doc/integration.rst`.

## Status

Release 2.0 is signed off: release 1.3's function on a die of
209.952 x 174.960 um (36,733.2 um2, aspect 1.2000), 10.25% smaller than the
40,928.0 um2 of releases 1.0 to 1.3, built through the whole flow from
synthesis. Commit 2a0c1fb, run 019: `SIGNOFF PASS burgee_pf_2_0: 28
passed` (with `--record`), with every target of the requirements met
(table below). Run 020, `make signoff` on a clean checkout of 135b818
beside the locked limits with an empty HOME, gave `SIGNOFF PASS burgee_pf:
29 passed`, `SIGNOFF PASS burgee_pf_eco: 30 passed`, `SIGNOFF OPEN
burgee_pf_1_2: 29 passed; open: goals`, `SIGNOFF OPEN burgee_pf_1_3: 28
passed; open: frozen, goals` and `SIGNOFF PASS burgee_pf_2_0: 29 passed`,
with releases 1.0 to 1.3 byte-identical to runs 013, 015 and 016 and
release 2.0's final DEF and netlist byte-identical to run 019's. `REVISION` reads 3 in both
release 1.3 and release 2.0, since it names the register map and the
behaviour, and the slice tells the two layouts apart by its own die
revision (`doc/interface.rst`, section 5.1).

Releases 1.0 and 1.1 are signed off, release 1.2 is built and open on one
goal, and release 1.3 is built and open on the frozen layers and two cell
figures. Release 1.0 is commit 65af944 and
release 1.1 commit 4ac86ba, a functional ECO on the routed database of
release 1.0 in which `ENABLE` resets to 0 and a read-only `REVISION` register
at 0x07 reads 1 (run 012, `SIGNOFF PASS` for both; runs 013 to 015 gave the
same final DEFs and netlists byte for byte). Each release is named by its
commit, since none is tagged.

Release 1.2 is built and open on one goal. It is a base-layer revision on
the routed database of release 1.1, commit fd3066b, run 014: `SIGNOFF OPEN
burgee_pf_1_2: 28 passed; open: goals`, with the frozen check passing and
the goal on rerouted nets missed (612 against 600) and listed in
`signoff/pending`. It adds spare cells so that later fixes can be made in
metal alone, and `REVISION` reads 2 from four pairs of tie cells that metal
alone can switch. Run 015, `make signoff` on a clean checkout of 338339e
beside the locked limits, gave `SIGNOFF PASS burgee_pf: 29 passed`,
`SIGNOFF PASS burgee_pf_eco: 30 passed` and `SIGNOFF OPEN burgee_pf_1_2: 29
passed; open: goals`, and found releases 1.0 and 1.1 byte-identical to
run 013.

Release 1.3 is a metal-only change on the final database of release 1.2,
built from its spare cells, commit 321f572, run 016: `SIGNOFF OPEN
burgee_pf_1_3: 27 passed; open: frozen, goals`. It adds
`HIT_CHAIN_DISABLE`, bit 1 of `ENABLE`, which stops prefetch hits from
starting chains, and `REVISION` reads 3. `flow/metal_eco.tcl` finds the
cells, pins and nets by query and wires 12 spare cells of three groups into
the register, its read term and the chain start gate, moves REVISION bit 0
to its tie-high cell, joins the spare flip-flop to a clock leaf and splices
it into scan chain 12. No cell is added, removed, moved or resized, and the
fill stays, so the base layers are release 1.2's. The new nets are routed
on M2 and M3; the branches that existing nets gain take M4 to M6 at a few
places, which the frozen check's layer items fail, and those, with the two
cell figures that count the REVISION tie cells, are listed in
`signoff/pending`. Run 017, `make signoff` on a clean checkout of 321f572
beside the locked limits (release 1.3's part run again at 0a42a4e, see its
record), gave `SIGNOFF PASS burgee_pf: 29 passed`, `SIGNOFF PASS
burgee_pf_eco: 30 passed`, `SIGNOFF OPEN burgee_pf_1_2: 29 passed; open:
goals` and `SIGNOFF OPEN burgee_pf_1_3: 28 passed; open: frozen, goals`,
with releases 1.0 to 1.2 byte-identical to runs 013 and 015 and release
1.3 to run 016.

The spare plan (`doc/spec.rst`, section 7) puts 67 groups of 13 cells (two
NAND2, two NOR2, two inverters, an AOI21, an OAI21, an XNOR2, a buffer, two
scan flip-flops with their clock tied low, and the tie-low cell that holds
every input) on a 2.7 um lattice, chosen so that every register of the
configuration, ingress and output units lies within 12 um of a group and
every other register within 24 um. That is 871 cells, 1.45% of the placed
cells and 1.10% of the cell area. Every spare cell and tie net is
dont_touch, no spare output is loaded, and the spare flip-flops are in no
scan chain.

Each release keeps the files of the one before. The RTL and testbench
changes are patches in `eco/`, which make applies to copies (each release
applies those of the releases before it and then its own), and
`RELEASE=1.1`, `1.2` or `1.3` builds the later releases in folders of their
own. `make RELEASE=1.2 final`
synthesizes the patched RTL with the same script, compares the register
cones with release 1.1's (`flow/eco_diff.py`, the revision tie cells taken
as leaves), takes the fill out of release 1.1's final database
(`flow/unfill.tcl`), copies the changed read mux cone in and removes the 81
gates left without a load (`flow/eco_patch.tcl`), places the open tie cells
and the spare groups of `flow/spare_plan.py` with every other cell locked
and routes their nets (`flow/spare_cells.tcl`), then runs release 1.1's
repair and finish stages, which put the fill back. The release 1.2 netlist
is proved equal to its patched RTL by `make RELEASE=1.2 equivalence`, and
`make check-releases` holds the final DEFs and netlists of releases 1.0 and
1.1 to those of run 013 and release 1.2's to those of run 015. `make
RELEASE=1.3 final` runs the metal stage and the finish stage on release
1.2's final database; `make RELEASE=1.3 metal-eco-plan` lists its spare
cells and pin changes without routing.

Closed in release 1.2 (run 014):

- Spare groups across the block, denser in the control units, with the
  distance bound met (12.18 um and 23.97 um at worst), measured by the
  spare check (`make RELEASE=1.2 check-spares`), which fails on each of four
  faulty copies of the layout (`check-spares-faults`).
- `REVISION` reads 2 from tie cell pairs beside the read mux, one cell of
  each pair connected, both kept by synthesis and the layout
  (`doc/interface.rst` and `doc/integration.rst`).
- The frozen check against release 1.1's final database passes, with the
  spare flip-flops and the 81 removed gates listed with their reasons.
  Cells added 972, removed 81, resized 0, moved 0.
- Release 1.1's testbench fails its reset run on the release 1.2 netlist
  (14 failed checks), and the patched testbench passes every run there,
  with 2000 candidates and 1000 updates per 1000 cycles.
- Scan shift passes on all 16 chains, and the equivalence proof passes.
- CI builds and checks all three releases in 26.7 min (run 014).

Closed in release 1.3 (run 016):

- `HIT_CHAIN_DISABLE` and `REVISION` 3 are specified (`doc/interface.rst`,
  sections 4, 5.1 and 8.1, with the outcome of a write and a prefetch hit
  back to back in either order) and built from 12 spare cells in metal
  alone, with every cell in its place: the frozen check's placement, base
  layers and clock tree items pass (the spare flop the one new sink), 31
  nets rerouted against a goal of 39.
- The change was reviewed before its layout run and the plan fixed from
  what the review found (`doc/design_review.rst`, section 7).
- The release 1.3 netlist is proved equal to its patched RTL, with the
  spare flip-flop given its RTL register's name in the proof's copy.
- The spare check judges the spares used against the stage's list and
  every other spare as before, and fails on a used cell left tied.
- The spare flop joins clock leaf `clknet_leaf_482`; insertion delay and
  skew stay at 318.6 ps and 17.2 ps, below section 7.2's estimate of 1 ps.
- Scan shift passes with chain 12 at 931 flops. The patched testbench
  passes every run on the RTL and the reset, registers, hit_chain_disable
  and workload runs on the netlist (2000 candidates and 1000 updates per
  1000 cycles), and release 1.2's testbench fails its reset run on the
  release 1.3 netlist (14 checks).
- CI builds and checks all four releases, 29 steps, in 24.9 min on a fresh
  clone of 0a42a4e with no HOME (29.7 min at 321f572 while run 017 shared
  the machine).
- Release 1.2's 972 cells added against 976 in its stages is traced: the
  four open REVISION tie cells have no connected pin, and sign-off's figure
  counts a cell by its connected pins (run 016).

Closed in release 2.0 (runs 018 and 019):

- The die is 36,733.2 um2 at 1.2000 against the goals of at most
  36,835.3 um2 and 1.195 to 1.205; sign-off's goals pass. The outline and
  its regions are derived in `doc/spec.rst`, section 6.1, against release
  1.0, and the plan was reviewed before its first placement
  (`doc/design_review.rst`, section 8: seven faults, each fixed).
- The bank ways of each column stand 42.096 um apart, two M4 tracks over
  their height, so the four ways of a bank column fit the 170.64 um core
  with 2.30 um between the bank rows. Abutting ways gave 20 router
  violations at the upper ways' lowest pins (run 018, run A).
- Release 1.0's stage scripts build it, with its outline and way pitch from
  `flow/settings_2_0.tcl` and one new stage, `flow/spare_groups.tcl`, which
  plans the release 1.2 spare groups on the legal placement and places them
  with the design before the clock tree: 92 groups of the same 13 cells.
  The spare check takes the 12 um and 24 um bounds from every register to
  the nearest spare cell of each kind, the flip-flop included (10.77 and
  22.41 um), and fails on each of five faulty copies
  (`make RELEASE=2.0 check-spares-faults`).
- The testbench of release 1.3 passes every run on the RTL and both
  netlists (15 of 15 bench items and 24 of 24 gate-level items); coverage
  99.8% of lines and mutants 29 of 30, with the same survivor as releases
  1.2 and 1.3. The netlist is proved equal to the patched RTL.
- Scan shift passes on all 16 chains (929 or 930 flops, four inverting).
- `make check-releases` holds releases 1.0 and 1.1 to run 013, release 1.2
  to run 015, release 1.3 to run 016 and release 2.0 to run 019, byte for
  byte (run 020).
- CI runs release 2.0's whole flow with its floorplan, early, layout,
  scan, proof and spare checks.

Open and not done:

- Release 2.0's setup slack is +25.6 ps at the slow corner against +51.1 ps
  in release 1.0, and its clock insertion 339.2 ps against 318.7 ps; hold
  at the fast corner is +5.7 ps. The closest paths are the ready inputs of
  the status and candidate ports and the lanes' region reads into their
  candidate queues (run 018).
- Release 2.0's placed slack moved by 14 ps between two runs that differed
  only by 0.096 um in the upper bank ways' places (run 018).
- About 3,600 um2 of lane logic is placed in the three western bank
  channels, since the west side holds about 5,200 um2 (specification,
  section 6.1).

- Release 1.3's frozen layer items fail on M1 (28 changes, each a V1 via's
  enclosure on a cell pin), V3 and M4 (10 and 11), V4 and M5 (4 each), V5
  and M6 (1 each). The new nets are held to M2 and M3, but the router
  routes an existing net anew once its layers are set, so the branches
  that nine existing nets gain join their wires above M3; three routings
  were tried (run 016, `signoff/pending`).
- Release 1.3's goals of 0 cells added and removed read 1 and 1: sign-off
  counts REVISION bit 0's tie-high cell as added when it gains its first
  connection and the tie-low cell as removed when it loses its last, while
  its own placement and base-layer items and `flow/wire_diff.py` find every
  cell unchanged. Listed as a fault of the command (`signoff/pending`);
  run 020 measured 1 and 1 again.
- Release 1.3's worst setup path is the new read term of `stat_data[1]`,
  +38.9 ps at the slow corner against +50.5 ps in release 1.2.
- One mutant survives in releases 1.2 and 1.3: the reset value of lane 5's
  issue pointer, which orders two slots ready in the same cycle after a
  reset. The interface gives no such order, so no test asserts it.

- The goal of at most 600 rerouted nets is missed at 612. The router takes
  up about 120 neighbouring wires while it routes the spare groups' tie
  nets, and three placements of the groups gave 636, 631 and 612 (run 014,
  `signoff/pending`).
- The distance bound of the spare plan is taken to a group's centre, and a
  group's flip-flop can stand up to 8.9 um from it.
- The SRAMs have typical timing views only, and are black boxes in the GDS,
  so their timing is an estimate and their inside is not checked. The DRC
  deck ran on a sample of the die's windows.
- The narrowest margin is hold at the fast corner, +6.1 ps in release 1.0,
  +5.4 ps in release 1.1, +5.8 ps in release 1.2 and +5.6 ps in release
  1.3, on a scan_in port path at its zero early budget.
- The cone comparison is by random simulation. A change that shows in fewer
  than about one of 8,192 patterns would not be patched, and the
  equivalence proof is what rules that out. Layout nets with more than 16
  leaves are never shared by a new cone.
- Part of the lane logic is placed in the westmost bank channels and in the
  gap between the bank rows, because the west north half is too small for
  eight lanes (review item E3); timing closes there.
- The flow's results depend on the thread count, which is pinned at 8.
- The block has one level, so flat timing across a hierarchy is not needed.

The table below gives the targets of the requirements against the measured
results of the four releases. The release 1.0 figures come from run 008 at
227df7f and were given again by runs 009 (65af944) and 011 to 014. The
release 1.1 figures come from run 010 at deded9f and were given again by
runs 011 (6969f7e), 012 (4ac86ba), 013 (ad8028a) and 014. The release 1.2
figures come from run 014 at fd3066b and were given again by run 015
(338339e). The release 1.3 figures come from run 016 at 321f572 and were
given again by run 017. The release 2.0 figures come from run 019 at
2a0c1fb, with the utilization by the measure of the specification's
section 5.3 from the floorplan stage. Sign-off's ``utilisation_pct`` counts
the cells and macros over the rows' bounding box, which for release 2.0
ends at the east bank column (196.29 um of the core's 205.63 um, since its
ways leave no row gap east of 198.45 um), so its 81.37% is not the 5.3
measure. Runs are listed in `runs/runs.csv`,
with a record of each in `runs/`.

| Target                               | Limit                        | Release 1.0                       | Release 1.1                       | Release 1.2                       | Release 1.3                        | Release 2.0                         |
|--------------------------------------|------------------------------|-----------------------------------|-----------------------------------|-----------------------------------|------------------------------------|-------------------------------------|
| Main clock, setup at SS, 5% OCV      | 909 ps, slack >= 0           | +51.1 ps                          | +49.0 ps                          | +50.5 ps                          | +38.9 ps                           | +25.6 ps                            |
| Hold at SS / TT / FF                 | slack >= 0                   | +13.9 / +9.7 / +6.1 ps            | +13.9 / +9.7 / +5.4 ps            | +13.9 / +9.7 / +5.8 ps            | +13.9 / +9.7 / +5.6 ps             | +22.4 / +12.8 / +5.7 ps             |
| Scan shift, setup at SS              | 10 ns, slack >= 0            | +6.57 ns                          | +6.56 ns                          | +0.91 ns (sign-off's shift figure)| +0.91 ns (sign-off's shift figure) | +0.91 ns (sign-off's shift figure)  |
| Clock insertion from the corner port | <= 380 ps                    | 318.7 ps (SS), 203.7 ps (FF)      | 318.7 ps (SS), 203.7 ps (FF)      | 318.6 ps (SS), 203.7 ps (FF)      | 318.6 ps (SS), 203.7 ps (FF)       | 339.2 ps (SS), 207.8 ps (FF)        |
| Clock skew, flops and SRAMs          | <= 60 ps                     | 17.1 ps (SS)                      | 17.2 ps (SS)                      | 17.2 ps (SS)                      | 17.2 ps (SS)                       | 20.0 ps (SS)                        |
| Clock-tree pin slew, every corner    | <= 60 ps                     | 49.3 ps (SS)                      | 49.3 ps (SS)                      | 49.3 ps (SS)                      | 49.3 ps (SS)                       | 49.1 ps (SS)                        |
| Hold buffers                         | < 7% of cell area            | 1.65% (2,068 buffers)             | 1.65% (2,068 buffers)             | 1.63% (2,068 buffers)             | 1.63% (2,068 buffers)              | 1.64% (2,095 buffers)               |
| SLVT cells                           | <= 28%                       | 7.61%                             | 7.61%                             | 7.50%                             | 7.50%                              | 3.30%                               |
| Static IR drop per rail              | <= 3%                        | 1.53% VDD, 1.79% VSS              | 1.53% VDD, 1.79% VSS              | 1.53% VDD, 1.79% VSS              | 1.53% VDD, 1.79% VSS               | 1.55% VDD, 1.82% VSS                |
| Candidates, sustained workload       | >= 2000 per 1000 cycles      | 2000                              | 2000                              | 2000                              | 2000                               | 2000                                |
| Training updates, same window        | >= 1000 per 1000 cycles      | 1000                              | 1000                              | 1000                              | 1000                               | 1000                                |
| Chain step without contention        | <= 11 cycles                 | 9 cycles (bench, run chains)      | 9 cycles (bench, run chains)      | 9 cycles (bench, run chains)      | 9 cycles (bench, run chains)       | 9 cycles (bench, run chains)        |
| Chain step, worst contention         | <= 55 cycles (specification) | 32 cycles (bench, run banks)      | 32 cycles (bench, run banks)      | 32 cycles (bench, run banks)      | 32 cycles (bench, run banks)       | 32 cycles (bench, run banks)        |
| Die area, outline frozen at 8 lanes  | <= 40,928.1 um2, 1.2:1, 63%  | 40,928 um2, 1.2000, 63.10%        | 40,928 um2, unchanged             | 40,928 um2, unchanged             | 40,928 um2, unchanged              | its own outline (next row)          |
| Die area, release 2.0 goal           | <= 36,835.3 um2, 1.195 to 1.205 | not the goal of these releases | | | | 36,733 um2, 1.2000                  |
| Utilization, 5.3 measure / sign-off  | recorded, no limit           | 63.10% / 69.04% (run 020) | | | | 70.54% / 81.37%                     |
| Cell area, power, wire length        | recorded, no limit           | 10,181 um2, 264.4 mW, 548,149 um | | | | 10,399 um2, 264.3 mW, 578,405 um    |
| Signal layers                        | M2 to M7                     | M2 to M7                          | M2 to M7                          | M2 to M7                          | M2 to M7                           | M2 to M7                            |
| Router, DRC and LVS violations       | 0                            | 0, 0 and 0                        | 0, 0 and 0                        | 0, 0 and 0                        | 0, 0 and 0                         | 0, 0 and 0                          |
| Cells                                | <= 100,000 (planned 50,000)  | 49,992 synthesized, 59,367 placed | 49,774 synthesized, 59,365 placed | 49,947 synthesized, 60,260 placed | 50,224 synthesized, 60,260 placed  | 50,224 synthesized, 62,063 placed   |
| Sign-off                             | SIGNOFF PASS                 | SIGNOFF PASS                      | SIGNOFF PASS                      | SIGNOFF OPEN (one goal pending)   | SIGNOFF OPEN (frozen layers, two cell figures) | SIGNOFF PASS (run 019)              |

The scan shift figures of releases 1.0 and 1.1 were taken in runs 008 and
010 from another report than sign-off's shift-mode setup figure, which is
+0.91 ns for releases 1.0 to 1.3. The ECO goals of the later releases, set
in `signoff/burgee_pf_eco.toml`, `signoff/burgee_pf_1_2.toml` and
`signoff/burgee_pf_1_3.toml` before their first layout runs, are measured
by sign-off's frozen check.

| ECO figure     | Release 1.1 goal | Measured (runs 010 to 014)                | Release 1.2 goal | Measured (run 014) | Release 1.3 goal | Measured (run 016)          |
|----------------|------------------|-------------------------------------------|------------------|--------------------|------------------|-----------------------------|------------------------------------|
| cells_added    | <= 40            | 24 (23 cells and the renamed register)    | <= 980           | 972                | 0                | 1, the REVISION tie-high cell |
| cells_removed  | <= 40            | 26 (25 gates and the register's old name) | <= 90            | 81                 | 0                | 1, the REVISION tie-low cell  |
| cells_resized  | <= 20            | 0                                         | <= 20            | 0                  | 0                | 0                           |
| cells_moved    | 0                | 0                                         | 0                | 0                  | 0                | 0                           |
| nets_rerouted  | <= 200           | 151                                       | <= 600           | 612, missed        | <= 39            | 31                          |

## Building

The block needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout, Verilator, Python 3 and
the sign-off command `signoff`, which is the project's sign-off. The team's
synthesis, layout, simulation and equivalence tools are named, with their
versions and the step that each runs, in `tools/README.rst`.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist and cell count by unit |
| `make place` | floorplan, power grid, scan and placement |
| `make route` | clock tree, scan re-order along the clock leaves, timing and hold repair, routing |
| `make final` | post-route ECO, final DEF, netlist, parasitics, GDS and layout picture |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, plain SDC per mode, GDS, clock report |
| `make check-clock`, `check-cells`, `check-views`, `check-scan` | the project's own checks on the final layout |
| `make bench` | every testbench run in the four-state simulator |
| `make equivalence` | the final netlist proved equal to the RTL |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make signoff` | the whole sign-off and the project's own checks, for releases 1.0 to 1.3 and 2.0 in turn, then `check-releases` |
| `make RELEASE=1.1 TARGET` (or `ECO=1`) | the same targets for release 1.1, built in `build/burgee_pf_eco/` on release 1.0's database |
| `make RELEASE=1.2 TARGET` | the same targets for release 1.2, built in `build/burgee_pf_1_2/` on release 1.1's final database |
| `make RELEASE=1.3 TARGET` | the same targets for release 1.3, built in `build/burgee_pf_1_3/` on release 1.2's final database |
| `make RELEASE=2.0 TARGET` | the same targets for release 2.0, release 1.3's patched RTL built through the whole flow on its own outline in `build/burgee_pf_2_0/` |
| `make RELEASE=1.3 metal-eco-plan` | the spare cells and pin changes of release 1.3's metal stage, without routing |
| `make RELEASE=1.2 check-spares`, `check-spares-faults` | the spare plan measured on the final layout, and the check shown to fail on four faulty copies (five for `RELEASE=1.3`, which also judges the spares used, and for `RELEASE=2.0`, which takes the bounds to the nearest spare of each kind) |
| `make check-releases` | the final DEFs and netlists of releases 1.0 and 1.1 against those of run 013, release 1.2's against run 015's, release 1.3's against run 016's and release 2.0's against run 019's |
| `make eco-src`, `eco-bench`, `eco-xcheck` | the patched copies of `rtl/` and `tb/`, and their testbench runs (with `RELEASE` naming the release) |
| `make netlist-bench` | one testbench run on a final netlist (`SIM_TB_DIR`, `NETLIST_RUN` choose the bench and run) |
| `make ci` | the integration steps (the test command) |

Stages redo only when the content of their inputs changes. Build output goes
to `build/`.

## Test command

`make ci` (run by `.ci/run`) runs, for release 1.0, the four-state check
after reset, the sign-off function checks (lock, design, bench, coverage,
mutants), the flow at full size to GDS, the floorplan and scan check, the
scan shift check and the equivalence proof. For releases 1.1, 1.2 and 1.3
it runs the four-state check, the lock, design and bench groups on the
patched RTL, the flow to GDS, the scan shift check and the equivalence
proof, and for releases 1.2 and 1.3 the spare check and its faults. For
release 2.0 it runs the four-state check, the lock, design and bench
groups, the whole flow from synthesis to GDS, the floorplan and scan check,
the early sign-off run on the placed design, the placement, routing, slack
and electrical checks on the final layout, the scan shift check, the
equivalence proof and the spare check with its five faults. Last,
`check-releases` holds releases 1.0 to 2.0 to their released DEFs and
netlists. It closes on a line `N passed, N failed`. On a fresh clone with
no HOME it passed 36 steps in 20.4 min at 7583377, alone on the machine
(22.4 min at 135b818 while run 020 shared it).

Only `make signoff` runs the rest: every sign-off group of the five
configurations (gate-level runs, equivalence and RTL checks, crossings,
power, IR drop, DRC, LVS, goals and record among them, with coverage and
mutants of the later releases' testbenches), the placement, routing,
slack and electrical checks of releases 1.0 to 1.3, the frozen checks of
releases 1.1 to 1.3, and the clock, cell and view checks of every layout.
The early sign-off run of releases 1.0 to 1.3 is left out, since their
placed designs are those of their released builds. In CI, releases 1.0 to 1.3 are held to their released layouts by
hash instead.
