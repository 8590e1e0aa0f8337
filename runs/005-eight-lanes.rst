=================================================
Run 005: eight lanes, renewed freeze, first route
=================================================

Run 001 synthesized the full RTL at every even lane count. No value in the
accepted range comes near the planned 85,000 cells, and the rule of the
plan sets ``LANES`` to the value nearest the planned size. That is 8, so
``LANES`` moves from 6 to 8, and the planned size is corrected to about
50,000 synthesized cells with 48 SRAMs (4 training, 4 sampler, 32 metadata
ways and one region copy per lane). The run 001 figures are repeated below.

===== =========== =========== ========== ===============
LANES Lane cells  All cells   Registers  Area (um2)
===== =========== =========== ========== ===============
2     6,789       26,090      7,051      18,093
4     13,531      34,198      9,661      20,145
6     20,488      42,145      12,271     22,195
8     27,094      49,646      14,881     24,211
===== =========== =========== ========== ===============

The RTL of commit 7ca7b24 (``LANES`` = 8 and the shared function header)
synthesizes to 49,646 cells and 14,881 registers, the same netlist as the
RTL before the header. The floorplan stage measured 8,086.18 um2 of
standard cells and 16,606.61 um2 of macros. At 63% and a die of 1.2 to 1
that gives a core of 668 rows, which is now fixed in the flow's settings as
the renewed RTL freeze.

====================== ============================ ============================
Figure                 Six lanes (run 004)          Eight lanes (this run)
====================== ============================ ============================
die                    212.544 x 177.120 um         221.616 x 184.680 um
core                   208.224 x 172.800 um         217.296 x 180.360 um
starting utilization   62.99%                       63.01%
die aspect             1.2000                       1.2000
SRAMs                  46                           48
region copies          6, 2 rows of 3 lanes         8, 2 rows of 2 pairs
gap between bank rows  closed                       9.84 um, wires only
====================== ============================ ============================

The whole flow then ran to GDS with the scan chains stitched by location
after the first global placement, as before. The table below gives the
result on the working tree of that commit, before the scan re-order of
run 006.

================================== ==================
Figure                             Value
================================== ==================
placed cells                       53,864
west side density                  52.2%
utilization after placement        67.43%
worst setup slack, placed          +56.6 ps
late insertion, slow, placed tree  360.3 ps
late insertion, slow, routed       343.2 ps
skew, slow, routed                 20.0 ps
tree pin slew, slow, routed        53.2 ps
worst setup slack, slow, routed    +31.9 ps
worst hold slack, fast, routed     +6.0 ps
hold buffers                       7,010 (5.39% of cell area)
router violations                  0
================================== ==================

The hold buffers rose from 5,906 at six lanes to 7,010, and the fast
corner's hold margin fell to 6 ps. Run 006 finds and removes the cause.
The clock figures come from the project's clock check on the routed layout
at every corner and mode, all of which passed. The whole sign-off was not
run on this layout.
