# Burgee-PF

Burgee-PF is the sampled temporal prefetcher of one last-level cache slice of
a 64-core server processor. It takes one observation per cycle from the
slice controller, learns for each core and PC which line follows which,
stores the pairs in a hashed metadata table of 8 banks, and walks chains of
pairs ahead of the demand stream on eight lookahead lanes, offering up to
two prefetch candidates per cycle to the LLC request queue. It is one flat
block in ASAP7 with one clock at 1.1 GHz, 48 SRAM macros and about 50,000
synthesized cells.

![Layout](doc/layout.png)

The routed block of run 008 (221.6 x 184.7 um), drawn by
`flow/layout_image.py` from the final DEF: SRAMs labelled by unit, standard
cells coloured by unit, the `clk` pin and the port groups marked on the
edges, wiring left out.

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the reviews of the plan and of the eight-lane change in
`doc/design_review.rst`, and what the slice needs to integrate the block in
`doc/integration.rst`.

## Status

Release 1.0 is commit 65af944, tagged `v1.0`, and is signed off. `make
signoff` on a clean checkout of that commit (run 009) rebuilt the block from
the RTL to GDS and the hand-off views, passed the project's own checks
(clock report at every corner and mode, hold-buffer and SLVT shares,
hand-off views, scan shift through every chain) and ended in `SIGNOFF PASS`,
with every figure equal to the recorded run 008. `signoff/pending` holds no
row. The RTL is frozen at eight lanes, with the outline of run 005 (die
221.616 x 184.680 um, core 217.296 x 180.360 um) fixed in
`flow/settings.tcl`. The hand-off views are described in
`doc/integration.rst`.

Closed in this revision:

- `LANES` is 8, the value nearest the planned size (run 005), with 48 SRAMs
  and about 50,000 cells; the limits' cell ceiling is 100,000.
- The scan chains are stitched again along the clock leaves after the tree
  is built, which took the scan-path hold buffers from 5,943 to about 900
  and all hold buffers from 5.39% to 1.65% of the cell area (runs 006, 008).
- The static drop at the 64x28 sampler SRAMs, the worst on both rails, fell
  from 2.43% / 2.67% to 1.53% / 1.79% (VDD / VSS) with M7 straps at the M6
  pitch and denser M5 straps over those SRAMs (runs 007, 008).
- A scripted post-route ECO stage repairs slew, setup and hold on the routed
  database and lists what it changed (run 006).
- The eight-lane review's cases E1 to E10 are in the review table; E1, a
  metadata hash that put 4 KB-aligned streams on one bank, is fixed.
- Hand-off views, plain constraints per mode and the clock report are built
  by `make views` and read back by `make check-views`.

Open and not done:

- The SRAMs have typical timing views only, and are black boxes in the GDS,
  so their timing is an estimate and their inside is not checked. The DRC
  deck ran on a sample of the die's windows.
- The narrowest margin is hold at the fast corner (+6.1 ps, a scan_in port
  path at its zero early budget).
- Part of the lane logic is placed in the westmost bank channels and in the
  gap between the bank rows, because the west north half is too small for
  eight lanes (review item E3); timing closes there.
- The flow's results depend on the thread count, which is pinned at 8.
- The block has one level, so flat timing across a hierarchy is not needed.

The table below gives the targets of the requirements against the measured
results, with the commit and run behind each figure. Run 009, on release
commit 65af944, gave every figure again. Runs are listed in
`runs/runs.csv`, with a record of each in `runs/`.

| Target                               | Limit                        | Measured                          | Run, commit  |
|--------------------------------------|------------------------------|-----------------------------------|--------------|
| Main clock, setup at SS, 5% OCV      | 909 ps, slack >= 0           | +51.1 ps                          | 008, 227df7f |
| Hold at SS / TT / FF                 | slack >= 0                   | +13.9 / +9.7 / +6.1 ps            | 008, 227df7f |
| Scan shift, setup at SS              | 10 ns, slack >= 0            | +6.57 ns                          | 008, 227df7f |
| Clock insertion from the corner port | <= 380 ps                    | 318.7 ps (SS), 203.7 ps (FF)      | 008, 227df7f |
| Clock skew, flops and SRAMs          | <= 60 ps                     | 17.1 ps (SS)                      | 008, 227df7f |
| Clock-tree pin slew, every corner    | <= 60 ps                     | 49.3 ps (SS)                      | 008, 227df7f |
| Hold buffers                         | < 7% of cell area            | 1.65% (2,068 buffers)             | 008, 227df7f |
| SLVT cells                           | <= 28%                       | 7.61%                             | 008, 227df7f |
| Static IR drop per rail              | <= 3%                        | 1.53% VDD, 1.79% VSS              | 008, 227df7f |
| Candidates, sustained workload       | >= 2000 per 1000 cycles      | 2000                              | 008, 227df7f |
| Training updates, same window        | >= 1000 per 1000 cycles      | 1000                              | 008, 227df7f |
| Chain step without contention        | <= 11 cycles                 | 9 cycles (bench, run chains)      | 008, 227df7f |
| Chain step, worst contention         | <= 55 cycles (specification) | 32 cycles (bench, run banks)      | 008, 227df7f |
| Starting utilization, aspect         | 63%, 1.2:1                   | 63.10%, 1.2000                    | 008, 227df7f |
| Signal layers                        | M2 to M7                     | M2 to M7                          | 008, 227df7f |
| Router, DRC and LVS violations       | 0                            | 0, 0 and 0                        | 008, 227df7f |
| Cells                                | <= 100,000 (planned 50,000)  | 49,992 synthesized, 59,367 placed | 008, 227df7f |
| Sign-off                             | SIGNOFF PASS                 | SIGNOFF PASS                      | 008, 227df7f |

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
| `make signoff` | the whole sign-off and the project's own checks |
| `make ci` | the integration steps (the test command) |

Stages redo only when the content of their inputs changes. Build output goes
to `build/`.

## Test command

`make ci` (run by `.ci/run`) runs the four-state check after reset, the
sign-off function checks (lock, design, bench, coverage, mutants), the flow
at full size to GDS, the floorplan and scan check, the early sign-off run on
the placed design, the placement, routing, slack and electrical checks on
the final layout, the scan shift check and the equivalence proof of the
final netlist, and closes on a line `N passed, N failed`.
