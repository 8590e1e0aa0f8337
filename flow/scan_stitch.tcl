# ============================================================================
# scan_stitch.tcl : scan chains of equal length, ordered by place
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ============================================================================
# Order
# ============================================================================

# The flops are cut into one vertical strip per chain, west to east, with
# counts that differ by one at most. Each chain runs north through the west
# half of its strip and back south through the east half, so both of its
# ends lie near the scan ports on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "$count scan flops for $scan_chains chains"
}
set flops [lsort -integer -index 1 $flops]

set chains {}
set first  0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
  set strip  [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half   [expr {$length / 2}]
  set north  [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap entry [concat $north $south] {lindex $entry 0}]
}

# The chains take the scan ports in the order in which the ports lie along
# the edge, so that no two chains cross at their ends.
set port_order [scan_port_order $scan_chains]

# ============================================================================
# Stitching
# ============================================================================

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set index [lindex $port_order $chain]
  set insts [lindex $chains $chain]

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # The RTL ties scan_out low. That driver goes, and a buffer of its own
  # takes the chain's last flop to the port.
  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach net $inputs {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          set tie [[lindex [$net getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
          odb::dbNet_destroy $net
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
}

run_hook scan_stitch

# ============================================================================
# Record
# ============================================================================

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-6s %-12s %8s %12s" chain port flops "wire (um)"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set insts [lindex $chains $chain]
  set wire 0
  set last [centre [lindex $insts 0]]
  foreach inst [lrange $insts 1 end] {
    set here [centre $inst]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    set last $here
  }
  puts $report [format "%-6d scan_in\[%-2d\] %8d %12.0f" $chain [lindex $port_order $chain] [llength $insts] [um $wire]]
}
close $report

write_db $::env(STAGE_OUTPUT)
