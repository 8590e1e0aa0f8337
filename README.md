# Burgee-PF

Burgee-PF is the sampled temporal prefetcher of one last-level cache slice of
a 64-core server processor. It takes one observation per cycle from the
slice controller, learns for each core and PC which line follows which,
stores the pairs in a hashed metadata table of 8 banks, and walks chains of
pairs ahead of the demand stream on six lookahead lanes, offering up to two
prefetch candidates per cycle to the LLC request queue. It is one flat block
in ASAP7 with one clock at 1.1 GHz, 46 SRAM macros and about 45,000 cells.

![Layout](doc/layout.png)

The routed block of runs 003 and 004 (212.5 x 177.1 um): SRAMs in dark blue over the
signal wiring on M2 to M7, drawn by `flow/layout_image.py`.

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

The block is signed off. `make signoff` on a clean checkout of commit
0e5ec35 (run 004) rebuilt it from the RTL to GDS, passed the project's own
checks (clock report at every corner and mode, hold-buffer and SLVT shares,
hand-off views, scan shift through every chain) and ended in `SIGNOFF PASS`.
`signoff/pending` holds no row. The RTL is frozen at that commit, with the
outline of run 004 (die 212.544 x 177.120 um, core 208.224 x 172.800 um)
fixed in `flow/settings.tcl`.

Open and not done:

- The plan's horizontal crossbar channel between the two rows of banks is
  closed at this outline, and the crossbar wires cross the bank macros on M5
  to M7 (runs 002 and 003).
- No value of `LANES` comes near the 85,000-cell estimate (run 001), so
  `LANES` stays at the planned 6.
- The SRAMs have typical timing views only, and are black boxes in the GDS,
  so their timing is an estimate and their inside is not checked. The DRC
  deck ran on 80 of the die's 396 windows.
- The narrowest margins are hold at the fast corner (+7.9 ps) and the VSS
  drop (2.70% against 3%).
- The flow's results depend on the thread count, which is pinned at 8.
- The block has one level, so flat timing across a hierarchy is not needed.

The table below gives the targets of the requirements against the measured
results, with the commit and run behind each figure. Runs are listed in
`runs/runs.csv`, with a record of each in `runs/`.

| Target                               | Limit                       | Measured                          | Run, commit  |
|--------------------------------------|-----------------------------|-----------------------------------|--------------|
| Main clock, setup at SS, 5% OCV      | 909 ps, slack >= 0          | +31.4 ps                          | 004, 0e5ec35 |
| Hold at SS / TT / FF                 | slack >= 0                  | +24.4 / +13.7 / +7.9 ps           | 004, 0e5ec35 |
| Scan shift, setup at SS              | 10 ns, slack >= 0           | +899.2 ps                         | 004, 0e5ec35 |
| Clock insertion from the corner port | <= 380 ps                   | 328.1 ps (SS), 202.8 ps (FF)      | 004, 0e5ec35 |
| Clock skew, flops and SRAMs          | <= 60 ps                    | 13.9 ps (SS)                      | 004, 0e5ec35 |
| Clock-tree pin slew, every corner    | <= 60 ps                    | 48.0 ps (SS)                      | 004, 0e5ec35 |
| Hold buffers                         | < 7% of cell area           | 5.19%                             | 004, 0e5ec35 |
| SLVT cells                           | <= 28%                      | 0.65%                             | 004, 0e5ec35 |
| Static IR drop per rail              | <= 3%                       | 2.47% VDD, 2.70% VSS              | 004, 0e5ec35 |
| Candidates, sustained workload       | >= 2000 per 1000 cycles     | 2000                              | 004, 0e5ec35 |
| Training updates, same window        | >= 1000 per 1000 cycles     | 1000                              | 004, 0e5ec35 |
| Chain step without contention        | <= 11 cycles                | 9 cycles (bench, run chains)      | 004, 0e5ec35 |
| Starting utilization, aspect         | 63%, 1.2:1                  | 62.99%, 1.2000                    | 004, 0e5ec35 |
| Signal layers                        | M2 to M7                    | M2 to M7                          | 004, 0e5ec35 |
| Router and DRC violations            | 0                           | 0 and 0                           | 004, 0e5ec35 |
| Cells                                | <= 170,000 (planned 85,000) | 42,099 synthesized, 52,909 placed | 004, 0e5ec35 |
| Sign-off                             | SIGNOFF PASS                | SIGNOFF PASS                      | 004, 0e5ec35 |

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
| `make route` | clock tree, timing and hold repair, routing |
| `make final` | final DEF, netlist, parasitics, GDS and layout picture |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC, GDS |
| `make check-clock`, `check-cells`, `check-views`, `check-scan` | the project's own checks on the final layout |
| `make bench` | every testbench run in the four-state simulator |
| `make equivalence` | the placed netlist proved equal to the RTL |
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
