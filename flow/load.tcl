# ============================================================================
# load.tcl : libraries, design and constraints for a layout stage
# ============================================================================

# Every stage starts here. The stage's input is the database of the stage
# before it, or the synthesized netlist for the first one.

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)

# ============================================================================
# Views
# ============================================================================

# Stages up to placement time the slow corner alone. A stage that repairs
# hold or judges the tree sets timing_corners before it sources this file.
# The SRAMs' one typical view serves every corner.
if {![info exists timing_corners]} {
  set timing_corners slow
}
set corner_libs [dict create slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST]
if {[llength $timing_corners] == 1} {
  foreach lib [concat $::env([dict get $corner_libs $timing_corners]) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
} else {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $::env(DESIGN)
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# Stages behind the clock tree set clock_tree_built first, so that the port
# budgets count from the tree's mean arrival. The flow times the func mode,
# and a check may name another.
if {![info exists ::SIGNOFF_MODE]} {
  set ::SIGNOFF_MODE func
}
read_sdc $::env(SDC_FILE)

# Behind the tree, scan_en is left free in func as well. Its paths then get
# the hold repair that the shift mode needs, where it has the same early
# budget, and the func mode's clock gates and flops are timed as before.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}

source $::env(KIT_RC)

# The kit gives M8 and M9 no resistance, which stops the power grid
# analysis. These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The kit's clock wire estimate (51 ohm/um) is for thin layers. The tree is
# routed on M5 and above, so its estimate takes M5's values.
set_wire_rc -clock -layer M5

# The routing layers need the tracks, which the floorplan stage makes.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# RVT serves the port drivers only. DFFHQx4 and the negative-edge flops have
# no scan twin, and the fractional drive strengths crowd the routing.
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DHLx* DLLx*
}

# ============================================================================
# Stage procedures
# ============================================================================

# A stage may have a hook of its own name in the tool folder.
proc run_hook {name} {
  set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    source $hook
  }
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Scan chain indexes in the order in which their scan_in ports lie along the
# edge, west to east.
proc scan_port_order {chains} {
  set block [ord::get_db_block]
  set order {}
  for {set index 0} {$index < $chains} {incr index} {
    set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    lappend order [list $index [$box xMin]]
  }
  lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}
}

# Worst slack over all path groups at one corner, max for setup and min for
# hold.
proc corner_slack {corner delay} {
  with_output_to_variable text [list report_checks -scenes $corner -path_delay $delay -format slack_only]
  set worst {}
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no $delay slack reported at the $corner corner"
  }
  return $worst
}

# Hold repair at every loaded corner. The cells that it adds are listed in
# the named file, since the hold buffers' share of the area is a target.
proc repair_hold {list_name} {
  set block  [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  set list_file [open $list_name w]
  puts $list_file [join $added \n]
  close $list_file
  return $added
}
