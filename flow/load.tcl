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

foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
  read_liberty $lib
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

set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

source $::env(KIT_RC)

# The kit gives M8 and M9 no resistance, which stops the power grid
# analysis. These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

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
