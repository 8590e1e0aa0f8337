===============================
Run 002: first full placement
===============================

Commit 7219e14 was taken through synthesis, floorplan, macro and pin
placement, taps, power grid, scan swap, global placement, scan stitching,
timing-driven placement, design repair and detailed placement, with the
clock at 909 ps, ideal clocks, scan flops and clock gates in, 5% derate and
30 ps setup uncertainty. The whole run took 41 s on 8 threads.

The outline comes from the synthesized area at 63% utilization and 1.2 to 1.
The table below gives the result.

============================ =====================
Figure                       Value
============================ =====================
die                          212.54 x 177.12 um
core                         208.22 x 172.80 um
starting utilization         62.99%
placed cells                 45,436
utilization after placement  67.01%
west side density            51.0%
SLVT share of cells          6.1%
worst setup slack, SS        +70.0 ps
total negative slack         0
scan chains                  16, of 766 to 767 flops
============================ =====================

The worst paths are listed below, from the placement path report.

================================== ======================================= ======== ==============================================
Start                              End                                     Slack    Cause
================================== ======================================= ======== ==============================================
``stat_ready``                     ``u_ingress.head_packet``               70.0 ps  500 ps port budget, 172 ps of logic
``u_ingress.observation_pc``       ``u_training.read_useful``              70.8 ps  452 ps of logic, usefulness counter select
``cand_ready[0]``                  lane queue ``entry_count``              75.0 ps  410 ps port budget, 308 ps of logic
lane ``expand_line``               lane queue ``entry_count``              91.3 ps  filter compare and 191 ps of wire
``u_training.read_line``           recent-base ``index_seen_before``       98.4 ps  291 ps of buffers on a fan-out of 32
metadata way ``rd_out``            bank write-buffer entry                 102.3 ps 240 ps SRAM access and tag compare
================================== ======================================= ======== ==============================================

Placed timing is within the 5% aim with margin, so no RTL change followed.
The usefulness decision moved to the observation register in this commit,
and its path is the second worst at +70.8 ps. The early sign-off run on the
placed DEF passed the sdc, constrained, exceptions and placement checks, and
the equivalence checker proved the placed netlist equal to the RTL in 10 s
with ``scan_en`` held at 0.

Not run here: clock tree, hold repair, routing and the full sign-off.

The plan's bank field does not fit at this outline. The measured cell area
gives a core of 208 x 173 um against the 224 x 187 um of the plan, so the
two rows of banks fill the height and the crossbar channel between them
closes. The crossbar wires cross the bank macros on M5 to M7, and the six
region macros stand in two rows on the west side.
