# Burgee-PF

Burgee-PF is the sampled temporal prefetcher of one last-level cache slice of a
64-core server processor. It takes one observation per cycle from the slice
controller, learns for each core and PC which line follows which, stores the
pairs in a hashed metadata table of 8 banks, and walks chains of pairs ahead of
the demand stream on eight lookahead lanes, offering up to two prefetch
candidates per cycle to the LLC request queue. It is one flat block in ASAP7
with one clock, 48 SRAM macros and about 50,000 synthesized cells. The clock
runs at 1.1 GHz in releases 1.0 to 2.0, and release 3.0 is the 1.2 GHz grade
of release 2.0, at 833 ps on the same outline. Release 3.1 is release 3.0 with
its ready inputs on the last multiplexer before their registers, and is the
1.2 GHz grade's hand-off.

![Layout](doc/layout_3_1.png)

The routed block of release 3.1 (210.0 x 175.0 um), drawn by
`flow/spare_image.py` from the final DEF of the build of 072d936 (run 030):
SRAMs labelled by unit, standard cells coloured by unit, the `clk` pin and the
port groups marked on the edges, the 83 spare groups as small yellow squares and
the four REVISION tie pairs as rings, wiring left out. The pictures of release
3.0 (run 023), release 2.0 (run 019), release 1.3 (run 016), release 1.2 (run 014), release 1.1 (run
010) and release 1.0 (run 008) are
`doc/layout_3_0.png`, `doc/layout_2_0.png`, `doc/layout_1_3.png`,
`doc/layout_1_2.png`, `doc/layout_eco.png` and `doc/layout.png`.

## Releases

Releases 1.0, 1.1, 2.0, 3.0 and 3.1 are signed off, and releases 1.2 and 1.3
are built and open on their rows of `signoff/pending`. No release is tagged, so each is named
by its commit, as listed below.

| Release | Commit | Sign-off runs | Verdict | What it is |
|---|---|---|---|---|
| 1.0 | 65af944 | 008 (227df7f), 009 | `SIGNOFF PASS` | eight-lane block, whole flow, die of 40,928.0 um2 |
| 1.1 | 4ac86ba | 010 (deded9f), 012 | `SIGNOFF PASS` | functional ECO on release 1.0's routed database, `ENABLE` resets to 0, `REVISION` (0x07) reads 1 |
| 1.2 | fd3066b | 014, 015 (338339e) | `SIGNOFF OPEN` on goals | base-layer revision on release 1.1's routed database, spare cells, `REVISION` 2 from tie cells |
| 1.3 | 321f572 | 016, 017 (0a42a4e) | `SIGNOFF OPEN` on frozen, goals | metal-only change from release 1.2's spare cells, `HIT_CHAIN_DISABLE` (bit 1 of `ENABLE`), `REVISION` 3 |
| 2.0 | 2a0c1fb | 019 | `SIGNOFF PASS` | release 1.3's function, whole flow, die of 209.952 x 174.960 um (36,733.2 um2), 10.25% smaller |
| 3.0 | a6fc92f | 023, 024 (934ef19) | `SIGNOFF PASS` | release 2.0 at 833 ps (1.2 GHz) on its outline, whole flow; its timing model's `cand_ready` setup is listed open |
| 3.1 | 072d936 | 030, 031 (91b6d37) | `SIGNOFF PASS` | release 3.0 with the ready inputs at the last multiplexer, RTL proved equal to 3.0's; the 1.2 GHz hand-off, models equal to the block, no buffer at a packet D pin |

Run 031, `make signoff` on a clean checkout of 91b6d37 with an empty HOME, gave
the verdicts above for releases 1.0 to 3.1 (run 024 at 934ef19 did so for 1.0 to
3.0) and found each byte-identical to its released build. It ends with an error
on release 3.0's view check alone, which is listed (below). Release 3.1's
first layout (640f0dd, signed off in runs 027 and 028) left 12 hold buffers at
packet D pins and was replaced by run 029's, which holds those D nets from the
repairs and was signed off in run 030. `REVISION` reads 3 in releases 1.3,
2.0, 3.0 and 3.1, since it names the register map and the behaviour, and the
slice tells the layouts apart by its die revision and the grade by the part's
bin (`doc/interface.rst`, section 5.1).

## Releases 3.1 and 3.0 against their targets

