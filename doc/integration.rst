==============================
Burgee-PF integration notes
==============================

Burgee-PF is placed once in each of the 64 LLC slices. It is a hard block
with its own power grid, clock tree and scan chains. This document gives what
the slice needs to place, connect, time and test it. Figures are those of
the release build, from the views that ``make views`` writes into
``build/burgee_pf/views``. Release 1.1 is a functional ECO on that layout,
with the same outline, pins, macro places and clock tree, and its views are
written by ``make ECO=1 views`` (also written ``make RELEASE=1.1 views``)
into ``build/burgee_pf_eco/views``. Release 1.2 is a base-layer revision on
release 1.1's layout, with the same outline, pins, pin order, macro places
and clock tree. It adds spare cells so that later revisions can be made in
metal alone (section 8), and its views are written by
``make RELEASE=1.2 views`` into ``build/burgee_pf_1_2/views``. The figures
of releases 1.1 and 1.2 differ from release 1.0's only where noted.
Release 2.0 is release 1.3's function on a smaller outline, with its own
pins, views and figures (section 9). Release 3.0 is release 2.0 at 833 ps
(1.2 GHz) on release 2.0's outline (section 10).

1 Views
=======

The hand-off views are listed below.

============================== ===============================================================
File                           Content
============================== ===============================================================
``burgee_pf.lef``              abstract: size, pins with layers and shapes, M1 to M7 blocked
                               over the whole die, VDD and VSS pins on M8 and M9
``burgee_pf_ss.lib``           timing model at the slow corner (SS, 0.63 V, 100 C)
``burgee_pf_tt.lib``           timing model at the typical corner
``burgee_pf_ff.lib``           timing model at the fast corner
``burgee_pf.v``                final netlist, scan chains stitched
``burgee_pf_ss.spef``,         parasitics of the final layout (one RC model serves both)
``burgee_pf_ff.spef``
``burgee_pf_func.sdc``         constraints of the functional mode, plain SDC
``burgee_pf_shift.sdc``        constraints of scan shift, plain SDC
``burgee_pf.gds``              layout, SRAMs as black boxes (section 9)
``burgee_pf_clock.rpt``        clock report from the ``clk`` pin, every mode and corner
============================== ===============================================================

Each timing model was written in a session of its own corner, from
constraints without a driving cell on ``clk``, and its arcs are within 1 ps of
the flat block's timing at that corner. The models hold the 5% derate in
their setup and hold checks but not in their clock-to-output arcs, so the
slice applies its own derates to them. The plain constraints were read back
on the final netlist and parasitics with nothing else loaded, and give the
slack of the project's constraints to 0.0001 ps. ``make check-views``
repeats these comparisons.

2 Placement and pins
====================

The block is a rectangle of 221.616 x 184.680 um (1.2 to 1), fixed at RTL
freeze, with its core 2.16 um inside the edge. It holds 8 lanes and 48 SRAM
macros. Its pins are on three edges, as listed below. Pins on the west edge
are on M4, and pins on the north and south edges on M5.

=========== ========================================= ================================
Edge        Pins                                      Neighbour
=========== ========================================= ================================
west        ``clk`` (southernmost), ``obs_*`` (south   slice controller, clock spine tap
            half), ``stat_*`` (north half)
north       ``cand_*`` (west part, above the lanes)   LLC request queue
south       ``rst_n`` (west end), ``scan_*`` (west    test and reset distribution
            third)
=========== ========================================= ================================

The abstract blocks M1 to M7 over the whole die, since the block routes its
signals on M2 to M7 and its grid on M1, M2 and M5 to M7. The slice can cross
the block on M8 and M9 only, with its supply straps. The slice should keep
its own cells 2.16 um clear of the block's edge, the width of the block's
own core margin, so that every pin can be reached on its layer from
outside.

3 Power
=======

