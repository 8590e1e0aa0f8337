# ============================================================================
# check_views.tcl : hand-off abstract and timing models against the block
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count $::env(THREADS)

set design   $::env(DESIGN)
set view_dir $::env(VIEW_DIR)
set corners  {ss slow tt typical ff fast}

set failures 0
set lines    {}

proc result {item ok detail} {
  if {!$ok} {
    incr ::failures
  }
  lappend ::lines [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# A count with the first few names, for a short message
proc named {names} {
  if {![llength $names]} {
    return 0
  }
  return "[llength $names] ([join [lrange $names 0 4] {, }])"
}

# Names that are in one list and not in the other
proc difference {expected found} {
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  return "[named $missing] missing, [named $extra] extra"
}

# ============================================================================
# Files
# ============================================================================

set empty {}
foreach name [list $design.lef ${design}_ss.lib ${design}_tt.lib ${design}_ff.lib $design.v \
    ${design}_ss.spef ${design}_ff.spef $design.sdc $design.gds] {
  if {![file exists $view_dir/$name] || [file size $view_dir/$name] == 0} {
    lappend empty $name
  }
}
result "view files" [expr {![llength $empty]}] "[named $empty] missing or empty in $view_dir"
if {[llength $empty]} {
  puts [join $lines \n]
  error "check_views: views are missing"
}

# ============================================================================
# Ports of the final netlist
# ============================================================================

# The header of the netlist lists the ports, and each is declared as input
# or output with its range. Buses are taken bit by bit.
set netlist_file [open $view_dir/$design.v]
set header ""
while {[gets $netlist_file line] >= 0} {
  if {[regexp {^\s*(wire|assign|endmodule)\M} $line]} break
  append header $line \n
}
close $netlist_file

set listed {}
if {[regexp "module\\s+$design\\s*\\((\[^;\]*)\\)\\s*;" $header -> port_list]} {
  set listed [lsort [regexp -all -inline {[^\s,]+} $port_list]]
}

set declarations {}
set ports        {}
foreach {match direction msb lsb name} [regexp -all -line -inline \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $header] {
  lappend declarations [list $direction $msb $lsb $name]
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
set declared [lsort [lmap declaration $declarations {lindex $declaration 3}]]
result "netlist ports" [expr {[llength $listed] > 0 && $listed eq $declared}] \
  "[dict size $ports] port bits in [llength $listed] names, [difference $listed $declared] declarations"

set port_names [lsort [dict keys $ports]]

# ============================================================================
# Die of the final layout
# ============================================================================

set def_file [open $::env(FINAL_DEF)]
set units ""
set die   {}
while {[gets $def_file line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $def_file
if {$units eq "" || ![llength $die]} {
  error "check_views: no units or rectangular DIEAREA in $::env(FINAL_DEF)"
}
lassign $die x0 y0 x1 y1
set die_width  [expr {($x1 - $x0) / double($units)}]
set die_height [expr {($y1 - $y0) / double($units)}]

# ============================================================================
# Abstract
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $view_dir/$design.lef

set tech   [[ord::get_db] getTech]
set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  error "check_views: $view_dir/$design.lef has no macro $design"
}
set lef_units [$tech getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::lef_units)}
}

set lef_width  [microns [$master getWidth]]
set lef_height [microns [$master getHeight]]
result "LEF size" [expr {abs($lef_width - $die_width) < 0.0005 && abs($lef_height - $die_height) < 0.0005}] \
  [format "%.3f x %.3f um, die %.3f x %.3f um" $lef_width $lef_height $die_width $die_height]

set signal_pins {}
set pin_shapes {}
set wrong_direction {}
set supply_pins {}
set stray_supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins "$name [$mterm getSigType]"
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ni $supply_pin_layers} {
        lappend stray_supply "$name on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  lappend signal_pins $name
  dict set pin_shapes $name $boxes
  set direction [string tolower [$mterm getIoType]]
  if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} {
    lappend wrong_direction "$name $direction"
  }
}
set signal_pins [lsort $signal_pins]
result "LEF pins" [expr {$signal_pins eq $port_names}] \
  "[llength $signal_pins] signal pins, [difference $port_names $signal_pins]"
result "LEF directions" [expr {[llength $signal_pins] > 0 && ![llength $wrong_direction]}] \
  "[named $wrong_direction] differ from the netlist"
result "LEF supply pins" [expr {[llength $supply_pins] >= 2 && ![llength $stray_supply]}] \
  "[join $supply_pins {, }], [named $stray_supply] shapes off [join $supply_pin_layers { and }]"

# Every signal layer up to the supply pin layers is covered, apart from the
# signal pins, which no obstruction on their own layer may touch.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set top_level 0
foreach name $supply_pin_layers {
  set top_level [expr {max($top_level, [[$tech findLayer $name] getRoutingLevel])}]
}
set die_area [expr {[$master getWidth] * double([$master getHeight])}]
set thin     {}
set covered  {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  set name [$layer getName]
  if {$name in $supply_pin_layers} continue
  set area 0.0
  if {[dict exists $obstructions $name]} {
    foreach rect [odb::getRectangles [odb::orSets [dict get $obstructions $name]]] {
      set area [expr {$area + [$rect dx] * double([$rect dy])}]
    }
  }
  lappend covered [format "%s %.2f%%" $name [expr {100.0 * $area / $die_area}]]
  if {$area < 0.99 * $die_area} {
    lappend thin $name
  }
}
result "LEF obstructions" [expr {[llength $covered] > 0 && ![llength $thin]}] \
  "[join $covered {, }] of the die, [named $thin] layers under 99%"

