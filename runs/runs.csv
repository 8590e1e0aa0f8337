run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,record
001,2026-12-23,7219e14,synthesis (LANES 2 to 8),,,,,,6291,42145,001-trial-synthesis.rst
002,2026-12-23,7219e14,detailed placement,+70.0,0.0,,,,6759,45436,002-first-placement.rst
003,2026-12-24,5d202cb,sign-off (GDS),+31.4,0.0,+7.9,0,0,8698,52909,003-first-signoff.rst
004,2026-12-24,0e5ec35,make signoff from a clean checkout,+31.4,0.0,+7.9,0,0,8698,52909,004-clean-signoff.rst
