# ============================================================================
# check_clock.tcl : clock insertion, skew and tree slew at one corner
# ============================================================================

# One corner and one mode are loaded, as sign-off times them. Insertion is
# the late arrival from the clk port. Skew is taken on the arrival midway
# between early and late, as sign-off takes it, over every flop and SRAM
# clock pin. Slew is read at every pin of the tree.

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(CHECK_MODE)
set timing_corners $::env(CHECK_CORNER)
source [file join [file dirname [info script]] .. flow load.tcl]

# The specification's limits, in ps
set insertion_limit 380.0
set skew_limit      60.0
set slew_limit      60.0

set block  [ord::get_db_block]
set corner $timing_corners
set mode   $::SIGNOFF_MODE

if {$::env(CHECK_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(KIT_RC_RULES) -for_timing
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Tree
# ============================================================================

# The tree is walked from the clk port. A flop or an SRAM on a clock net is a
# sink, and any other cell passes the clock on to the nets that it drives.
proc is_sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]}
}

set port_net   [[$block findBTerm clk] getNet]
set pending    [list $port_net]
set visited    {}
set tree_cells {}
set sinks      {}
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_sink $inst]} {
      lappend sinks [list $inst [[$iterm getMTerm] getName]]
      continue
    }
    lappend tree_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

set failures 0
set lines    {}

proc result {item ok detail} {
  if {!$ok} {
    incr ::failures
  }
  lappend ::lines [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc pin_name {inst pin} {
  return "[string map {\\ {}} [$inst getName]]/$pin"
}

# A built tree leaves no sink on the port's own net.
set port_sinks 0
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal] && [is_sink [$iterm getInst]]} {
    incr port_sinks
  }
}
result "tree built" [expr {[llength $tree_cells] > 0 && [llength $sinks] > 1 && $port_sinks == 0}] \
  "[llength $tree_cells] tree cells, [llength $sinks] sinks, $port_sinks on the port's net"

# ============================================================================
# Slew
# ============================================================================

set worst_slew 0.0
set worst_pin  {}
set over       0
set pins       0
foreach inst [concat $tree_cells [lmap sink $sinks {lindex $sink 0}]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![dict exists $visited [[$iterm getNet] getName]]} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin  [get_pins [pin_name $inst [[$iterm getMTerm] getName]]]
    set slew [get_property $pin slew_max]
    incr pins
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  [get_full_name $pin]
    }
  }
}
result "tree pin slew" [expr {$pins > 0 && $worst_slew <= $slew_limit}] \
  [format "%.1f ps at %s, %d of %d pins over %.0f" $worst_slew $worst_pin $over $pins $slew_limit]

# ============================================================================
# Insertion and skew
# ============================================================================

# Flops fall into groups by their first level of hierarchy, and each SRAM is
# a group of its own.
set groups    {}
set unclocked {}
foreach sink $sinks {
  lassign $sink inst pin_name
  set pin   [get_pins [pin_name $inst $pin_name]]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    set group $name
  } elseif {![regexp {^([^./]+)[./]} $name -> group]} {
    set group (top)
  }
  dict lappend groups $group [list $early $late [expr {($early + $late) / 2.0}]]
}
result "sinks clocked" [expr {![llength $unclocked]}] \
  "[llength $unclocked] sinks without an arrival [lrange $unclocked 0 2]"

set all_middle {}
set all_late   {}
set table      {}
dict for {group entries} $groups {
  set early  [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set late   [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set middle [lsort -real [lmap entry $entries {lindex $entry 2}]]
  lappend all_middle {*}$middle
  lappend all_late   {*}$late
  lappend table [format "%-48s %6d %9.1f %9.1f %9.1f" $group [llength $entries] \
    [lindex $early 0] [lindex $late end] [expr {[lindex $middle end] - [lindex $middle 0]}]]
}
set all_middle [lsort -real $all_middle]
set all_late   [lsort -real $all_late]

if {[llength $all_late]} {
  set insertion [lindex $all_late end]
  set skew      [expr {[lindex $all_middle end] - [lindex $all_middle 0]}]
} else {
  set insertion Inf
  set skew      Inf
}
result "insertion delay" [expr {[llength $all_late] && $insertion <= $insertion_limit}] \
  [format "%.1f ps late, limit %.0f" $insertion $insertion_limit]
result "skew" [expr {[llength $all_middle] && $skew <= $skew_limit}] \
  [format "%.1f ps over %d sinks, limit %.0f" $skew [llength $all_middle] $skew_limit]

# ============================================================================
# Report
# ============================================================================

set report [open $::env(CHECK_REPORT) w]
puts $report "Clock clk, mode $mode, corner $corner, $::env(CHECK_PARASITICS) parasitics"
puts $report ""
puts $report [format "%-48s %6s %9s %9s %9s" group sinks "early ps" "late ps" "skew ps"]
foreach line [lsort $table] {
  puts $report $line
}
puts $report ""
foreach line $lines {
  puts $report $line
}
close $report

foreach line $lines {
  puts "$mode $corner: $line"
}
if {$failures} {
  error "check_clock: $failures of [llength $lines] checks failed at $mode $corner"
}
