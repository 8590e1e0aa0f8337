# ============================================================================
# floorplan.tcl : die and core outline from the synthesized area
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ============================================================================
# Area of the synthesized netlist
# ============================================================================

set block      [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# ============================================================================
# Outline
# ============================================================================

# The die is aspect_ratio wide for 1 high, and the core lies core_margin
# inside it: (a h - 2 m)(h - 2 m) = core area.
set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set a $aspect_ratio
set m $core_margin
set b [expr {2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_height [expr {ceil(($die_height - 2.0 * $m) / $row_height) * $row_height}]
set core_width  [expr {ceil(($a * $die_height - 2.0 * $m) / $site_width) * $site_width}]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
}
set die_width   [expr {$core_width + 2.0 * $m}]
set die_height  [expr {$core_height + 2.0 * $m}]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]

source $::env(KIT_TRACKS)

run_hook floorplan

# ============================================================================
# Record
# ============================================================================

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-22s %12.2f um2" "standard cell area" $cell_area]
puts $report [format "%-22s %12.2f um2" "macro area" $macro_area]
puts $report [format "%-22s %12.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-22s %12.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-22s %12.4f" "aspect ratio" [expr {$die_width / $die_height}]]
puts $report [format "%-22s %12.2f %%" "utilization" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $::env(STAGE_OUTPUT)
