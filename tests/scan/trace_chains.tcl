# ============================================================================
# trace_chains.tcl : scan chain lengths and polarity from the netlist
# ============================================================================

# Usage: tclsh trace_chains.tcl NETLIST TABLE
lassign $argv netlist table

proc fail {message} {
  puts "FAIL scan trace: $message"
  exit 1
}

if {[llength $argv] != 2} {
  fail "expected NETLIST TABLE, got '$argv'"
}
if {![file readable $netlist]} {
  fail "cannot read $netlist"
}
file delete -force $table

# ============================================================================
# Netlist
# ============================================================================

set channel [open $netlist]
set text    [read $channel]
close $channel

# Only the cells that a chain can pass are read pin by pin. Every other
# statement must still have the shape of a declaration or an instance, so
# that nothing in the file is passed over unread.
set loads     [dict create]
set driven    [dict create]
set cells     [dict create]
set flop_list {}
set spare_flops 0
set used_spares 0
set modules   0
set ended     0
set widths    [dict create]

foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} continue

  if {[regexp {^endmodule$} $statement]} {
    incr ended
    continue
  }
  if {[regexp {^module\s} $statement]} {
    incr modules
    continue
  }
  if {[regexp {^(input|output|inout|wire)\s} $statement]} {
    if {[regexp {^(?:input|output)\s+(?:\[(\d+):0\]\s+)?(scan_in|scan_out)$} $statement -> msb port]} {
      dict set widths $port [expr {$msb eq "" ? 1 : $msb + 1}]
    }
    continue
  }

  set open   [string first "(" $statement]
  set header [string range $statement 0 [expr {$open - 1}]]
  if {$open < 0 || [string index $statement end] ne ")"
      || ![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*$} $header -> cell name]} {
    fail "unparsed statement: [string range $statement 0 120]"
  }

  # A spare flop (release 1.2's spare groups) is in no chain while its SI
  # is on its group's tie net, and is counted apart. One that a metal change
  # has put to use has its SI on a chain and is traced as a scan flop.
  if {[regexp {^SDFH} $cell] && [regexp {^spare_g\d+_} $name]} {
    if {[regexp {\.SI\s*\(\s*spare_g\d+_tie\s*\)} $statement]} {
      incr spare_flops
      continue
    }
    incr used_spares
  }

  switch -regexp -- $cell {
    {^SDFH}           { set kind flop }
    {^(BUF|HB)}       { set kind buffer }
    {^(INV|CKINV)}    { set kind inverter }
    default           { continue }
  }
  set body [string range $statement [expr {$open + 1}] end-1]

  set pins [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s(),]+)\s*\)} $body]
  set rest [regsub -all {\.(\w+)\s*\(\s*(\\\S+|[^\s(),]+)\s*\)} $body ""]
  if {[string trim $rest " \t\n,"] ne ""} {
    fail "unparsed pins of $name: [string range $body 0 120]"
  }

  dict set cells $name $kind
  foreach {match pin net} $pins {
    switch -- $kind,$pin {
      flop,SI - buffer,A - inverter,A {
        dict lappend loads $net [list $name $pin]
      }
      flop,QN - buffer,Y - inverter,Y {
        dict set driven $name $net
      }
    }
  }
  if {$kind eq "flop"} {
    lappend flop_list $name
  }
}

if {$modules != 1 || $ended != 1} {
  fail "expected one flat module, found $modules module and $ended endmodule statements"
}
if {[dict size $widths] != 2 || [dict get $widths scan_in] != [dict get $widths scan_out]} {
  fail "scan_in and scan_out are not both declared with one width: $widths"
}
set chain_count [dict get $widths scan_in]

# ============================================================================
# Chains
# ============================================================================

# From a net, the next scan flop or scan output is sought through buffers
# and inverters, as the floorplan check does. Each hop carries the number
# of inverters passed on the way.
proc next_hops {start} {
  set found {}
  set queue [list [list $start 0]]
  set seen  [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen $net]} continue
    dict set seen $net 1

    if {[regexp {^scan_out\[(\d+)\]$} $net -> port]} {
      lappend found [list port $port $inversions]
    }
    if {![dict exists $::loads $net]} continue
    foreach load [dict get $::loads $net] {
      lassign $load inst pin
      set kind [dict get $::cells $inst]
      if {$kind eq "flop"} {
        lappend found [list flop $inst $inversions]
      } elseif {[dict exists $::driven $inst]} {
        lappend queue [list [dict get $::driven $inst] [expr {$inversions + ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

set in_chain [dict create]
set rows     {}
for {set index 0} {$index < $chain_count} {incr index} {
  set hops       [next_hops "scan_in\[$index\]"]
  set length     0
  set inversions 0
  set last       "scan_in\[$index\]"
  while {1} {
    if {[llength $hops] != 1} {
      fail "chain $index has [llength $hops] successors after $length flops, at $last"
    }
    lassign [lindex $hops 0] kind target passed
    incr inversions $passed
    if {$kind eq "port"} {
      if {$target != $index} {
        fail "chain $index ends at scan_out\[$target\]"
      }
      break
    }
    if {[dict exists $in_chain $target]} {
      fail "chain $index reaches $target a second time, after $length flops"
    }
    dict set in_chain $target $index
    incr length

    # A scan flop has only QN, so each one inverts what it shifts.
    incr inversions
    set last $target
    if {![dict exists $driven $target]} {
      fail "chain $index stops at $target, whose QN is open"
    }
    set hops [next_hops [dict get $driven $target]]
  }
  lappend rows [list $index $length [expr {$inversions % 2}]]
}

set stitched [dict size $in_chain]
set total    [llength $flop_list]
if {$stitched != $total} {
  foreach flop $flop_list {
    if {![dict exists $in_chain $flop]} break
  }
  fail "$stitched of $total scan flops are in chains, $flop is not"
}

# The chains are balanced within one flop when they are stitched. A spare
# flop spliced in later by metal makes its chain one flop longer.
set lengths  [lmap row $rows {lindex $row 1}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1 + $used_spares} {
  fail "chains of $shortest to $longest flops are not of equal length within [expr {1 + $used_spares}] flops"
}

# ============================================================================
# Table
# ============================================================================

set channel [open $table w]
puts $channel [format "%-6s %-7s %s" chain length inverted]
foreach row $rows {
  puts $channel [format "%-6d %-7d %d" {*}$row]
}
close $channel

puts [format "scan trace: %d chains, %d to %d flops, %d scan flops, %d inverting chains" \
  $chain_count $shortest $longest $total [llength [lsearch -all -index 2 $rows 1]]]
if {$spare_flops} {
  puts [format "scan trace: %d spare scan flops, in no chain" $spare_flops]
}
if {$used_spares} {
  puts [format "scan trace: %d spare scan flops put to use, in chains" $used_spares]
}
