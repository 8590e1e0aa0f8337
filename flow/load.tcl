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

# Behind the tree, scan_en is left free in func as well, unless the
# release holds it. Its paths then get the hold repair that the shift mode
# needs, where it has the same early budget, and the func mode's clock
# gates and flops are timed as before.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  if {!$scan_enable_held} {
    unset_case_analysis [get_ports scan_en]
  }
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

# Names of every instance, to find what a repair adds
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Cells added since the names were taken that the repairs named as hold
# buffers. Setup repair also mends the hold that its own moves break, and
# names those cells hold too.
proc hold_named_since {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && [regexp {^(port_)?hold[0-9_]} $name]} {
      lappend added $name
    }
  }
  return $added
}

# The constraints of one mode, read again over those loaded, so that the
# port budgets also count from the mean arrival on the present parasitics
proc use_mode {mode} {
  unset_case_analysis [get_ports scan_en]
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Slew, load and fan-out repair. Where scan_en is held in func, its tree is
# constant there and is repaired in the shift mode as well.
proc repair_limits {} {
  repair_design
  if {$::scan_enable_held} {
    use_mode shift
    repair_design
    use_mode func
  }
}

# Hold repair at every loaded corner. The cells that it adds are listed in
# the named file, since the hold buffers' share of the area is a target.
# Where scan_en is held in func, hold is repaired in func first and then in
# the shift mode. The repair keeps the setup of the loaded mode only, and
# shift's 10 ns period would let it spend func's setup.
proc repair_hold {list_name {margin {}}} {
  if {$margin eq ""} {
    set margin $::hold_margin
  }
  set block  [ord::get_db_block]
  set before [instance_names]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent
  if {$::scan_enable_held} {
    use_mode shift
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent
    use_mode func
  }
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

# Registers that unbuffered_d_cells names, in database order. A pattern
# that names no register is an error.
proc unbuffered_d_registers {} {
  set registers {}
  set matched   {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $::unbuffered_d_cells {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        dict set matched $pattern 1
        break
      }
    }
  }
  foreach pattern $::unbuffered_d_cells {
    if {![dict exists $matched $pattern]} {
      error "unbuffered_d_registers: no register matches $pattern"
    }
  }
  return $registers
}

# The D nets of the listed registers held from buffering, or freed again
proc hold_d_nets {held} {
  foreach inst [unbuffered_d_registers] {
    [[$inst findITerm D] getNet] setDoNotTouch $held
  }
}

# Hold pads of the named inputs at their port buffers, until the buffer's
# output meets the margin. The port buffers are kept as they are, so each
# pad goes in front of their loads. The unread bits of obs_data have no
# buffer and take none. parasitics is the estimate to make after each pad.
# Where scan_en is held in func, the pads are checked again in the shift
# mode, whose port budgets count from a register of its own choosing.
proc pad_port_hold {margin parasitics} {
  set pads [pad_port_hold_mode $margin $parasitics]
  if {$::scan_enable_held} {
    use_mode shift
    set pads [concat $pads [pad_port_hold_mode $margin $parasitics]]
    use_mode func
  }
  return $pads
}

proc pad_port_hold_mode {margin parasitics} {
  set block [ord::get_db_block]
  set pads  {}
  foreach port [get_ports -quiet $::port_hold_ports] {
    set port_buffer [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] 0]
    if {$port_buffer eq ""} continue
    set buffer_inst [get_property $port_buffer instance]
    set buffer_out  [get_pins -of_objects $buffer_inst -filter "direction == output"]
    set buffer_net  [get_full_name [get_nets -of_objects $buffer_out]]
    set buffer_box  [[$block findInst [get_full_name $buffer_inst]] getBBox]

    # Setup repair may put a buffer between the port and its kept port
    # buffer, and earlier pads stand behind it. New pads go behind the last
    # kept cell of that chain.
    while 1 {
      set loads [get_pins -of_objects [get_nets $buffer_net] -filter "direction == input"]
      if {[llength $loads] != 1} break
      set next [get_full_name [get_property [lindex $loads 0] instance]]
      if {![[$block findInst $next] isDoNotTouch]} break
      set buffer_inst [get_cells $next]
      set buffer_out  [get_pins -of_objects $buffer_inst -filter "direction == output"]
      set buffer_net  [get_full_name [get_nets -of_objects $buffer_out]]
      set buffer_box  [[$block findInst $next] getBBox]
    }
    set count 0
    while {[get_property $buffer_out slack_min] < $margin && $count < $::port_hold_limit} {
      set loads [get_pins -of_objects [get_nets $buffer_net] -filter "direction == input"]
      set pad [insert_buffer -load_pins $loads -buffer_cell $::port_hold_cell \
        -location [list [um [$buffer_box xMin]] [um [$buffer_box yMin]]] \
        -buffer_name port_hold -net_name port_hold]
      lappend pads [$pad getName]
      incr count
      {*}$parasitics
    }
  }
  if {[llength $pads]} {
    foreach name $pads {
      set_dont_touch [get_cells $name]
    }
    detailed_placement
    {*}$parasitics
  }
  return $pads
}