The table below gives the targets of the requirements against release 3.1 (run
030 at 072d936) and release 3.0 (run 023 at a6fc92f), both at 833 ps on release
2.0's outline. Release 2.0's figures at 909 ps are in `doc/releases.rst`,
section 5.

| Target | Limit | Release 3.0 | Release 3.1 |
|---|---|---|---|
| Main clock, setup at SS, 5% OCV | 833 ps, slack >= 0 (3.1 goal +25 ps) | +12.4 ps | +40.1 ps |
| Hold at SS / TT / FF | slack >= 0 | +23.7 / +13.5 / +8.8 ps | +22.1 / +16.0 / +8.7 ps |
| Scan shift, setup at SS | 10 ns, slack >= 0 | +0.80 ns (sign-off's shift figure) | +0.83 ns (sign-off's shift figure) |
| Port budgets outside the block | 360, 410 and 500 ps, as at 1.1 GHz | met, closest `stat_ready` | met, closest `stat_ready` |
| Timing models against the flat block (3.1 goal) | within 1 ps, every corner | 9.5 ps short on `cand_ready[1]` (listed) | every arc within 1 ps |
| Flow's final setup against sign-off's (3.1 goal) | within about 5 ps | -10.3 against +12.4 ps | +32.4 against +40.1 ps (open) |
| Buffers at ingress packet D pins (3.1 goal) | none | 74 | 0 |
| Clock insertion from the corner port | <= 380 ps | 314.6 ps (SS), 197.0 ps (FF) | 336.3 ps (SS), 207.2 ps (FF) |
| Clock skew, flops and SRAMs | <= 60 ps | 21.8 ps (SS) | 15.3 ps (SS) |
| Clock-tree pin slew, every corner | <= 60 ps | 56.0 ps (SS) | 53.5 ps (SS) |
| Hold buffers | < 7% of cell area | 2.01% (2,549 buffers) | 1.71% (2,226 buffers) |
| SLVT cells | <= 28% | 8.81% | 3.46% |
| Static IR drop per rail | <= 3% | 1.70% VDD, 1.99% VSS | 1.69% VDD, 1.98% VSS |
| Candidates, sustained workload | >= 2000 per 1000 cycles | 2000 | 2000 |
| Training updates, same window | >= 1000 per 1000 cycles | 1000 | 1000 |
| Chain step without contention | <= 11 cycles | 9 cycles (bench, run chains) | 9 cycles (bench, run chains) |
| Chain step, worst contention | <= 55 cycles (specification) | 32 cycles (bench, run banks) | 32 cycles (bench, run banks) |
| Die area, release 2.0 goal | <= 36,835.3 um2, 1.195 to 1.205 | 36,733 um2, 1.2000 | 36,733 um2, 1.2000 |
| Power, leakage (recorded) | no limit | 288.2 mW, 6.38 mW | 288.8 mW, 6.32 mW |
| Cell area, wire length (recorded) | no limit | 10,352 um2, 576,016 um | 10,512 um2, 595,527 um |
| Signal layers | M2 to M7 | M2 to M7 | M2 to M7 |
| Router, DRC and LVS violations | 0 | 0, 0 and 0 | 0, 0 and 0 |
| Cells | <= 100,000 (planned 50,000) | 49,794 synthesized, 60,517 placed | 51,354 synthesized, 61,448 placed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (run 023) | SIGNOFF PASS (run 030) |

Release 1.0's figures, at the outline frozen at eight lanes (40,928 um2), are
in `doc/releases.rst`, section 1. Runs are listed in `runs/runs.csv`, with a
record of each in `runs/`.

## Building

