# ============================================================================
# views.tcl : abstract LEF and plain constraints of the routed block
# ============================================================================

# ============================================================================
# Constraints of one mode
# ============================================================================

# The project SDC sources the sign-off procedures, which exist only on this
# machine, so each mode is written out flat by the timer. The budgets then
# name the register that at_mean_arrival picked as -reference_pin. All three
# corners are loaded, so that the register is the one nearest the mean at
# every corner, and the parasitics are read before the SDC, since the mean
# is taken from them.
if {[info exists ::env(VIEW_MODE)]} {
  set_thread_count $::env(THREADS)
  set mode    $::env(VIEW_MODE)
  set corners [dict create slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST]

  define_corners {*}[dict keys $corners]
  dict for {corner libs} $corners {
    foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN)
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(VIEW_SPEF)
  }

  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)

  set written $::env(VIEW_WORK)/$::env(DESIGN)_$mode.written.sdc
  write_sdc -digits 6 $written
  set sdc_file [open $written]
  set text [read $sdc_file]
  close $sdc_file

  # The timer names the slow library in each set_driving_cell. The project
  # SDC names the cell alone, which every corner's library holds.
  regsub -all -line {^(set_driving_cell.*?) -library [^ ]+ } $text {\1 } text
  if {[regexp -line {^\s*source\s|at_mean_arrival|mean_clock_arrival} $text]} {
    error "views: the written constraints of $mode still call the sign-off procedures"
  }

  set sdc_file [open $::env(STAGE_OUTPUT) w]
  puts $sdc_file "# $::env(DESIGN)_$mode.sdc : constraints of mode $mode, written by flow/views.tcl"
  puts $sdc_file "# from $::env(SDC_FILE) on the final netlist and parasitics. Do not edit."
  puts -nonewline $sdc_file $text
  close $sdc_file

  set report [open $::env(STAGE_REPORT) w]
  puts $report [format "%-28s %8s" "mode" $mode]
  foreach corner [dict keys $corners] {
    puts $report [format "%-28s %8.1f ps" "worst slack, $corner" [worst_slack -max -scene $corner]]
    puts $report [format "%-28s %8.1f ps" "worst hold slack, $corner" [worst_slack -min -scene $corner]]
  }
  close $report

  # The abstract is written in a session of its own.
  exit
}

# ============================================================================
# Layout
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set design [$block getName]
set die    [$block getDieArea]

# ============================================================================
# Pins
# ============================================================================

# The router writes the size, the signal pins and the M8 and M9 supply pins.
# Its obstructions cover every layer in use, the pins and the supply straps
# too, so they are written again below.
set router_lef $::env(VIEW_WORK)/$design.router.lef
write_abstract_lef -bloat_occupied_layers $router_lef

set lef_file [open $router_lef]
set text     [read $lef_file]
close $lef_file

set obs_start [string first "\n  OBS\n" $text]
set obs_end   [string first "\nEND $design\n" $text]
if {$obs_start < 0 || $obs_end < $obs_start || [string first "\n  OBS\n" $text [expr {$obs_start + 1}]] >= 0} {
  error "views: $router_lef does not hold exactly one obstruction section of $design"
}

# ============================================================================
# Obstructions
# ============================================================================

# Pin shapes by layer, as boxes in database units
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Supply metal on the supply pin layers, vias counted whole on each layer
# that they join
set supply_metal {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $supply_pin_layers} {
          dict lappend supply_metal $layer $box
        }
      }
    }
  }
}

proc box_set {boxes} {
  set shapes [odb::newSetFromRect 0 0 0 0]
  foreach box $boxes {
    set shapes [odb::orSet $shapes [odb::newSetFromRect {*}$box]]
  }
  return $shapes
}

# Signal layers up to the supply pin layers are closed over the whole die,
# apart from each signal pin and its spacing, so that the slice routes to the
# pins and over the block only on M8 and M9. On the supply pin layers only
# metal that is not a pin is an obstruction.
set top_level 0
foreach name $supply_pin_layers {
  set top_level [expr {max($top_level, [[$tech findLayer $name] getRoutingLevel])}]
}

set obstructions "  OBS\n"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  set name [$layer getName]
  set pins {}
  if {[dict exists $pin_boxes $name]} {
    set pins [dict get $pin_boxes $name]
  }

  if {$name in $supply_pin_layers} {
    set metal {}
    if {[dict exists $supply_metal $name]} {
      set metal [dict get $supply_metal $name]
    }
    set shapes [odb::subtractSet [box_set $metal] [box_set $pins]]
  } else {
    set spacing [$layer getSpacing]
    set cuts {}
    foreach box $pins {
      lassign $box x0 y0 x1 y1
      lappend cuts [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
    set shapes [odb::subtractSet [box_set [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]] [box_set $cuts]]
  }

  set rects [odb::getRectangles $shapes]
  if {![llength $rects]} continue
  append obstructions "    LAYER $name ;\n"
  foreach rect $rects {
    append obstructions [format "      RECT %.4f %.4f %.4f %.4f ;\n" \
      [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
  }
}
append obstructions "  END"

# ============================================================================
# Abstract
# ============================================================================

set lef_file [open $::env(STAGE_OUTPUT) w]
puts -nonewline $lef_file [string range $text 0 $obs_start]
puts -nonewline $lef_file $obstructions
puts -nonewline $lef_file [string range $text $obs_end end]
close $lef_file

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-28s %8.3f x %.3f um" "size" [um [$die dx]] [um [$die dy]]]
puts $report [format "%-28s %8d" "pins" [llength [$block getBTerms]]]
puts $report [format "%-28s %8d" "obstruction rectangles" [regexp -all {RECT} $obstructions]]
close $report
