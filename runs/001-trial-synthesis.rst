====================================
Run 001: trial synthesis and LANES
====================================

The full RTL of commit 7219e14 was synthesized at the slow corner for each
even value of ``LANES`` in the accepted range, to set the lane count nearest
the planned 85,000 cells. Synthesis is flat apart from the two crossbars and
the dispatcher, and the cells of the logic between registers are counted in
the unit of the registers that they feed. The table below gives the totals,
which include the macros.

===== =========== =========== ========== ===============
LANES Lane cells  All cells   Registers  Area (um2)
===== =========== =========== ========== ===============
2     6,789       26,090      7,051      18,093
4     13,531      34,198      9,661      20,145
6     20,488      42,145      12,271     22,195
8     27,094      49,646      14,881     24,211
===== =========== =========== ========== ===============

At ``LANES`` = 6 the cells divide among the units as below.

==================== ======= ==========
Unit                 Cells   Registers
==================== ======= ==========
lanes (6)            20,488  7,764
metadata banks (8)   7,630   1,808
configuration        4,229   755
training             3,472   1,301
sampler              2,496   281
output               1,578   130
response crossbar    1,006   0
ingress              612     220
request crossbar     408     0
dispatcher           154     0
reset                41      12
==================== ======= ==========

No value of ``LANES`` comes near 85,000 cells. Each lane adds about 3,800
cells, so even eight lanes give 49,646, 42% under the estimate. The plan's
estimate of 10,500 um2 of standard cells also stands against 6,291 um2
measured. ``LANES`` therefore stays at the planned 6, which keeps the 46
SRAMs of the requirements and meets both throughput goals in the sustained
workload (2,000 candidates and 1,000 training updates per 1,000 cycles). More
lanes would add cells that the throughput does not need, and fewer would cut
the lookup rate under the 2.67 per cycle that the candidate rate rests on.
The cell figure of the locked limits is a ceiling and is met.
