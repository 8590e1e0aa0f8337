# ============================================================================
# metal_eco.tcl : release 1.3 logic from spare cells, in metal
# ============================================================================

# Release 1.3 stage on the finished database of release 1.2. HIT_CHAIN_DISABLE
# is built from spare cells: its register with the hold multiplexer and
# synchronous reset, the read term of stat_data bit 1, and the gate on the
# chain start. REVISION bit 0 moves to its tie-high cell. Cells, pins and
# nets are found by query. No cell is added, removed, moved or resized, and
# only the changed nets are routed, the new ones on the layers of
# eco_layers.
set ::clock_tree_built 1
set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set block   [ord::get_db_block]
set dir     $::env(STAGE_DIR)
set reports $dir/reports

# The spare pins are on M1, so a new wire needs V1 and M2 at least, and M3
# for the turns. The new nets are held to these layers. The branches that
# existing nets gain cannot be, and the record gives the layers they take.
set eco_layers M2-M3

# ============================================================================
# Queries
# ============================================================================

# Flattened names keep their brackets escaped in the database.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_of {inst pin} {
  set net [[pin_of $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no cell driver"
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc expect {condition text} {
  if {![uplevel 1 [list expr $condition]]} {
    error "the start database does not hold what the change expects: $text"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The output net of the inverter on a net nearest a place
proc inverted {net {place {}}} {
  set best {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [master_of $inst]]} {
      set gap [expr {$place eq "" ? 0 : [distance [centre $inst] $place]}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap [net_of $inst Y]]
      }
    }
  }
  expect {$best ne ""} "no inverter on [$net getName]"
  return [lindex $best 1]
}

# The input net of a net's driver where that is an inverter
proc inverter_input {net} {
  set inst [driver_of $net]
  if {![string match INV* [master_of $inst]]} {
    return ""
  }
  net_of $inst A
}

# ============================================================================
# Spare groups
# ============================================================================

# A group is the cells spare_gNN_*, held by its tie-low cell spare_gNN_tielo
# on the net spare_gNN_tie. A cell is free while every input is on that net.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind index]} {
    dict lappend groups $group $inst
  }
}
expect {[dict size $groups] > 0} "no spare groups"

proc free_cell {group kind} {
  set tie [$::block findNet ${group}_tie]
  foreach inst [dict get $::groups $group] {
    if {![string match ${group}_${kind}_* [$inst getName]] || [dict exists $::used [$inst getName]]} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        if {[$iterm getNet] ne $tie} {
          set tied 0
        }
      }
    }
    if {$tied} {
      return $inst
    }
  }
  return NULL
}

proc group_centre {group} {
  set x 0.0
  set y 0.0
  set cells [dict get $::groups $group]
  foreach inst $cells {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx / [llength $cells]}]
    set y [expr {$y + $cy / [llength $cells]}]
  }
  list $x $y
}

# The group nearest a place that still has a free cell of every kind named,
# with the cells taken from it for the function.
set used {}
proc take_spares {function place kinds} {
  set ranked {}
  dict for {group cells} $::groups {
    lappend ranked [list $group [distance [group_centre $group] $place]]
  }
  foreach entry [lsort -real -index 1 $ranked] {
    set group [lindex $entry 0]
    set taken {}
    set names {}
    foreach kind $kinds {
      set inst [free_cell $group $kind]
      if {$inst eq "NULL"} {
        break
      }
      dict set ::used [$inst getName] $function
      lappend taken $inst
    }
    if {[llength $taken] == [llength $kinds]} {
      return $taken
    }
    foreach inst $taken {
      dict unset ::used [$inst getName]
    }
  }
  error "no spare group has the cells $kinds for $function"
}

# ============================================================================
# Connections
# ============================================================================

# Every pin change is kept for the record and the spare check, and every net
# that gains or loses a pin is routed again.
set changes {}
set changed_nets {}
set new_nets {}

proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}
}

