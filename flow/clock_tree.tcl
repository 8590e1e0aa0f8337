# ============================================================================
# clock_tree.tcl : clock tree from the corner port, built for the slow corner
# ============================================================================

# The stage times the slow corner alone, so that the tree builder sizes every
# level for the slow corner's slew and the clock-pin slew limit holds there.
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# ============================================================================
# Structure
# ============================================================================

# The clock enters at the southwest corner, and the farthest sinks lie about
# 380 um of wire away, so a placed trunk was tried first: two BUFx24 from the
# corner to the die centre, and the builder below the centre tap. The trunk
# alone took 150 ps at the slow corner before any distribution. The builder
# also leaves the gated nets below a listed tap untouched, which gave 210 ps
# of slew behind the clock gates and 63 ps of skew. Built from one root at
# the port, the builder balances gated and free branches and the SRAMs
# together, and sizes each clock gate by the load it drives: 10 to 20 ps of
# skew and 300 to 345 ps of late insertion at the slow corner, placed or
# routed, over the netlists seen so far. The die is small enough that the
# builder's own top levels, repeated every 100 um, serve as the trunk and the
# H-tree.
#
# The root is one BUFx24 at the port, so that the slice spine's driver sees
# a single load rather than the tree's first level. Without it the skew was
# 28 ps. Leaves of up to 64 sinks gave the least skew, and smaller ones added
# a level.
set clock_port [$block findBTerm clk]
set port_box   [[lindex [$clock_port getBPins] 0] getBBox]
set root_x     [expr {[um [$port_box xMax]] + $clock_root_offset}]
set root_y     [expr {[um [$port_box yMin]] + $clock_root_offset}]
set root [insert_buffer -net clk -buffer_cell $clock_root_cell -location [list $root_x $root_y] \
  -buffer_name clock_root -net_name clock_root]
set_dont_touch $root
detailed_placement

# Skew is bounded, or the builder spends it on data paths. The slew aim
# leaves room for the routed wires under the 60 ps limit at the slow corner.
set cells_before [llength [$block getInsts]]
clock_tree_synthesis \
  -max_skew                 $clock_skew_aim \
  -max_slew                 $clock_slew_aim \
  -sink_clustering_size     $clock_cluster_size \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr                $clock_ndr

run_hook clock_tree

detailed_placement
check_placement -verbose

# ============================================================================
# Constraints after the tree
# ============================================================================

# Port budgets count from the mean arrival at the registers, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Record
# ============================================================================

# Arrival of each sink midway between early and late, as sign-off takes it,
# and the late arrival for the insertion delay.
set flops  {}
set macros {}
# Spare flip-flops have their clock pins tied low and are no sinks.
foreach pin [all_registers -clock_pins -edge_triggered] {
  set reference [get_property [$pin instance] ref_name]
  if {[string match ICG* $reference] || [string match spare_* [get_full_name [$pin instance]]]} continue
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set entry [list [expr {($early + $late) / 2.0}] $late]
  if {[string match fakeram* $reference]} {
    lappend macros $entry
  } else {
    lappend flops $entry
  }
}

proc spread {entries} {
  set middle [lsort -real -index 0 $entries]
  set late   [lsort -real -index 1 $entries]
  list [lindex $middle 0 0] [lindex $middle end 0] [lindex $late end 1]
}

set gate_sizes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict incr gate_sizes [regsub {_ASAP7_75t_\w+$} $master {}]
  }
}

lassign [spread [concat $flops $macros]] low high late
lassign [spread $flops] flop_low flop_high
lassign [spread $macros] macro_low macro_high

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-28s %8d" "clock sinks" [expr {[llength $flops] + [llength $macros]}]]
puts $report [format "%-28s %8d" "tree buffers" [expr {[llength [$block getInsts]] - $cells_before + 1}]]
puts $report [format "%-28s %8.1f ps" "late insertion, slow" $late]
puts $report [format "%-28s %8.1f ps" "skew, slow" [expr {$high - $low}]]
puts $report [format "%-28s %8.1f to %.1f ps" "flop arrivals, slow" $flop_low $flop_high]
puts $report [format "%-28s %8.1f to %.1f ps" "SRAM arrivals, slow" $macro_low $macro_high]
dict for {size count} [lsort -stride 2 $gate_sizes] {
  puts $report [format "%-28s %8d" "clock gates $size" $count]
}
puts $report [format "%-28s %8.1f ps" "worst slack" [worst_slack -max]]
puts $report [format "%-28s %8.1f ps" "worst hold slack" [worst_slack -min]]
close $report

write_db $::env(STAGE_OUTPUT)