set blocked {}
dict for {name boxes} $pin_shapes {
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {![dict exists $obstructions $layer]} continue
    set pin [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[llength [odb::getRectangles [odb::andSet $pin [odb::orSets [dict get $obstructions $layer]]]]]} {
      lappend blocked "$name on $layer"
    }
  }
}
result "LEF pin access" [expr {[dict size $pin_shapes] > 0 && ![llength $blocked]}] \
  "[named $blocked] pin shapes touched by an obstruction"

# ============================================================================
# Timing models
# ============================================================================

define_corners {*}[dict values $corners]
dict for {tag corner} $corners {
  read_liberty -corner $corner $view_dir/${design}_$tag.lib
}

dict for {tag corner} $corners {
  set library ${design}_$tag
  set pins [get_lib_pins -quiet $library/$design/*]
  set names [lsort [lmap pin $pins {get_name $pin}]]
  set wrong_direction {}
  foreach pin $pins {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} {
      lappend wrong_direction "$name $direction"
    }
  }
  result "$tag pins" [expr {$names eq $port_names}] \
    "[llength $names] pins of $library/$design, [difference $port_names $names]"

  # A bus declares all its bits, so a bit whose pin group is lost is still
  # read as a pin. The groups are counted in the file as well.
  set lib_file [open $view_dir/${design}_$tag.lib]
  set groups [lsort [lmap {match name} [regexp -all -inline {\mpin\s*\(\s*"?([^")]+)"?\s*\)} [read $lib_file]] {set name}]]
  close $lib_file
  result "$tag pin groups" [expr {$groups eq $port_names}] \
    "[llength $groups] groups, [difference $port_names $groups]"
  result "$tag directions" [expr {[llength $names] > 0 && ![llength $wrong_direction]}] \
    "[named $wrong_direction] differ from the netlist"
}

# ============================================================================
# Clock to output at each corner
# ============================================================================

# A one-instance netlist with the block's ports times each model as the
# slice will. The arrival at each output is the model's clock-to-output.
set harness_name ${design}_harness
set harness [open $::env(VIEW_WORK)/$harness_name.v w]
puts $harness "module $harness_name ([join $listed {, }]);"
foreach declaration $declarations {
  lassign $declaration direction msb lsb name
  if {$msb eq ""} {
    puts $harness "  $direction $name;"
  } else {
    puts $harness "  $direction \[$msb:$lsb\] $name;"
  }
}
puts $harness "  $design u_block ([join [lmap name $listed {format {.%s(%s)} $name $name}] {, }]);"
puts $harness "endmodule"
close $harness

read_verilog $::env(VIEW_WORK)/$harness_name.v
link_design $harness_name

# With an ideal clock the timer takes the block's own tree latency off each
# arrival, so the clock is propagated, as at the slice once its tree is built.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]

# Early and late arrival of a rise and a fall at each corner, from the
# report's line (clk ^) r EARLY:LATE f EARLY:LATE
proc arrivals {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  return [list $rise_early $rise_late $fall_early $fall_late]
}

set outputs   [lsort [lmap port [all_outputs] {get_name $port}]]
set missing   {}
set unordered {}
set worst     {none 0.0 1.0}
foreach name $outputs {
  set port [get_ports $name]
  set times {}
  foreach corner [dict values $corners] {
    dict set times $corner [arrivals $port $corner]
  }
  if {"" in [dict values $times]} {
    lappend missing $name
    continue
  }
  foreach slow [dict get $times slow] typical [dict get $times typical] fast [dict get $times fast] {
    if {!($fast < $typical && $typical < $slow)} {
      lappend unordered [format "%s ff %.1f tt %.1f ss %.1f" $name $fast $typical $slow]
    }
  }
  set fast_late [lindex [dict get $times fast] 1]
  set slow_late [lindex [dict get $times slow] 1]
  if {$fast_late / $slow_late > [lindex $worst 1] / [lindex $worst 2]} {
    set worst [list $name $fast_late $slow_late]
  }
}
result "clock to output" [expr {[llength $outputs] > 0 && ![llength $missing]}] \
  "[llength $outputs] outputs, [named $missing] without an arrival at some corner"
result "ff < tt < ss" [expr {[llength $outputs] > [llength $missing] && ![llength $unordered]}] \
  [format "%s arrivals out of order, closest %s with ff %.1f ps against ss %.1f ps" \
    [named $unordered] {*}$worst]

# ============================================================================
# Report
# ============================================================================

set report [open $::env(CHECK_REPORT) w]
puts $report "Hand-off views in $view_dir"
puts $report ""
foreach line $lines {
  puts $report $line
}
close $report

foreach line $lines {
  puts $line
}
if {$failures} {
  error "check_views: $failures of [llength $lines] checks failed"
}