The block needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout, Verilator, Python 3 and the
sign-off command `signoff`, which is the project's sign-off. The team's
synthesis, layout, simulation and equivalence tools are named, with their
versions and the step that each runs, in `tools/README.rst`. Stages redo only
when the content of their inputs changes, and build output goes to `build/`.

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
| `make signoff` | the whole sign-off and the project's own checks for each release in turn, then `check-releases` |
| `make RELEASE=1.1 TARGET` (or `ECO=1`) | the same targets for release 1.1, built in `build/burgee_pf_eco/` on release 1.0's database |
| `make RELEASE=1.2 TARGET` | the same targets for release 1.2, built in `build/burgee_pf_1_2/` on release 1.1's final database |
| `make RELEASE=1.3 TARGET` | the same targets for release 1.3, built in `build/burgee_pf_1_3/` on release 1.2's final database |
| `make RELEASE=2.0 TARGET` | the same targets for release 2.0, release 1.3's patched RTL built through the whole flow on its own outline in `build/burgee_pf_2_0/` |
| `make RELEASE=3.0 TARGET` | the same targets for release 3.0, release 2.0 at 833 ps built through the whole flow in `build/burgee_pf_3_0/` |
| `make RELEASE=3.1 TARGET` | the same targets for release 3.1, release 3.0's patched RTL with `eco/release_3_1/rtl.patch` built through the whole flow in `build/burgee_pf_3_1/` |
| `make RELEASE=3.1 rtl-equivalence` | release 3.1's RTL proved equal to release 3.0's, register by register |
| `make RELEASE=3.1 check-cells-fault` | the cell check shown to fail on a misnamed and a mislisted hold buffer and on a buffer at a packet D pin |
| `make RELEASE=1.3 metal-eco-plan` | the spare cells and pin changes of release 1.3's metal stage, without routing |
| `make RELEASE=1.2 check-spares`, `check-spares-faults` | the spare plan measured on the final layout, and the check shown to fail on four faulty copies (five for `RELEASE=1.3`, which also judges the spares used, and for `RELEASE=2.0`, `3.0` and `3.1`, which take the bounds to the nearest spare of each kind) |
| `make check-releases` | the final DEFs and netlists of releases 1.0 and 1.1 against run 013's, 1.2 against run 015's, 1.3 against run 016's, 2.0 against run 019's, 3.0 against run 023's and 3.1 against run 030's |
| `make path-classes` | times a routed build at another period (`MEASURE_BUILD`, `MEASURE_PERIOD`) and lists its late registers by class |
| `make eco-src`, `eco-bench`, `eco-xcheck` | the patched copies of `rtl/` and `tb/`, and their testbench runs (with `RELEASE` naming the release) |
| `make netlist-bench` | one testbench run on a final netlist (`SIM_TB_DIR`, `NETLIST_RUN` choose the bench and run) |
| `make ci` | the integration steps (the test command) |

## Test command

`make ci` (run by `.ci/run`) runs, for each of releases 1.0 to 2.0, the
four-state check, the lock, design and bench groups of sign-off, the flow to
GDS, the scan shift check and the equivalence proof, with coverage and mutants
for release 1.0 and the spare checks from release 1.2 on. Release 3.0 is built
to GDS with its scan, proof and spare checks. For release 3.1 it runs the
four-state check, the proof of its RTL against release 3.0's, the bench, the
flow, the floorplan check, the early sign-off run on the placed design, the
placement, routing, slack and electrical checks on the final layout, scan,
proof and spare checks. It runs
`check-releases` last, which holds releases 1.0 to 3.1 to their released final
DEFs and netlists, and closes on a line `N passed, N failed`. On a fresh clone
of 33f06e0 with no HOME it passed 49 steps in 27.5 min alone on the machine (27.0 min on 59bfeb7 beside run 031). Only `make signoff` runs
the rest of sign-off, the floorplan, early, layout and frozen checks of
releases 1.0 to 3.0, and the clock, cell and view checks of each layout.

## What is open

- Release 3.1's flow reads +32.4 ps at the end where sign-off reads +40.1 ps,
  against the goal of about 5 ps apart. The flow's extractor gives about 8.5%
  more capacitance than the one sign-off runs (run 025), and the flow's worst
  path, a lane queue's count, has 61 ps of wire; on sign-off's parasitics the
  flow's timer reads +41.2 ps (run 030). Run 027's layout, with the D pin
  buffers, came within 1.3 ps. The router's extraction with sign-off's
  settings gave the same figure; no attempt has been made to close the gap.
  It stands in `signoff/pending` as `release_3_1/goals/flow-signoff-gap`.
- The flow change that keeps the packet D nets from the repairs (run 029) was
  not reviewed by a second reader.
- In release 3.1 one hold buffer (`hold13050`) stands on the pop's path to
  `tail_packet[62]`, ahead of its select gate, where setup repair had merged
  the bit's `obs_data` term with the pop's select into one gate outside the
  select module. It costs that path 22.7 ps (+39.1 ps left, run 029), and
  stands in `signoff/pending` as `release_3_1/goals/pop-path-hold-buffer`.
