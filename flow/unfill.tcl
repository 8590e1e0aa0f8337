# ============================================================================
# unfill.tcl : the fill taken out of a finished database
# ============================================================================

# Release 1.2 starts from the final database of release 1.1, whose free
# sites are all filled. The fill is taken out so that the cone patch and
# the spare groups find free sites; the finish stage puts it back.
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

proc count_fill {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set before [count_fill]
remove_fillers
set after [count_fill]
if {$after != 0} {
  error "$after fill cells are left after remove_fillers"
}

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-28s %8d" "fill cells taken out" $before]
puts $report [format "%-28s %8d" "cells left" [llength [$block getInsts]]]
close $report

write_db $::env(STAGE_OUTPUT)
