# ============================================================================
# synth.tcl : synthesis of burgee_pf at the slow corner
# ============================================================================

# Inputs come from the environment that tools.mk sets up. Run from the
# repository root.

set top       $::env(DESIGN)
set out_dir   $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set sdc_file  $::env(SDC_FILE)

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# LVT comes first and gives the time unit. The SRAMs' views come last, since
# they are in ns and pF.
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Cells the flow must not see: DFFHQx4 and the other flops without a scan
# twin, the latches, the scan flops themselves (swapped in after the
# floorplan) and clock gates (only the instantiated ones stay). The
# fractional drive strengths are left out to ease routing. RVT is read only
# for the port drivers that the constraints name.
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DHLx* DLLx*
  SDF* ICG*
}

# ============================================================================
# Design
# ============================================================================

set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(LANES)
}
foreach folder $::env(RTL_INCLUDES) {
  lappend parameters -include $folder
}
read_rtl -top $top {*}$parameters {*}$rtl_files

# Registers keep their RTL names and polarity, so the equivalence checker and
# the sign-off check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The design is built flat, since kept lanes and banks are built once for all
# their copies, which missed the clock by 51 ps where the flat netlist met it.
# Only the modules of KEEP_MODULES (the crossbars and the dispatch) stay, so
# that their cells can be counted. They hold no registers and occur once.
if {[llength $::env(KEEP_MODULES)]} {
  set_keep_hierarchy {*}$::env(KEEP_MODULES)
}

set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Build
# ============================================================================

# A word-level text of the RTL, whose registers keep their RTL names, is
# written only for the proof of one release's RTL against another's.
if {[info exists ::env(SYNTH_WORDS)] && $::env(SYNTH_WORDS) ne ""} {
  synthesize -stages $out_dir/stages -words $::env(SYNTH_WORDS)
} else {
  synthesize -stages $out_dir/stages
}

write_netlist -flat -paths $out_dir/synth.v
report_results                > $out_dir/reports/synth_results.rpt
report_checks -path_count 20  > $out_dir/reports/synth_paths.rpt
report_cell_usage -flat       > $out_dir/reports/synth_cells.rpt
report_design_area            > $out_dir/reports/synth_area.rpt

# ============================================================================
# Cells by unit
# ============================================================================

# Registers, clock gates and SRAMs keep their paths, whose first level is
# their unit, with the index of a generated copy folded into one row. Other
# cells take the unit that most of their loads have, repeated until nothing
# changes, so logic counts with the registers that it feeds. What reaches
# only ports stays at the top.
set unit_of {}
set pending {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^([^./]+)[./]} $name -> first]} {
    regsub {\[\d+\]$} $first {*} unit
    dict set unit_of $name $unit
  } else {
    lappend pending $name $cell
  }
}

set loads {}
foreach {name cell} $pending {
  set names {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach net [get_nets -of_objects $pin] {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lappend names [get_full_name [$load instance]]
      }
    }
  }
  dict set loads $name $names
}

set changed 1
while {$changed} {
  set changed 0
  dict for {name names} $loads {
    set votes {}
    foreach load $names {
      if {[dict exists $unit_of $load]} {
        dict incr votes [dict get $unit_of $load]
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
      dict set unit_of $name $best
      dict unset loads $name
      set changed 1
    }
  }
}
dict for {name names} $loads {
  dict set unit_of $name (top)
}

set units {}
foreach cell [get_cells *] {
  set unit [dict get $unit_of [get_full_name $cell]]
  set area [get_property $cell area]
  set register [string match {*DFF*} [get_property $cell ref_name]]
  if {[dict exists $units $unit]} {
    lassign [dict get $units $unit] count registers total
  } else {
    lassign {0 0 0.0} count registers total
  }
  dict set units $unit [list [incr count] [expr {$registers + $register}] [expr {$total + $area}]]
}

set report [open $out_dir/reports/synth_units.rpt w]
puts $report [format "%-22s %9s %10s %12s" unit cells registers "area (um2)"]
set all {0 0 0.0}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count registers total
  puts $report [format "%-22s %9d %10d %12.1f" $unit $count $registers $total]
  set all [list [expr {[lindex $all 0] + $count}] [expr {[lindex $all 1] + $registers}] [expr {[lindex $all 2] + $total}]]
}
puts $report [format "%-22s %9d %10d %12.1f" total {*}$all]
close $report
