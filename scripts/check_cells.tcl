# ============================================================================
# check_cells.tcl : hold buffer area and SLVT share of the final cells
# ============================================================================

# Cells are the standard cells of the layout without fillers, taps and
# SRAMs, as sign-off counts them. Hold buffers are the cells that the hold
# repairs added, by the lists that those stages wrote, where they remain.

source [file join [file dirname [info script]] .. flow load.tcl]

# The specification's limits, in percent
set hold_area_limit 7.0
set slvt_limit      28.0

set block [ord::get_db_block]

set failures 0
set lines    {}

proc result {item ok detail} {
  if {!$ok} {
    incr ::failures
  }
  lappend ::lines [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# ============================================================================
# Cells
# ============================================================================

set cell_area 0.0
set cells     0
set slvt      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

# ============================================================================
# Hold buffers
# ============================================================================

set listed    0
set remaining 0
set hold_area 0.0
set lists     $::env(HOLD_LISTS)
foreach list_name $lists {
  if {![file exists $list_name]} {
    result "hold buffer list" 0 "$list_name is missing"
    continue
  }
  set list_file [open $list_name]
  foreach name [split [read $list_file] \n] {
    if {$name eq ""} continue
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    incr remaining
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  close $list_file
}
result "hold buffer lists" [expr {[llength $lists] > 0}] "[llength $lists] lists, $listed cells listed"

# Where a release names its hold buffers exactly, every cell named as one
# must be listed, and every listed cell that remains must be so named.
if {[info exists ::env(HOLD_NAMES_EXACT)] && $::env(HOLD_NAMES_EXACT)} {
  set listed_names {}
  foreach list_name $lists {
    if {[file exists $list_name]} {
      set list_file [open $list_name]
      foreach name [split [read $list_file] \n] {
        if {$name ne ""} {
          dict set listed_names $name 1
        }
      }
      close $list_file
    }
  }
  set unlisted {}
  set misnamed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set named [regexp {^(port_)?hold[0-9_]} $name]
    if {$named && ![dict exists $listed_names $name]} {
      lappend unlisted $name
    } elseif {!$named && [dict exists $listed_names $name]} {
      lappend misnamed $name
    }
  }
  result "hold buffer names" [expr {[llength $unlisted] == 0 && [llength $misnamed] == 0}] \
    "[llength $unlisted] named but not listed ([lrange $unlisted 0 4]), [llength $misnamed] listed but not named ([lrange $misnamed 0 4])"
}

# ============================================================================
# Unbuffered D pins
# ============================================================================

# The listed registers' D pins must be driven by a cell that synthesis made,
# never by a buffer, an inverter, a delay cell or a cell that a repair named.
if {[llength $unbuffered_d_cells]} {
  set registers 0
  set buffered  {}
  foreach inst [unbuffered_d_registers] {
    set name [$inst getName]
    incr registers
    set driver NULL
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"
        || [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]
        || [regexp {^[a-z_]+[0-9]+$} [$driver getName]]} {
      lappend buffered $name
    }
  }
  result "unbuffered D pins" [expr {$registers > 0 && [llength $buffered] == 0}] \
    "[llength $buffered] of $registers registers behind a buffer or repair cell ([lrange $buffered 0 4])"
}

# ============================================================================
# Hold buffers by class
# ============================================================================

# Each remaining hold buffer is classed by the pins that it finally drives,
# looking through other hold buffers: scan inputs alone make a scan shift
# buffer, any SRAM pin an SRAM input buffer, and the rest are functional.
set hold_names {}
foreach list_name $lists {
  if {[file exists $list_name]} {
    set list_file [open $list_name]
    foreach name [split [read $list_file] \n] {
      if {$name ne "" && [$block findInst $name] ne "NULL"} {
        dict set hold_names $name 1
      }
    }
    close $list_file
  }
}

proc hold_class {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[dict exists $::hold_names [$next getName]]} {
          lappend queue $next
        } else {
          lappend sinks [list [[$next getMaster] getName] [[$load getMTerm] getName]]
        }
      }
    }
  }
  set scan 1
  foreach sink $sinks {
    lassign $sink master pin
    if {[string match fakeram* $master]} {
      return "SRAM inputs"
    }
    if {$pin ne "SI"} {
      set scan 0
    }
  }
  expr {$scan && [llength $sinks] ? "scan shift" : "functional"}
}

set classes [dict create "scan shift" 0 "SRAM inputs" 0 functional 0]
foreach name [dict keys $hold_names] {
  dict incr classes [hold_class [$block findInst $name]]
}
set class_lines {}
dict for {class count} $classes {
  lappend class_lines [format "INFO hold buffers, %-12s %6d" $class $count]
}

if {$cells == 0} {
  result "cells" 0 "the layout holds no standard cells"
} else {
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  set slvt_share [expr {100.0 * $slvt / $cells}]
  result "hold buffer area" [expr {$hold_share < $hold_area_limit}] \
    [format "%.2f %% of %.0f um2 in %d buffers, limit under %.0f %%" $hold_share $cell_area $remaining $hold_area_limit]
  result "SLVT share" [expr {$slvt_share <= $slvt_limit}] \
    [format "%.2f %% of %d cells, limit %.0f %%" $slvt_share $cells $slvt_limit]
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(CHECK_REPORT) w]
foreach line [concat $lines $class_lines] {
  puts $report $line
  puts $line
}
close $report

if {$failures} {
  error "check_cells: $failures of [llength $lines] checks failed"
}
