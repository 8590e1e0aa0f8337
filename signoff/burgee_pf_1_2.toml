# ============================================================================
# burgee_pf_1_2.toml : sign-off configuration of release 1.2
# ============================================================================

include = ["signoff/burgee_pf.limits.toml", "signoff/burgee_pf.common.toml",
           "signoff/burgee_pf.modes.toml"]
design  = "eco/release_1_2/design.json"
patience = 2

# The RTL and the testbench are the copies that make patches from eco/,
# release 1.1's patches first and then release 1.2's.
[vars]
build = "build/burgee_pf_1_2"
start = "build/burgee_pf_eco/final.def"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# Release 1.2 adds spare cells and revision tie pairs on the routed
# database of release 1.1, and replaces the read mux cone of the four
# REVISION bits. It keeps the ports, their pins and order, the outline, the
# place of every cell of that database and the clock tree. The fill is taken
# out and put back around the new cells, and the gates of the replaced cones
# that no pin reads any more are removed. Their names are those that the
# cone patch leaves without a load, worked out from the patch before the
# layout run.
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
#
# The spare flip-flops count as cells added to the clock tree, though their
# clock pins are tied low and no clock reaches them. The fill needs no
# entry: the placement item does not judge it, and an entry that matches
# no change fails the check.
except = [
  # spare flip-flops, clock pins tied low
  "spare_g*_sdfh_*",
  # removed gates of the replaced cones of stat_data bits 0 to 3
  "eco_cell_2", "_62982_", "_63031_", "_63081_", "eco_cell_3", "_62961_",
  "_62981_", "_63030_", "_63080_", "eco_cell_4", "eco_cell_15", "_62960_",
  "_62978_", "_62838_", "_63029_", "_62995_", "_63079_", "eco_cell_5",
  "eco_cell_11", "eco_cell_12", "eco_cell_13", "eco_cell_14", "eco_cell_16",
  "_62957_", "_62954_", "_62976_", "_62977_", "_62828_", "_62837_",
  "_63028_", "_62990_", "_62991_", "_62992_", "_62993_", "_62994_",
  "_63077_", "_63078_", "_63068_", "_63073_", "eco_cell_6", "eco_cell_7",
  "eco_cell_8", "eco_cell_10", "eco_cell_17", "eco_cell_18", "_62947_",
  "_62949_", "_62951_", "_63003_", "_63011_", "_63019_", "_63027_",
  "_62984_", "_62986_", "_62987_", "_62988_", "_62989_", "_63074_",
  "_63075_", "_63076_", "_63067_", "_63069_", "_63070_", "_63071_",
  "_63072_", "eco_cell_19", "eco_cell_21", "_62950_", "_62983_", "_62985_",
  "_63048_", "_63056_", "_63064_", "eco_cell_20", "eco_cell_22",
  "eco_cell_23", "_63039_", "_63047_", "_62913_", "_62929_", "_62937_",
]
reason = "the spare flip-flops are new cells that the clock tree item counts as sinks, although their clock pins are tied low so that the tree keeps its cells, load and skew until a metal change takes one into use; and the gates of the replaced read mux cones of stat_data bits 0 to 3 are removed because no pin reads them any more, the 21 of them named eco_cell_* being release 1.1's patch of bit 0"

# ============================================================================
# Goals of release 1.2
# ============================================================================

# Set from the spare plan and the cone patch, before the stage's first
# layout run, and not refitted after it.
#
# The cone comparison found the four stat_data bits that read REVISION
# changed; its patch adds 101 cells (97 gates and the 4 revision tie cells
# that the read mux reads) and shares 199 nets of the layout. The layout
# stage adds the 4 open partners of the tie cells. The spare plan gives 65
# groups of 13 cells (845). That is 950 cells; up to 30 more are left for
# the post-route repair. The gates that the patch leaves without a load,
# worked out from it, are 81; the bound leaves room for 9 that the repair
# might take out. Nothing moves, and the repair may resize up to 20 cells
# as it could in release 1.1. Nets: the 101 nets of the new cells, the 199
# shared nets that gain a load, the 103 further nets that lose one or lose
# their driver with the removed gates, and the 65 tie nets of the groups
# are 468; the bound adds about 28 % for the repair and for neighbouring
# wires that the router takes up, as release 1.1's did (200 on an estimate
# of 155).
#
# The spare plan was changed after the first layout run, to put the groups
# where free sites abound and to keep a free site beside each spare cell,
# so that the router rebuilds fewer neighbouring wires. It now gives 67
# groups (871 cells). The bounds below were left as set.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 980

[[goal]]
figure = "cells_removed"
max = 90

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 600