VDD and VSS are the block's M9 straps (1.6 um wide at a pitch of 20.48 um,
running north to south) and M8 straps (east to west), which the slice's M8
and M9 grid joins directly. At the sustained workload the block draws
264.4 mW at the typical corner, most of it in the SRAMs at the power that
the requirements give them (run 008). With ideal supplies at its M9 straps its static
drop is 1.53% of VDD and 1.79% of VSS (run 008), and releases 1.1 to 1.3
give the same (runs 010, 014 and 016). Drops of the levels add, so for the
3% budget to hold at the block's cells the slice's grid may drop at most 3%
less the block's own drop on each rail at the block's M9 straps. For
releases 1.0 to 1.3 that is 1.47% on VDD and 1.21% on VSS. Sections 9 to
11 give the allowance of each later release.

4 Clock
=======

The clock enters at ``clk`` from the slice's spine tap at the south-west
corner. The block builds its own tree from that pin to every flop and SRAM
clock pin, nine to eleven cells deep, with its 204 clock gates sized by their
load. The spare flip-flops of release 1.2 have their clock pins tied low and
are not on the tree. The clock report gives, for every mode and corner, the
insertion delay, the skew and the levels per SRAM and per flop group, the
tree cells by type and the worst slew at a tree pin. Its main figures are
given below, in ps from the ``clk`` pin, for the functional mode of the
release build (runs 008 and 009). Scan shift gives the same. Release 1.1
moves the slow corner's early insertion to 258.1 ps and its skew to 17.2 ps,
and the typical corner's mean register arrival to 219.8 ps (run 010).
Release 1.2 gives 318.6 ps of late insertion and 17.2 ps of skew at the slow
corner.

======================== ======== ======== ========
Figure                   Slow     Typical  Fast
======================== ======== ======== ========
insertion, early         258.2    197.4    161.2
insertion, late          318.7    244.6    203.7
mean register arrival    287.9    219.9    181.6
skew, flops and SRAMs    17.1     13.3     15.1
worst tree pin slew      49.3     40.5     39.7
======================== ======== ======== ========

The slice's spine budget is 380 ps of insertion from the corner pin. The
timing models carry the block's latency in their arcs, so the slice times
the ports with the models as they are and balances its own registers at the
ports against the model, not against the ``clk`` pin.

5 Port timing
=============

The port budgets of the block count from the mean clock arrival at the
block's own registers, not from the ``clk`` pin. The slice must therefore
time its side of each port against a clock that arrives at the block's
registers one mean insertion delay after the ``clk`` pin. For the status
port this means that the 500 ps output delay starts from the block's
register clock, and the block's insertion delay is not taken out of it.

The port budgets are listed below.

==================================== ========= ==========================
Port                                 Direction Budget outside the block
==================================== ========= ==========================
``obs_valid``, ``obs_data``          in        360 ps
``obs_ready``                        out       360 ps
``stat_valid``, ``stat_data``        out       500 ps
``stat_ready``                       in        500 ps
``cand_valid``, ``cand_data``        out       410 ps
``cand_ready``                       in        410 ps
scan and data ports in scan shift    both      3 ns at 100 MHz
==================================== ========= ==========================

Every output is driven from a register, and every input goes to a register
through logic only, so each port has one register's timing inside the
block.

6 Reset and initialization
==========================

``rst_n`` is asserted asynchronously and must be held low for at least 16
cycles with ``clk`` running. The block closes its ports at the assertion and
clears its SRAMs for 256 cycles after release. ``obs_ready`` rises 260 edges
after the first edge with ``rst_n`` high, and the first packet can be taken
at the edge after that. The slice must then write the configuration registers
that it needs and write 1 to ``ENABLE`` last. From release 1.1 on
``ENABLE`` resets to 0, so the block trains nothing and offers no candidate
until that write. In release 1.3 that write also keeps ``HIT_CHAIN_DISABLE``
(bit 1) at 0, which software written for an earlier release must do.
The interface document, section 3, gives the exact sequence.

7 Test
======

