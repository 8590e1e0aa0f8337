run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,record
001,2026-12-23,7219e14,synthesis (LANES 2 to 8),,,,,,6291,42145,001-trial-synthesis.rst
002,2026-12-23,7219e14,detailed placement,+70.0,0.0,,,,6759,45436,002-first-placement.rst
003,2026-12-24,5d202cb,sign-off (GDS),+31.4,0.0,+7.9,0,0,8698,52909,003-first-signoff.rst
004,2026-12-24,0e5ec35,make signoff from a clean checkout,+31.4,0.0,+7.9,0,0,8698,52909,004-clean-signoff.rst
005,2026-12-24,7ca7b24,eight lanes to GDS (chains by place),+31.9,0.0,+6.0,0,0,10448,62733,005-eight-lanes.rst
006,2026-12-24,2c5549c,scan re-order and ECO to GDS,+43.2,0.0,+10.0,0,0,10079,58511,006-scan-order-and-eco.rst
007,2026-12-24,2c5549c,power and IR sign-off checks and grid variants,,,,,,,,007-ir-drop.rst
008,2026-12-24,227df7f,whole sign-off with --record (SIGNOFF PASS),+51.1,0.0,+6.1,0,0,10181,59367,008-eight-lane-signoff.rst
009,2026-12-24,65af944,release 1.0: make signoff from a clean checkout (SIGNOFF PASS),+51.1,0.0,+6.1,0,0,10181,59367,009-release-1.0.rst
010,2026-12-24,deded9f,release 1.1 ECO to GDS and whole sign-off with --record (SIGNOFF PASS),+49.0,0.0,+5.4,0,0,10181,59365,010-release-1.1-eco.rst
011,2026-12-24,6969f7e,releases 1.0 and 1.1: make signoff from a clean checkout (SIGNOFF PASS twice),+49.0,0.0,+5.4,0,0,10181,59365,011-release-1.1-clean.rst
012,2026-12-24,4ac86ba,releases 1.0 and 1.1: make signoff from a clean checkout (SIGNOFF PASS twice),+49.0,0.0,+5.4,0,0,10181,59365,012-release-1.1-signed-off.rst
013,2026-12-24,ad8028a,release 1.1 testbench extended: make signoff from a clean checkout (SIGNOFF PASS twice),+49.0,0.0,+5.4,0,0,10181,59365,013-release-1.1-testbench.rst
014,2026-12-24,fd3066b,release 1.2 spare cells and REVISION ties: sign-off of fd3066b (SIGNOFF OPEN with the nets_rerouted goal pending),+50.5,0.0,+5.8,0,0,10295,60260,014-release-1.2-spares.rst
015,2026-12-24,338339e,releases 1.0 to 1.2: make signoff from a clean checkout (PASS PASS and OPEN on one goal),+50.5,0.0,+5.8,0,0,10295,60260,015-release-1.2-signoff.rst
016,2026-12-25,321f572,release 1.3 metal-only change from spare cells: sign-off of 321f572 (SIGNOFF OPEN on the frozen layers and two cell figures),+38.9,0.0,+5.6,0,0,10295,60260,016-release-1.3-metal.rst
017,2026-12-25,0a42a4e,releases 1.0 to 1.3: make signoff from a clean checkout of 321f572 (PASS PASS OPEN OPEN; release 1.3 run again at 0a42a4e),+38.9,0.0,+5.6,0,0,10295,60260,017-release-1.3-signoff.rst
018,2026-12-25,d9a30aa,release 2.0 floorplan and layout: run A with abutting bank ways (20 router violations) and run B at 42.096 um to finish,+22.2,0.0,+6.6,0,0,10399,62063,018-release-2.0-floorplan.rst
019,2026-12-25,2a0c1fb,release 2.0 sign-off with --record (SIGNOFF PASS burgee_pf_2_0),+25.6,0.0,+5.7,0,0,10399,62063,019-release-2.0-signoff.rst
020,2026-12-25,135b818,releases 1.0 to 2.0: make signoff from a clean checkout (PASS PASS OPEN OPEN PASS),+25.6,0.0,+5.7,0,0,10399,62063,020-release-2.0-clean-signoff.rst
021,2026-12-25,cc70117,release 2.0's routed database timed at 833 ps with release 3.0's constraints (measure),-55.6,-3748.7,+6.6,,,10399,62063,021-release-3.0-measure.rst
022,2026-12-25,a6fc92f,release 3.0 at 833 ps to GDS (sign-off's view +8.4 ps; two other builds dropped),+8.4,0.0,+8.9,0,0,10352,60517,022-release-3.0-layout.rst
023,2026-12-25,a6fc92f,release 3.0 sign-off with --record (SIGNOFF PASS burgee_pf_3_0),+12.4,0.0,+8.8,0,0,10352,60517,023-release-3.0-signoff.rst
024,2026-12-25,934ef19,releases 1.0 to 3.0: make signoff from a clean checkout (PASS PASS OPEN OPEN PASS PASS; view check of 3.0 listed),+12.4,0.0,+8.8,0,0,10352,60517,024-release-3.0-clean-signoff.rst
025,2026-12-25,36146d0,release 3.1's flow with release 3.0's RTL to GDS (measure; sign-off's slack +37.7 ps),+29.1,0.0,+9.3,0,0,10313,59652,025-release-3.1-flow.rst
026,2026-12-25,640f0dd,release 3.1 at 833 ps to GDS (seven builds; flow's view; sign-off's +36.0 ps),+34.7,0.0,+8.5,0,0,10500,61499,026-release-3.1-layout.rst
027,2026-12-25,640f0dd,release 3.1 sign-off with --record (SIGNOFF PASS burgee_pf_3_1),+36.0,0.0,+7.6,0,0,10500,61499,027-release-3.1-signoff.rst
028,2026-12-25,d5afe74,release 3.1 on a clean checkout: signoff-layout (SIGNOFF PASS burgee_pf_3_1; spare check's listed miss) and check-releases for 1.0 to 3.1,+36.0,0.0,+7.6,0,0,10500,61499,028-release-3.1-clean-check.rst
029,2026-12-25,23c2b9e,release 3.1 with the packet D nets held from repair to GDS (flow's view; no buffer at a packet D pin),+32.4,0.0,+9.3,0,0,10512,61448,029-release-3.1-packet-d-pins.rst
030,2026-12-25,072d936,release 3.1 sign-off with --record (SIGNOFF PASS burgee_pf_3_1),+40.1,0.0,+8.7,0,0,10512,61448,030-release-3.1-signoff.rst
031,2026-12-26,91b6d37,releases 1.0 to 3.1: make signoff from a clean checkout (PASS PASS OPEN OPEN PASS PASS PASS; view check of 3.0 listed),+40.1,0.0,+8.7,0,0,10512,61448,031-release-3.1-clean-signoff.rst
