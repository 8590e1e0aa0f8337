# Burgee-PF

Burgee-PF is the sampled temporal prefetcher of one last-level cache slice of
a 64-core server processor. It takes one observation per cycle from the
slice controller, learns for each core and PC which line follows which,
stores the pairs in a hashed metadata table of 8 banks, and walks chains of
pairs ahead of the demand stream on eight lookahead lanes, offering up to
two prefetch candidates per cycle to the LLC request queue. It is one flat
block in ASAP7 with one clock at 1.1 GHz, 48 SRAM macros and about 50,000
synthesized cells.

![Layout](doc/layout_eco.png)

The routed block of release 1.1, run 010 (221.6 x 184.7 um), drawn by
`flow/eco_image.py` from the final DEF: SRAMs labelled by unit, standard
cells coloured by unit, the `clk` pin and the port groups marked on the
edges, the ECO's 23 cells ringed in red, wiring left out. Release 1.0's
picture (run 008) is `doc/layout.png`.

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the reviews of the plan and of the eight-lane change in
`doc/design_review.rst`, and what the slice needs to integrate the block in
`doc/integration.rst`.

## Status

Two releases are signed off. Release 1.0 is commit 65af944. Release 1.1 is
commit 4ac86ba, a functional ECO on the routed database of release 1.0 in
which `ENABLE` resets to 0 and a read-only `REVISION` register at 0x07 reads
1 (`doc/interface.rst`, section 5.1). `make signoff` on a clean checkout of
4ac86ba, with the locked limits beside it (run 012), rebuilt release 1.0
from the RTL to GDS and its hand-off views, then the ECO on that database,
passed the project's own checks on both layouts (clock report at every
corner and mode, hold-buffer and SLVT shares, hand-off views, scan shift
through every chain) and ended in `SIGNOFF PASS burgee_pf: 29 passed` and
`SIGNOFF PASS burgee_pf_eco: 30 passed`, with the frozen check passing.
`signoff/pending` holds no row. Release 1.0 is not tagged in this
repository, so each release is named by its commit.

Release 1.1 keeps release 1.0's RTL, testbench and flow scripts unchanged.
The RTL and testbench changes are patches in `eco/`, which make applies to
copies. `make ECO=1 final` synthesizes the patched RTL with the same script,
finds the two registers whose cones compute something else
(`flow/eco_diff.py`), copies those cones into the release 1.0 database after
its post-route repair, removes the gates left without a load, places the
23 new cells beside their pins with every other cell locked, and routes the
touched nets again (`flow/eco_patch.tcl`). The change list is excerpted in
`runs/010-release-1.1-eco.rst`. The ECO netlist is proved equal to the
patched RTL by `make ECO=1 equivalence`.

Closed in release 1.1:

- `ENABLE` resets to 0, so nothing trains, starts a chain or offers a
  candidate until the slice writes it, and `REVISION` tells the releases
  apart (`doc/interface.rst` and `doc/integration.rst`).
- The ECO changed two registers' cones: 23 cells added, 25 removed, one
  register renamed to its new synthesis name, none moved or resized, 151
  nets rewired, all within the goals set from the patch (run 010).
- The release 1.0 testbench fails its reset run on the ECO netlist (104
  failed checks), and the patched testbench passes all 13 runs there (run
  010).
- Integration builds and checks the ECO too.
- A review of the change found no fault in the RTL and three gaps in the
  interface text, now closed (review items V1 to V3).
- Commit ad8028a extends the release 1.1 testbench patch and leaves the
  design as it was. The chains run pulses `ENABLE` to 0 for one cycle at
  nine positions across one chain step, and exactly one of them ends the
  chain (review item V3). The training run offers both feedback kinds for a
  recorded line with `ENABLE` at 0 and shows that neither touches the
  record or its usefulness counter. `make signoff` on a clean checkout of
  ad8028a gave SIGNOFF PASS for both releases again (run 013).

Open and not done:

- The SRAMs have typical timing views only, and are black boxes in the GDS,
  so their timing is an estimate and their inside is not checked. The DRC
  deck ran on a sample of the die's windows.
- The narrowest margin is hold at the fast corner, +6.1 ps in release 1.0
  and +5.4 ps in release 1.1, on a scan_in port path at its zero early
  budget. The ECO's new cells are not on it.
- The ECO's cone comparison is by random simulation. A change that shows in
  fewer than about one of 8,192 patterns would not be patched, and the
  equivalence proof is what rules that out. Layout nets with more than 16
  leaves are never shared by a new cone.
- Part of the lane logic is placed in the westmost bank channels and in the
  gap between the bank rows, because the west north half is too small for
  eight lanes (review item E3); timing closes there.
- The flow's results depend on the thread count, which is pinned at 8.
- The block has one level, so flat timing across a hierarchy is not needed.

