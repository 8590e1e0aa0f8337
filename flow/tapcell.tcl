# ============================================================================
# tapcell.tcl : row cuts at macros and keep-outs, well taps
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# ============================================================================
# Row cuts
# ============================================================================

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The rows under a keep-out are cut as well, or their end caps would stand
# in the narrow channels that must stay empty.
set keep_outs {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set cut 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$ky1 <= [$box yMin] || $ky0 >= [$box yMax]} continue
    set remaining {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$kx1 <= $px0 || $kx0 >= $px1} {
        lappend remaining $piece
        continue
      }
      if {$kx0 > $px0} {
        lappend remaining [list $px0 $kx0]
      }
      if {$kx1 < $px1} {
        lappend remaining [list $kx1 $px1]
      }
    }
    set pieces $remaining
  }
  if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} continue

  set site      [$row getSite]
  set step      [$site getWidth]
  set origin_x  [lindex [$row getOrigin] 0]
  set name      [$row getName]
  set orient    [$row getOrient]
  set y         [$box yMin]
  odb::dbRow_destroy $row
  incr cut
  set part 0
  foreach piece $pieces {
    lassign $piece px0 px1
    set first [expr {int(ceil(double($px0 - $origin_x) / $step))}]
    set last  [expr {int(floor(double($px1 - $origin_x) / $step))}]
    if {$last - $first < 1} continue
    odb::dbRow_create $block ${name}_$part $site [expr {$origin_x + $first * $step}] $y \
      $orient HORIZONTAL [expr {$last - $first}] $step
    incr part
  }
}

# ============================================================================
# Taps
# ============================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y

run_hook tapcell

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-24s %8d" "tap cells" $taps]
puts $report [format "%-24s %8d" "rows" [llength [$block getRows]]]
puts $report [format "%-24s %8d" "rows cut at keep-outs" $cut]
close $report

write_db $::env(STAGE_OUTPUT)
