# ============================================================================
# clock_report.tcl : clock tree figures for integration, one mode and corner
# ============================================================================

# One corner is loaded, as sign-off times it, on the final netlist and
# parasitics with the project SDC. Every time is taken from the clk port,
# whose slew comes from the SDC's driving cell, and the early and late
# arrivals carry the SDC's derates.

set_thread_count $::env(THREADS)

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set libs   [dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $corner]

foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Tree
# ============================================================================

# The tree is walked from the clk port. A flop or an SRAM on a clock net is
# a sink, and any other cell, clock gates included, is a level of the tree.
proc is_sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]}
}

set block     [ord::get_db_block]
set port_net  [[$block findBTerm clk] getNet]
set pending   [list [list $port_net 0]]
set visited   {}
set tree_pins {}
set cells     {}
set sinks     {}
while {[llength $pending]} {
  lassign [lindex $pending 0] net level
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    lappend tree_pins $name/[[$iterm getMTerm] getName]
    if {[is_sink $inst]} {
      lappend sinks [list $name [[$iterm getMTerm] getName] $level [[$inst getMaster] isBlock]]
      continue
    }
    dict incr cells [[$inst getMaster] getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_pins $name/[[$output getMTerm] getName]
        lappend pending [list [$output getNet] [expr {$level + 1}]]
      }
    }
  }
}
if {![llength $sinks]} {
  error "clock_report: no flop or SRAM found on the tree from clk"
}

# ============================================================================
# Arrivals
# ============================================================================

# Flops are grouped by their unit: the leading generate blocks of the name
# and the first instance below them (gen_lane[5].u_lane, u_training). Each
# SRAM is a group of its own.
proc unit_of {name} {
  set parts [lrange [split $name .] 0 end-1]
  set unit {}
  foreach part $parts {
    lappend unit $part
    if {![regexp {\[\d+\]$} $part]} break
  }
  if {![llength $unit]} {
    return (top)
  }
  return [join $unit .]
}

set groups    {}
set kind      {}
set unclocked {}
foreach sink $sinks {
  lassign $sink name pin level is_macro
  set clock_pin [get_pins $name/$pin]
  set early [get_property $clock_pin arrival_min_rise]
  set late  [get_property $clock_pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    lappend unclocked $name/$pin
    continue
  }
  set group [expr {$is_macro ? $name : [unit_of $name]}]
  dict set kind $group [expr {$is_macro ? "SRAM" : "flops"}]
  dict lappend groups $group [list $early $late [expr {($early + $late) / 2.0}] $level]
}
if {[llength $unclocked]} {
  error "clock_report: [llength $unclocked] sinks without an arrival, such as [lrange $unclocked 0 2]"
}

proc column {entries index} {
  lsort -real [lmap entry $entries {lindex $entry $index}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The port budgets count from the flops' mean arrival, so each group's
# offset is given against it.
set flop_middle {}
dict for {group entries} $groups {
  if {[dict get $kind $group] eq "flops"} {
    lappend flop_middle {*}[column $entries 2]
  }
}
set flop_mean [mean $flop_middle]

set all {}
dict for {group entries} $groups {
  lappend all {*}$entries
}
set early  [column $all 0]
set late   [column $all 1]
set middle [column $all 2]
set levels [column $all 3]
set flop_middle [lsort -real $flop_middle]

set level_counts {}
foreach level $levels {
  dict incr level_counts $level
}

# ============================================================================
# Slew
# ============================================================================

set worst_slew 0.0
set worst_pin  {}
foreach name $tree_pins {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  $name
  }
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(STAGE_OUTPUT) w]
puts $report "Mode $mode, corner $corner"
puts $report ""
puts $report [format "  %-34s %9.1f ps" "slew at the clk port" [get_property [get_ports clk] slew_max]]
puts $report [format "  %-34s %9.1f ps" "insertion, early" [lindex $early 0]]
puts $report [format "  %-34s %9.1f ps" "insertion, late" [lindex $late end]]
puts $report [format "  %-34s %9.1f ps" "mean flop arrival" $flop_mean]
puts $report [format "  %-34s %9.1f ps" "skew, flops and SRAMs" [expr {[lindex $middle end] - [lindex $middle 0]}]]
puts $report [format "  %-34s %9.1f ps" "skew, flops" [expr {[lindex $flop_middle end] - [lindex $flop_middle 0]}]]
puts $report [format "  %-34s %9.1f ps  %s" "worst tree pin slew" $worst_slew $worst_pin]
puts $report [format "  %-34s %9d" "sinks" [llength $all]]
puts $report [format "  %-34s %9d to %d" "levels from clk to a sink" [lindex $levels 0] [lindex $levels end]]
puts $report ""

puts $report [format "  %-34s %9s" "sinks by level" sinks]
foreach level [lsort -integer [dict keys $level_counts]] {
  puts $report [format "  %-34s %9d" $level [dict get $level_counts $level]]
}
puts $report ""

set total 0
puts $report [format "  %-34s %9s" "tree cells by type" cells]
foreach master [lsort [dict keys $cells]] {
  puts $report [format "  %-34s %9d" $master [dict get $cells $master]]
  incr total [dict get $cells $master]
}
puts $report [format "  %-34s %9d" total $total]
puts $report ""

# Skew is the spread of the arrivals midway between early and late, as
# sign-off takes it, and offset is the group's mean against the flops'.
puts $report [format "  %-48s %-5s %6s %6s %8s %8s %8s %8s" group kind sinks levels "early" "late" "skew" "offset"]
foreach group [lsort [dict keys $groups]] {
  set entries [dict get $groups $group]
  set group_middle [column $entries 2]
  set group_levels [column $entries 3]
  puts $report [format "  %-48s %-5s %6d %6s %8.1f %8.1f %8.1f %8.1f" $group [dict get $kind $group] \
    [llength $entries] [lindex $group_levels 0]-[lindex $group_levels end] \
    [lindex [column $entries 0] 0] [lindex [column $entries 1] end] \
    [expr {[lindex $group_middle end] - [lindex $group_middle 0]}] [expr {[mean $group_middle] - $flop_mean}]]
}
puts $report ""
close $report