The table below gives the targets of the requirements against the measured
results of both releases. The release 1.0 figures come from run 008 at
227df7f and were given again by runs 009 (65af944), 011, 012 and 013. The
release 1.1 figures come from run 010 at deded9f and were given again by
runs 011 (6969f7e), 012 (4ac86ba) and 013 (ad8028a). Runs are listed in
`runs/runs.csv`, with a record of each in `runs/`.

| Target                               | Limit                        | Release 1.0                       | Release 1.1                       |
|--------------------------------------|------------------------------|-----------------------------------|-----------------------------------|
| Main clock, setup at SS, 5% OCV      | 909 ps, slack >= 0           | +51.1 ps                          | +49.0 ps                          |
| Hold at SS / TT / FF                 | slack >= 0                   | +13.9 / +9.7 / +6.1 ps            | +13.9 / +9.7 / +5.4 ps            |
| Scan shift, setup at SS              | 10 ns, slack >= 0            | +6.57 ns                          | +6.56 ns                          |
| Clock insertion from the corner port | <= 380 ps                    | 318.7 ps (SS), 203.7 ps (FF)      | 318.7 ps (SS), 203.7 ps (FF)      |
| Clock skew, flops and SRAMs          | <= 60 ps                     | 17.1 ps (SS)                      | 17.2 ps (SS)                      |
| Clock-tree pin slew, every corner    | <= 60 ps                     | 49.3 ps (SS)                      | 49.3 ps (SS)                      |
| Hold buffers                         | < 7% of cell area            | 1.65% (2,068 buffers)             | 1.65% (2,068 buffers)             |
| SLVT cells                           | <= 28%                       | 7.61%                             | 7.61%                             |
| Static IR drop per rail              | <= 3%                        | 1.53% VDD, 1.79% VSS              | 1.53% VDD, 1.79% VSS              |
| Candidates, sustained workload       | >= 2000 per 1000 cycles      | 2000                              | 2000                              |
| Training updates, same window        | >= 1000 per 1000 cycles      | 1000                              | 1000                              |
| Chain step without contention        | <= 11 cycles                 | 9 cycles (bench, run chains)      | 9 cycles (bench, run chains)      |
| Chain step, worst contention         | <= 55 cycles (specification) | 32 cycles (bench, run banks)      | 32 cycles (bench, run banks)      |
| Die area, outline frozen at 8 lanes  | <= 40,928.1 um2, 1.2:1, 63%  | 40,928 um2, 1.2000, 63.10%        | 40,928 um2, unchanged             |
| Signal layers                        | M2 to M7                     | M2 to M7                          | M2 to M7                          |
| Router, DRC and LVS violations       | 0                            | 0, 0 and 0                        | 0, 0 and 0                        |
| Cells                                | <= 100,000 (planned 50,000)  | 49,992 synthesized, 59,367 placed | 49,774 synthesized, 59,365 placed |
| Sign-off                             | SIGNOFF PASS                 | SIGNOFF PASS                      | SIGNOFF PASS                      |

The ECO's own goals, set in `signoff/burgee_pf_eco.toml` from the patch
before its layout run, are measured by sign-off's frozen check.

| ECO figure     | Goal   | Measured (runs 010 to 013)                    |
|----------------|--------|-----------------------------------------------|
| cells_added    | <= 40  | 24 (23 cells and the renamed register)        |
| cells_removed  | <= 40  | 26 (25 gates and the register's old name)     |
| cells_resized  | <= 20  | 0                                             |
| cells_moved    | 0      | 0                                             |
| nets_rerouted  | <= 200 | 151                                           |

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
| `make signoff` | the whole sign-off and the project's own checks, for release 1.0 and then release 1.1 |
| `make ECO=1 TARGET` | the same targets for release 1.1, built in `build/burgee_pf_eco/` on release 1.0's database |
| `make eco-src`, `eco-bench`, `eco-xcheck` | the patched copies of `rtl/` and `tb/`, and their testbench runs |
| `make netlist-bench` | one testbench run on a final netlist (`SIM_TB_DIR`, `NETLIST_RUN` choose the bench and run) |
| `make ci` | the integration steps (the test command) |

Stages redo only when the content of their inputs changes. Build output goes
to `build/`.

## Test command

`make ci` (run by `.ci/run`) runs the four-state check after reset, the
sign-off function checks (lock, design, bench, coverage, mutants), the flow
at full size to GDS, the floorplan and scan check, the early sign-off run on
the placed design, the placement, routing, slack and electrical checks on
the final layout, the scan shift check and the equivalence proof of the
final netlist. It then does the same for release 1.1: the four-state check
and the lock, design and bench groups of `signoff/burgee_pf_eco.toml` on the
patched RTL, the ECO flow to GDS, the layout checks with the frozen check,
the scan shift check and the equivalence proof against the patched RTL. It
closes on a line `N passed, N failed`.
