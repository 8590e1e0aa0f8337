# ============================================================================
# burgee_pf_1_3.toml : sign-off configuration of release 1.3
# ============================================================================

include = ["signoff/burgee_pf.limits.toml", "signoff/burgee_pf.common.toml",
           "signoff/burgee_pf.modes.toml"]
design  = "eco/release_1_3/design.json"
patience = 2

# The RTL and the testbench are the copies that make patches from eco/, the
# patches of releases 1.1, 1.2 and 1.3 in turn. The synthesized netlist of
# the patched RTL is the equivalence reference; the layout's logic is made
# of spare cells by flow/metal_eco.tcl.
[vars]
build = "build/burgee_pf_1_3"
start = "build/burgee_pf_1_2/final.def"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# Release 1.3 is a change of metal alone on the final database of release
# 1.2. Every cell, the fill included, keeps its master and place, and the
# ports, their pins and order, the outline and the clock tree are kept. The
# new connections are routed on M2 and M3, reached from the pins on M1
# through V1, so every other layer is held: M1, V3 and above, and the supply
# layers M8 and M9.
#
# The spare flip-flop that becomes the HIT_CHAIN_DISABLE register has its
# clock pin joined to a clock leaf, which makes it a new sink of the tree.
# The stage picks it by query, the free flip-flop of the spare group nearest
# ENABLE's register; the plan run of the stage names it.
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_g19_sdfh_0"]
reason = "spare_g19_sdfh_0 is the spare flip-flop that holds HIT_CHAIN_DISABLE; its clock pin is cut from its group's tie net and joined to the nearest clock leaf, so it is the clock tree's one new sink, while the tree's cells, places and other sinks are kept"

# ============================================================================
# Goals of release 1.3
# ============================================================================

# Set from the stage's plan run (make RELEASE=1.3 metal-eco-plan), before
# the stage's first layout run, and not refitted after it. The plan was
# changed once before that run, after the review of the change
# (doc/design_review.rst, section 7), so that the read term goes in at
# stat_data bit 1's D pin and the address term is made beside the decode.
#
# Every gate is a spare cell in its place, so no cell is added, removed,
# moved or resized. The plan changes 30 nets: 13 new nets (the outputs of
# the 12 spare cells used and of REVISION bit 0's tie-high cell); 12 nets
# that gain a pin (the write strobe, write data bit 1, the reset, the read
# strobe, the two address decode nets, the true nets of both kind bits, the
# scan enable and the clock leaf, and the scan chain net and stat_data bit
# 1's old next state, which each lose a pin as well); and 5 nets that only
# lose pins (the tie nets of the three groups used, the start AND's old
# input, and REVISION bit 0's old net, which goes). The router keeps every
# sound wire but may move a neighbour to make way for a new wire, so the
# bound allows 9 more nets, about 30 % of the plan.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 39