The block has 16 scan chains from ``scan_in`` to ``scan_out``, with
``scan_en`` as the shift enable and the clock gates' test enable. Up to
release 1.2 they hold 929 or 930 flops each (14,875 in all), and five chains
invert from ``scan_in`` to ``scan_out``. Release 1.3 splices the spare
flip-flop that holds ``HIT_CHAIN_DISABLE`` into chain 12, which then holds
931 flops and inverts, so six chains invert and the longest shift is 931
cycles. The test program's patterns for chain 12 must be made again for
release 1.3. Each chain's length and polarity are listed by the scan shift
check of every build. Scan shift runs at 100 MHz with 3 ns of outside delay
on every scan and data port. The reset synchronizer's two stages and the
four handshake output flops are cleared asynchronously and are not in the
chains, and neither are the unused spare flip-flops. ``rst_n`` must be held
high during shift.

8 Metal-only revisions
======================

Release 1.2 carries 67 groups of spare cells, with their inputs tied low and
their outputs open, and takes ``REVISION`` from pairs of tie cells that a
change of metal can switch (Burgee-PF specification, section 7). From
release 1.2 on, a revision can therefore be made in metal alone. For the
slice, such a revision changes only the value read from ``REVISION`` and
the function that its fix mends. The abstract, the pins, the power grid and
its pins, the scan ports and the port arcs of the timing models stay as they
are, because the tie cells and spare cells sit behind no port path. The
chain lengths stay as well, unless a fix splices a spare flip-flop into a
chain, which makes that chain one flop longer. The slice takes the new
netlist, parasitics and GDS. It should also read the timing models again,
since the rerouted wires of a fix can move the port paths by a little.

The sign-off report of release 1.2 gives 50.5 ps of setup slack at the slow
corner and 5.8 ps of hold slack at the fast corner (49.0 ps and 5.4 ps in
release 1.1), and 10,295 um2 of standard cell area.

Release 1.3 is the first such revision. For the slice it changes one
control bit, ``HIT_CHAIN_DISABLE`` (bit 1 of ``ENABLE``, reset 0), and the
value of ``REVISION``, which reads 3, besides the chain 12 length given in
section 7. Every cell keeps its master and place, the fill included, so the
base layers are those of release 1.2. The masks that change are those of
the wiring layers that the change touches: V1, M2, V2 and M3 for all new
nets and most branches, and, for the branches that the router joined to
existing wires above, V3, M4, V4, M5, V5 and M6 at a few places (run 016).
M1 gains no wire segment, only the bottom enclosures of the new V1 vias on
the cells' M1 pins. M7 and above, and the supply layers M8 and M9, are
unchanged. The abstract, the
pins and the power grid are unchanged, and the timing models' port arcs
moved by less than 1 ps.

9 Release 2.0
=============