- Builds of release 3.1's RTL that differ in a few cells ahead of the tree
  gave final slacks from +6.3 to +34.7 ps in the flow (run 026), so release
  3.1's +40.1 ps is that of its layout, not a bound over placement noise.
- Release 3.1's review came while its first layout was placing; that build
  was dropped, and the flow change alone had been built on release 3.0's RTL
  before the review (run 025).
- Release 3.0's slow-corner timing model gives `cand_ready[1]` 9.5 ps less
  setup than the flat block (5.3 ps for `cand_ready[0]`, 4.6 and 2.2 ps at the
  typical and fast corners), since the model writer leaves out paths through a
  full adder's internal carry to sum arc. The row stands in `signoff/pending`,
  since release 3.0 is released as it is; release 3.1's models have no such
  gap.
- Release 3.0 has +12.4 ps of setup slack at 833 ps (run 023), its flow counts
  `scan_en` in func (-10.3 ps at the end), and about 31 of its cells (47 of
  release 2.0's) are named as hold buffers outside the hold lists (run 022).
  Release 3.1 mends all three.
- Release 1.2 is open on its one row of `signoff/pending`. It reroutes 612 nets
  against a goal of 600 (run 014), as the router takes up about 120 neighbouring
  wires while it routes the spare tie nets. Three group placements gave 636, 631
  and 612.
- Release 1.3 is open on nine rows. Its frozen check finds changes on M1 (28 V1
  via enclosures on cell pins), V3 and M4 (10 and 11), V4 and M5 (4 each), and
  V5 and M6 (1 each), where nine existing nets gain branches above M3 (run 016,
  three routings tried).
- Release 1.3 counts 1 cell added and 1 removed against goals of 0 (run 016,
  again in runs 020 and 031), since sign-off counts the `REVISION` bit 0 tie cells by
  their connected pins. This is listed as a fault of the command.
- Release 1.3's worst setup path, the new read term of `stat_data[1]`, has
  +38.9 ps at the slow corner against +50.5 ps in release 1.2 (run 016).
- Release 2.0 has +25.6 ps of setup slack and 339.2 ps of clock insertion (run
  019) against +51.1 ps and 318.7 ps in release 1.0 (run 008), closest at the
  ports' ready inputs and the lanes' region reads (run 018).
- Release 2.0's placed slack moved by 14 ps when only the upper bank ways moved
  by 0.096 um (run 018).
- About 3,600 um2 of release 2.0's lane logic stands in the three western bank
  channels (`doc/spec.rst`, section 6.1). In releases 1.0 to 1.3 part of it
  stands in the westmost channels and the gap between the bank rows (review item
  E3), and timing closes there.
- The narrowest margin is hold at the fast corner, on a `scan_in` port path in
  releases 1.0 to 1.3 (+6.1, +5.4, +5.8 and +5.6 ps, runs 008, 010, 014 and
  016) and on a bank register into an SRAM's `ce_in` in release 2.0 (+5.7 ps,
  run 019). Release 3.0 has +8.8 ps, on a scan input (run 023), and release
  3.1 +8.7 ps, on a bank register into a lane's scan input (run 030).
- A mutant of lane 5's issue pointer reset survives in releases 1.2 to 3.1
  (runs 015, 016, 019, 023 and 030), since the interface does not order two slots ready in
  the same cycle after a reset.
- The SRAMs have typical timing views only and are black boxes in the GDS. The
  DRC deck runs on a sample of the die's windows (runs 019, 023 and 030).
- The ECO cone comparison is by random simulation, so a change seen in fewer
  than about one of 8,192 patterns is left to the equivalence proof (run 010).
  Nets with more than 16 leaves are not shared by a new cone.
- The spare distance bound is taken to a group's centre, and a group's flip-flop
  can stand up to 8.9 um from it (run 014).
- The flow's results depend on the thread count, pinned at 8. The block has one
  level, so flat timing across a hierarchy is not needed.

## Documents

Each release's build, runs, figures, goals and open rows are given in
`doc/releases.rst`, and the tools in `tools/README.rst`. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the reviews
in `doc/design_review.rst`, and the slice's integration notes in
`doc/integration.rst`.
