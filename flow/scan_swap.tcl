# ============================================================================
# scan_swap.tcl : plain flops swapped for scan flops in place
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

# Each DFFHQNxN becomes the SDFHxN of the same threshold, under the same
# name and on the same nets. Both store to QN, so the function stays. The
# database swaps masters only between cells of equal pin counts, so the
# flop is made anew. The asynchronously cleared flops have no scan twin and
# stay as they are.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "the netlist has no scan_en net"
}

set swapped   0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set target [find_master SDFHx${drive}_ASAP7_75t_$vt]
    set name   [$inst getName]
    set nets   {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $target $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
  } elseif {[string match DFF* $master_name]} {
    lappend unscanned [list [$inst getName] $master_name]
  }
}

run_hook scan_swap

# ============================================================================
# Record
# ============================================================================

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-24s %8d" "scan flops" $swapped]
puts $report [format "%-24s %8d" "flops left unscanned" [llength $unscanned]]
foreach entry [lsort -index 0 $unscanned] {
  puts $report [format "  %-48s %s" {*}$entry]
}
close $report

write_verilog $::env(STAGE_DIR)/floorplan.v
write_db $::env(STAGE_OUTPUT)