Release 2.0 has release 1.3's function, register map and ``REVISION`` value
(3) on a smaller layout built anew from synthesis, so software sees no
difference between the two. The slice tells the two layouts apart by its
own die revision. Its views are written by ``make RELEASE=2.0 views`` into
``build/burgee_pf_2_0/views``, under the same file names as in section 1.
For the slice, the release changes the outline, every pin's place, the
power straps and the abstract, as listed below (the figures are the
floorplan stages' reports of run 018).

==================== ====================================== ======================================
Item                 Releases 1.0 to 1.3                    Release 2.0
==================== ====================================== ======================================
die                  221.616 x 184.680 um                   209.952 x 174.960 um
core margin          2.16 um                                2.16 um
``clk``              west, y = 2.64 um                      west, y = 2.64 um
``rst_n``            south, x = 2.64 um                     south, x = 2.64 um
``obs_*``            west, M4, south half                   west, M4, y = 4.70 to 87.48 um
``stat_*``           west, M4, north half                   west, M4, y = 87.55 to 142.49 um
``cand_*``           north, M5, over the west side          north, M5, x = 42.72 to 79.32 um
``scan_*``           south, M5, west third                  south, M5, x = 4.70 to 69.91 um
==================== ====================================== ======================================

Each pin keeps its edge, layer, width and order within its interface, and
only its place along the edge moves. The M8 and M9 supply straps keep
their width (1.6 um), pitch (20.48 um) and offset (5.12 um) from the die's
lower left corner, so the slice's M8 and M9 grid meets them as before, with
fewer straps across the smaller die. The abstract (``burgee_pf.lef``) is
209.952 x 174.960 um, with the same 299 signal pins and the VDD and VSS
pins on M8 and M9, and it blocks M1 to M7 over the whole die. The view
check of run 019 found its pin shapes equal to the final layout's and each
timing model within 1 ps of the flat block at its corner.

The static drop of release 2.0 is 1.55% on VDD and 1.82% on VSS (run 019),
so the slice's grid may drop at most 1.45% on VDD and 1.18% on VSS at the
block's M9 straps (section 3).

The 16 scan chains are stitched anew, 929 or 930 flops each (14,876 in
all), and four of them invert. The scan shift check lists each chain's
length and polarity, and the test program's patterns must be made again
for release 2.0. The
92 spare groups of release 2.0 are placed with the design and none is used,
so every spare flip-flop stays out of the chains. The ``REVISION`` tie cell
pairs stand side by side as in release 1.2, so a later revision of release
2.0 can also be made in metal alone.

10 Release 3.0
==============

Release 3.0 is the 1.2 GHz grade of release 2.0: the same function,
register map, ``REVISION`` value (3) and cycle behaviour, with ``clk`` at
833 ps, built through the whole flow on release 2.0's die of
209.952 x 174.960 um. Its views are written by ``make RELEASE=3.0 views``
into ``build/burgee_pf_3_0/views``, under the file names of section 1. The
figures below come from run 023 at a6fc92f.

Pins and power. Each pin keeps its edge, layer and order. The pin placer
takes the new netlist, so the ranges move a little against release 2.0's:
``obs_*`` at y = 4.70 to 87.48 um and ``scan_*`` at x = 4.70 to 69.91 um
as before, ``stat_*`` at y = 87.55 to 171.19 um, and ``cand_*`` at
x = 42.91 to 79.22 um. The M8 and M9 straps, the abstract's size and its
blocked layers are release 2.0's.

Port budgets. The time outside the block is that of every release, so the
time left inside shrinks by 76 ps, as listed below. Every budget counts
from the mean clock arrival at the block's registers.

======================= ========= =============
Port                    Outside   Inside
======================= ========= =============
``obs_valid``, data     360 ps    443 ps
``obs_ready``           360 ps    443 ps
``cand_valid``, data    410 ps    393 ps
``cand_ready``          410 ps    393 ps
``stat_valid``, data    500 ps    303 ps
``stat_ready``          500 ps    303 ps
======================= ========= =============

Sign-off's closest path is ``stat_ready`` into the ingress packets
(+12.4 ps at the slow corner), and its closest output path is
``cand_data[88]`` (+69.0 ps). The observation inputs take their hold delay
at their port buffers, since they meet ``stat_ready``'s pop at the ingress
packets' D pins.

Clock. The late insertion from ``clk`` is 314.6 ps at the slow corner,
238.1 ps at the typical and 197.0 ps at the fast (release 2.0: 339.2 ps
at the slow corner), and the skew over every flop and SRAM clock pin is
21.8 ps at the slow corner. The port registers stand within 8.8 ps of the
mean arrival at every corner, against a window of 41.65 ps (5% of 833 ps).
The slice's spine must deliver ``clk`` at 833 ps with the uncertainty and
derates of section 4.

Timing models. Each corner's model is written as in section 1. The view
check finds every arc within 1 ps of the flat block except the setup of
``cand_ready``: at the slow corner the model gives ``cand_ready[1]``
64.18 ps against the flat block's 73.67 ps, and ``cand_ready[0]`` 70.31
against 75.59 ps, and ``cand_ready[1]`` 41.66 against 46.22 ps at the
typical corner and 28.81 against 31.05 ps at the fast. The model writer leaves out paths through a full adder's
internal carry to sum arc, which the flat block's worst path from
``cand_ready`` takes twice. The slice must time ``cand_ready`` with 9.5 ps
more setup than the slow model states (4.6 ps at the typical corner and
2.2 ps at the fast), or time the block flat.

Power. The sustained workload draws 288.2 mW at the typical corner
(release 2.0: 264.3 mW), of which the SRAMs take 266.8 mW at the power of
the release's limits, 909/833 times release 2.0's, and leakage is 6.38 mW
(6.32 mW). The static drop is 1.70% on VDD and 1.99% on VSS, against 3%,
so the slice's grid may drop at most 1.30% on VDD and 1.01% on VSS at the
block's M9 straps (section 3).

Test. The 16 chains are stitched anew (929 or 930 flops, four inverting),
so the test program's patterns must be made again for release 3.0. Scan
shift runs at 100 MHz as before. The 88 spare groups are placed with the
design, none is used, and the ``REVISION`` tie pairs stand side by side.

11 Release 3.1
==============

Release 3.1 is the 1.2 GHz grade's hand-off. It is release 3.0 with the
ready inputs on the last multiplexer before their registers: the same
function, register map, ``REVISION`` value (3) and cycle behaviour, at
833 ps on release 2.0's die. Its views are written by ``make RELEASE=3.1
views`` into ``build/burgee_pf_3_1/views``, under the file names of section
1. The figures below come from run 030 at 072d936.

Pins and power. Each pin keeps its edge, layer and order, and the pin
placer takes the new netlist as in section 10. The M8 and M9 straps, the
abstract's size and its blocked layers are release 2.0's.

Port budgets. The time outside each port is that of section 10, and the
time left inside is unchanged (443 ps behind ``obs_valid`` and
``obs_ready``, 393 ps behind ``cand_valid`` and ``cand_ready``, 303 ps
behind ``stat_valid`` and ``stat_ready``). Each ready input reaches its
registers through four gates (the select's decode, two AND-OR gates and the
reset gate). Sign-off's closest path is ``stat_ready`` into the ingress
packets (+40.1 ps at the slow corner), and its closest output path is
``cand_data[73]`` (+94.8 ps). Every ingress packet D pin is driven by its
select gate, so the observation inputs' hold delay stands at their port
buffers and on their own branch, never on the pop's path.

Clock. The late insertion from ``clk`` is 336.3 ps at the slow corner,
252.8 ps at the typical and 207.2 ps at the fast, and the skew over every
flop and SRAM clock pin is 15.3 ps at the slow corner. The port registers
stand within 6.7 ps of the mean arrival at every corner, against a window
of 41.65 ps.

Timing models. Each corner's model is written as in section 1, with
``scan_en`` free, so that it carries the shift paths' arcs as well. The
view check finds every arc of every corner within 1 ps of the flat block
(the widest setup arc 0.18 ps, on ``obs_data[58]`` at the slow corner), so
the slice times release 3.1 from its models with no margin.

Power. The sustained workload draws 288.8 mW at the typical corner, of
which the SRAMs take 266.7 mW, and leakage is 6.32 mW. The static drop is
1.69% on VDD and 1.98% on VSS, against 3%, so the slice's grid may drop at
most 1.31% on VDD and 1.02% on VSS at the block's M9 straps (section 3).

Test. The 16 chains are stitched anew (929 or 930 flops), so the test
program's patterns must be made again for release 3.1. Scan shift runs at
100 MHz. The 83 spare groups are placed with the design, none is used,
and every register stands within the spare distance bounds.

12 Estimates
============

The SRAMs have typical timing views only, which serve every corner, so every
path through an SRAM is an estimate at the slow and fast corners. Their
power in the drop analysis is the figure that the requirements give, not a
measured one. The GDS holds the SRAMs as black boxes, so the slice's GDS
merge must place the SRAM layouts, and the block's DRC and LVS do not look
inside them. The sign-off DRC deck ran on a sample of the die's windows.