# Each net's wire length before its first change
set start_length {}
proc note_length {net} {
  if {![dict exists $::start_length [$net getName]]} {
    dict set ::start_length [$net getName] [wire_length $net]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $name
  return $net
}

proc join_pin {function inst pin net} {
  set iterm [pin_of $inst $pin]
  set old [$iterm getNet]
  note_length $net
  if {$old ne "NULL"} {
    note_length $old
    $iterm disconnect
    dict set ::changed_nets [$old getName] 1
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
  lappend ::changes [list $function [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc drive_net {function inst pin name} {
  set net [new_net $name]
  join_pin $function $inst $pin $net
  return $net
}

# ============================================================================
# Start nets
# ============================================================================

# ENABLE's next state is AO33 (!reset, !write0, enable; !reset, write0,
# data0), with write0 the write strobe of address 0x00. Bit 1 of the write
# data is bit 1 of the queue head, as bit 0 is bit 0.
set enable_register [find_inst {u_config.enable$_SDFFE_PP0P_}]
set enable_next     [driver_of [net_of $enable_register D]]
set enable_n        [net_of $enable_register QN]
set reset_register  [find_inst {u_reset.reset$_DFF_P_}]
set reset_n         [net_of $reset_register QN]
set data0_register  [find_inst {u_ingress.head_packet[0]$_DFFE_PP_}]
set data1_register  [find_inst {u_ingress.head_packet[1]$_DFFE_PP_}]
expect {[string match AO33* [master_of $enable_next]]} "ENABLE's next state is [master_of $enable_next]"
expect {[net_of $enable_next A1] eq $reset_n && [net_of $enable_next B1] eq $reset_n} "ENABLE's reset term"
expect {[inverter_input [net_of $enable_next A3]] eq $enable_n} "ENABLE's hold term"
expect {[inverter_input [net_of $enable_next B3]] eq [net_of $data0_register QN]} "ENABLE's data term"
set write_enable [net_of $enable_next B2]
expect {[inverter_input $write_enable] eq [net_of $enable_next A2]} "ENABLE's write strobe"
set data1 [inverted [net_of $data1_register QN] [centre $enable_register]]

# stat_data bit 1 takes AO32 (read, data1, data1; q, !read) at its D pin.
# The read term goes in at D, because the read data net runs on M4 and M5
# and would lose that wire with its loads.
set status_register [find_inst {u_config.stat_data[1]$_DFFE_PP_}]
set status_next     [driver_of [net_of $status_register D]]
expect {[string match AO32* [master_of $status_next]]} "stat_data bit 1 is fed by [master_of $status_next]"
expect {[net_of $status_next A2] eq [net_of $status_next A3]} "stat_data bit 1's read term"
expect {[inverter_input [net_of $status_next B1]] eq [net_of $status_register QN]} "stat_data bit 1's hold term"
set read_strobe [net_of $status_next A1]
expect {[inverter_input $read_strobe] eq [net_of $status_next B2]} "stat_data bit 1's read strobe"
set status_data [net_of $status_register D]

# Address 0x00 of a read is the AO32 term that reads ENABLE into stat_data
# bit 0: its A1 is address bits 3:0 at zero, its A2 bits 7:4 at zero. Its
# B1 is REVISION bit 0.
set enable_true [net_of $enable_next A3]
set enable_terms {}
foreach iterm [$enable_true getITerms] {
  set inst [$iterm getInst]
  if {[string match AO32* [master_of $inst]] && [[$iterm getMTerm] getName] eq "A3"} {
    lappend enable_terms $inst
  }
}
expect {[llength $enable_terms] == 1} "[llength $enable_terms] read terms of ENABLE"
set enable_term [lindex $enable_terms 0]
set address_low_zero  [net_of $enable_term A1]
set address_high_zero [net_of $enable_term A2]
set address_low_any  [inverter_input $address_low_zero]
set address_high_any [inverter_input $address_high_zero]
expect {$address_low_any ne "" && $address_high_any ne ""} "address decode of the read term"

# The chain start is the dispatcher's AND whose input is the QN of
# observation_kind[1] (kind 0 or 1) and whose output feeds CHAIN_STARTS.
set kind0_register [find_inst {u_ingress.observation_kind[0]$_DFF_P_}]
set kind1_register [find_inst {u_ingress.observation_kind[1]$_DFF_P_}]
set kind1_n        [net_of $kind1_register QN]
set starts_next    [driver_of [net_of [find_inst {u_config.chain_starts$_SDFF_PP0_} ] D]]
set start_pins {}
foreach iterm [$kind1_n getITerms] {
  set inst [$iterm getInst]
  if {![string match u_dispatch.* [$inst getName]] || ![string match AND* [master_of $inst]]} {
    continue
  }
  set output [net_of $inst Y]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $starts_next} {
      lappend start_pins $iterm
    }
  }
}
expect {[llength $start_pins] == 1} "[llength $start_pins] chain start gates on observation_kind\[1\]"
set start_pin  [lindex $start_pins 0]
set start_gate [$start_pin getInst]
set kind0 [inverted [net_of $kind0_register QN] [centre $start_gate]]
set kind1 [inverted $kind1_n [centre $start_gate]]

# REVISION bit 0 is read from its tie-low cell by the read term above.
set revision_low  [find_inst {u_config.u_revision.g_bit[0].u_low}]
set revision_high [find_inst {u_config.u_revision.g_bit[0].u_high}]
set revision_net  [net_of $revision_low L]
expect {[net_of $enable_term B1] eq $revision_net} "REVISION bit 0's read term"
expect {[llength [$revision_net getITerms]] == 2} "REVISION bit 0's net has other loads"
expect {[[pin_of $revision_high H] getNet] eq "NULL"} "REVISION bit 0's tie-high cell is connected"

# ============================================================================
# Spare cells
# ============================================================================

# The register goes to the group nearest ENABLE's register, the chain start
# term to the one nearest the start gate, the address term of the read to
# the one nearest the two address decode gates, and its gate into stat_data
# bit 1 to the one nearest that bit's AO32, so that one net runs between
# the two.
lassign [take_spares register [centre $enable_register] {sdfh nand2 oai21 nand2 inv inv}] \
  flop load_gate hold_gate reset_gate next_inverter true_inverter
lassign [take_spares start [centre $start_gate] {aoi21}] start_term
lassign [centre [driver_of $address_low_any]] low_x low_y
lassign [centre [driver_of $address_high_any]] high_x high_y
set decode_place [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
lassign [take_spares read $decode_place {nor2 inv nor2}] low_gate low_inverter address_gate
lassign [take_spares read [centre $status_next] {aoi21 inv}] sum_gate read_inverter

set touched [concat $flop $load_gate $hold_gate $reset_gate $next_inverter $true_inverter $start_term \
  $low_gate $low_inverter $address_gate $sum_gate $read_inverter $revision_low $revision_high]
foreach inst $touched {
  $inst setDoNotTouch 0
}
foreach group [lsort -unique [lmap inst $touched {lindex [split [$inst getName] _] 1}]] {
  if {[string match g* $group]} {
    [$block findNet spare_${group}_tie] setDoNotTouch 0
  }
}

# The scan chain link nearest the flop: a flop whose SI comes straight from
# another flop's QN. The spare flop goes between the two.
set flop_place [centre $flop]
set best {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [master_of $inst]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set place [centre $inst]
  if {[distance $place $flop_place] > 20.0} {
    continue
  }
  set scan_in [[pin_of $inst SI] getNet]
  if {$scan_in eq "NULL"} {
    continue
  }
  set previous [driver_of $scan_in]
  if {![string match SDFH* [master_of $previous]] || [net_of $previous QN] ne $scan_in} {
    continue
  }
  set cost [expr {[distance $place $flop_place] + [distance [centre $previous] $flop_place]}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $previous $inst]
  }
}
expect {$best ne ""} "no scan link within 20 um of [$flop getName]"
lassign $best scan_cost scan_previous scan_next
set scan_net    [net_of $scan_next SI]
set scan_enable [net_of $scan_next SE]

# The clock leaf whose nearest flop clock pin is nearest the spare flop
set clock_net {}
set clock_distance {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [master_of $inst]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set gap [distance [centre $inst] $flop_place]
  if {$clock_distance eq "" || $gap < $clock_distance} {
    set clock_distance $gap
    set clock_net [net_of $inst CLK]
  }
}

# ============================================================================
# Edits
# ============================================================================

set plan_only [info exists ::env(ECO_PLAN_ONLY)]
if {!$plan_only} {
  eco_route_start $reports/metal_eco
}
global_route -start_incremental

# HIT_CHAIN_DISABLE: D = !reset & (write0 ? data1 : q)
set disable_n    [drive_net register $flop QN eco13_disable_n]
set load_n       [drive_net register $load_gate Y eco13_load_n]
set hold         [drive_net register $hold_gate Y eco13_hold]
set next_n       [drive_net register $reset_gate Y eco13_next_n]
set next         [drive_net register $next_inverter Y eco13_next]
set disable      [drive_net register $true_inverter Y eco13_disable]
join_pin register $load_gate A $write_enable
join_pin register $load_gate B $data1
join_pin register $hold_gate A1 $write_enable
join_pin register $hold_gate A2 $disable_n
join_pin register $hold_gate B $load_n
join_pin register $reset_gate A $reset_n
join_pin register $reset_gate B $hold
join_pin register $next_inverter A $next_n
join_pin register $true_inverter A $disable_n
join_pin register $flop D $next

# Scan, clock and scan enable of the flop
join_pin scan $flop SI $scan_net
join_pin scan $scan_next SI $disable_n
join_pin scan $flop SE $scan_enable
join_pin clock $flop CLK $clock_net

# Chain start: kind 0, or kind 1 with the bit at 0
set trigger [drive_net start $start_term Y eco13_trigger]
join_pin start $start_term A1 $kind0
join_pin start $start_term A2 $disable
join_pin start $start_term B $kind1
join_pin start $start_gate [[$start_pin getMTerm] getName] $trigger

# Read of 0x00, bit 1: D | (read & address zero & bit)
set low_term  [drive_net read $low_gate Y eco13_read_low]
set low_n     [drive_net read $low_inverter Y eco13_read_low_n]
set read_term [drive_net read $address_gate Y eco13_read_term]
set read_sum  [drive_net read $sum_gate Y eco13_read_sum_n]
set read_next [drive_net read $read_inverter Y eco13_read_next]
join_pin read $low_gate A $disable_n
join_pin read $low_gate B $address_low_any
join_pin read $low_inverter A $low_term
join_pin read $address_gate A $low_n
join_pin read $address_gate B $address_high_any
join_pin read $sum_gate A1 $read_strobe
join_pin read $sum_gate A2 $read_term
join_pin read $sum_gate B $status_data
join_pin read $read_inverter A $read_sum
join_pin read $status_register D $read_next

# REVISION bit 0 from the tie-high cell; the tie-low cell is left open
set revision_one [drive_net revision $revision_high H eco13_revision_0]
join_pin revision $enable_term B1 $revision_one
note_length $revision_net
[pin_of $revision_low L] disconnect
dict set changed_nets [$revision_net getName] 1
lappend changes [list revision [$revision_low getName] L [$revision_net getName] -]
odb::dbNet_destroy $revision_net

# The hand-made logic is kept from later repair, as the spares were.
foreach inst $touched {
  $inst setDoNotTouch 1
}
foreach name $new_nets {
  [$block findNet $name] setDoNotTouch 1
}
foreach name [dict keys $changed_nets] {
  if {[string match spare_g*_tie $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}

# ============================================================================
# Routing and record
# ============================================================================

# The spare cells used and each pin change, for the spare check and the
# specification's table. A plan run lists them and stops before the
# routing.
proc write_use {name} {
  set use_file [open $name w]
  puts $use_file "# Written by flow/metal_eco.tcl: spare cells used, every pin change, and"
  puts $use_file "# the wire length of each changed net before and after, um"
  puts $use_file "# cell FUNCTION INSTANCE MASTER X Y"
  puts $use_file "# pin  FUNCTION INSTANCE PIN OLD_NET NEW_NET"
  puts $use_file "# net  NAME BEFORE AFTER"
  puts $use_file "# register INSTANCE RTL_REGISTER"
  foreach name [lsort [dict keys $::used]] {
    set inst [$::block findInst $name]
    lassign [centre $inst] x y
    puts $use_file [format "cell %-9s %-22s %-22s %8.3f %8.3f" [dict get $::used $name] $name [master_of $inst] $x $y]
  }
  foreach change $::changes {
    puts $use_file [format "pin  %-9s %-40s %-4s %-24s %s" {*}$change]
  }
  puts $use_file "register [$::flop getName] u_config.hit_chain_disable"
  foreach name [lsort [dict keys $::changed_nets]] {
    set net [$::block findNet $name]
    set after [expr {$net eq "NULL" ? 0.0 : [wire_length $net]}]
    puts $use_file [format "net  %-40s %9.3f %9.3f" $name [dict get $::start_length $name] $after]
  }
  close $use_file
}

if {$plan_only} {
  write_use $dir/spare_use_plan.txt
  puts [exec cat $dir/spare_use_plan.txt]
  puts "nets changed [llength [dict keys $changed_nets]], new [llength $new_nets]"
  exit 0
}
eco_route $new_nets $eco_layers $reports/metal_eco
write_use $dir/spare_use.txt

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-32s %10d" "spare cells used" [dict size $used]]
puts $report [format "%-32s %10d" "pin changes" [llength $changes]]
puts $report [format "%-32s %10d" "new nets" [llength $new_nets]]
puts $report [format "%-32s %10d" "nets changed" [llength [dict keys $changed_nets]]]
puts $report [format "%-32s %s" "scan link" "[$scan_previous getName] -> [$flop getName] -> [$scan_next getName]"]
puts $report [format "%-32s %s" "clock leaf" "[$clock_net getName], flop $clock_distance um away"]
eco_route_record $report
close $report

eco_route_stop
write_db $::env(STAGE_OUTPUT)
