# ============================================================================
# scan_order.tcl : scan chains stitched again along the clock leaves
# ============================================================================

# The chains stitched after the first placement cross from one clock leaf
# to another at most links. A link between two leaves sees their skew, and
# at the fast corner each such link took one or two hold buffers. Once the
# tree is built the chains are stitched again, leaf by leaf, so that only
# the steps between leaves and the chain ends see skew.
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  $net getName
}

# The flop or port that drives a scan input, looking through buffers.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc leaf_links {flops} {
  set crossing 0
  foreach inst $flops {
    set source [scan_source [$inst findITerm SI]]
    if {$source ne "" && [clock_net $source] ne [clock_net $inst]} {
      incr crossing
    }
  }
  return $crossing
}

# ============================================================================
# Flops by clock leaf
# ============================================================================

# Spare flip-flops are kept by dont_touch and stay out of the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend flops $inst
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "$count scan flops for $scan_chains chains"
}
set links_before [leaf_links $flops]

set leaves {}
foreach inst $flops {
  dict lappend leaves [clock_net $inst] [list $inst {*}[centre $inst]]
}

# Each leaf is kept whole where it fits, in the order of its centre from
# west to east.
set groups {}
dict for {net members} $leaves {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  set size [llength $members]
  lappend groups [list [expr {$x / $size}] [expr {$y / $size}] [lsort -real -index 1 $members]]
}
set groups [lsort -real -index 0 $groups]

# ============================================================================
# Strips
# ============================================================================

# One strip per chain, west to east, with lengths that differ by one flop at
# most. A leaf that overruns its strip is split by x, so one link at each
# chain end may still join two leaves.
set strips {}
set strip  {}
set room   [expr {$count / $scan_chains + (0 < $count % $scan_chains ? 1 : 0)}]
foreach group $groups {
  lassign $group x y members
  while {[llength $members]} {
    set taken [lrange $members 0 [expr {$room - 1}]]
    set members [lrange $members [llength $taken] end]
    lappend strip [list $x $y $taken]
    incr room -[llength $taken]
    if {$room == 0} {
      lappend strips $strip
      set strip {}
      set chain [llength $strips]
      set room  [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
    }
  }
}
if {[llength $strips] != $scan_chains || [llength $strip]} {
  error "the flops filled [llength $strips] strips of $scan_chains"
}

# Within a leaf, each flop is followed by its nearest neighbour, starting
# from the south or the north end.
proc leaf_order {members northward} {
  if {$northward} {
    set start [lindex [lsort -real -index 2 $members] 0]
  } else {
    set start [lindex [lsort -real -decreasing -index 2 $members] 0]
  }
  set order [list [lindex $start 0]]
  set left  [lsearch -all -inline -not -exact $members $start]
  lassign [lrange $start 1 2] x y
  while {[llength $left]} {
    set best     0
    set distance Inf
    set index    0
    foreach member $left {
      set d [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$d < $distance} {
        set distance $d
        set best     $index
      }
      incr index
    }
    set next [lindex $left $best]
    lappend order [lindex $next 0]
    lassign [lrange $next 1 2] x y
    set left [lreplace $left $best $best]
  }
  return $order
}

# Each chain runs north through the leaves in the west of its strip and
# back south through those in the east, so both of its ends lie near the
# scan ports on the south edge.
set chains {}
foreach strip $strips {
  set xs [lsort -real [lmap group $strip {lindex $group 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach group $strip {
    if {[lindex $group 0] < $middle} {
      lappend west $group
    } else {
      lappend east $group
    }
  }
  set chain {}
  foreach group [lsort -real -index 1 $west] {
    lappend chain {*}[leaf_order [lindex $group 2] 1]
  }
  foreach group [lsort -real -decreasing -index 1 $east] {
    lappend chain {*}[leaf_order [lindex $group 2] 0]
  }
  lappend chains $chain
}

# ============================================================================
# Stitching
# ============================================================================

set port_order [scan_port_order $scan_chains]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# Cell inputs and output ports on a net
proc load_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The input of the buffers that take a chain's last flop to its scan_out
# port. Placement repair may have replaced or added buffers on that path. A
# buffer whose output also feeds the flop's functional loads is not part of
# it, since moving its input would move those loads too.
proc chain_tail {port} {
  set net [[$::block findBTerm $port] getNet]
  set tail {}
  while {[load_count $net] == 1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set tail [$driver findITerm A]
    set net  [$tail getNet]
  }
  if {$tail eq ""} {
    error "no buffer drives $port"
  }
  return $tail
}

# The net behind the buffers that take a scan_in port to its chain, so that
# the port keeps its input buffer.
proc chain_head {port} {
  set net [[$::block findBTerm $port] getNet]
  while {[load_count $net] == 1} {
    set load {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
      }
    }
    if {$load eq "" || ![string match BUF* [[$load getMaster] getName]]} {
      break
    }
    set net [[$load findITerm Y] getNet]
  }
  return $net
}

set heads {}
set tails {}
for {set index 0} {$index < $scan_chains} {incr index} {
  dict set heads $index [chain_head "scan_in\[$index\]"]
  dict set tails $index [chain_tail "scan_out\[$index\]"]
}

foreach inst $flops {
  [$inst findITerm SI] disconnect
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set index    [lindex $port_order $chain]
  set previous [dict get $heads $index]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set input [dict get $tails $index]
  $input disconnect
  $input connect $previous
}

# Buffers that the placement repair put on the old links are left without
# loads when the links move, and are removed.
set removed 0
set found   1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [load_count $net] == 0} {
      set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set found 1
    }
  }
}

# Nets that only a flop's QN drives, with no load left, go too.
foreach inst $flops {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [load_count $net] == 0 && [llength [$net getITerms]] == 1} {
    odb::dbNet_destroy $net
  }
}

run_hook scan_order

# ============================================================================
# Record
# ============================================================================

set links_after [leaf_links $flops]

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-6s %-12s %8s %8s %12s" chain port flops leaves "wire (um)"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set insts [lindex $chains $chain]
  set wire 0.0
  lassign [centre [lindex $insts 0]] last_x last_y
  set nets {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    dict set nets [clock_net $inst] 1
  }
  puts $report [format "%-6d scan_in\[%-2d\] %8d %8d %12.0f" $chain [lindex $port_order $chain] \
    [llength $insts] [dict size $nets] $wire]
}
puts $report [format "%-28s %8d" "clock leaves" [dict size $leaves]]
puts $report [format "%-28s %8d" "links across leaves, before" $links_before]
puts $report [format "%-28s %8d" "links across leaves, after" $links_after]
puts $report [format "%-28s %8d" "buffers left without load" $removed]
close $report

write_db $::env(STAGE_OUTPUT)
