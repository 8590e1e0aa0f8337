# ============================================================================
# check_views.tcl : hand-off views read back against the final block
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count $::env(THREADS)

set design      $::env(DESIGN)
set view_dir    $::env(VIEW_DIR)
set work_dir    $::env(VIEW_WORK)
set corners     {ss slow tt typical ff fast}
set corner_libs {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST}
set modes       {func shift}

# Each timing session is a step of its own, which leaves its figures in the
# work folder, and the last step compares them.
set step compare
if {[info exists ::env(CHECK_STEP)]} {
  set step $::env(CHECK_STEP)
}

# Largest difference in ps between a timing model and the flat block, and
# between the plain constraints and the project's. The models' tables are
# sampled at the kit's slew and load points and printed to 0.01 ps, and the
# harness reads them between those points, so a model lands up to about half
# a picosecond from the flat timer. 1 ps is an eighth of the hold
# uncertainty. The plain constraints must give the same slacks to the last
# digit of the reports (0.0001 ps).
set model_tolerance 1.0
set sdc_tolerance   0.0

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
    ${design}_ss.spef ${design}_ff.spef ${design}_func.sdc ${design}_shift.sdc $design.gds] {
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

# A one-instance netlist with the block's ports times a model as the slice
# will.
set harness_name ${design}_harness
proc write_harness {} {
  set harness [open $::work_dir/$::harness_name.v w]
  puts $harness "module $::harness_name ([join $::listed {, }]);"
  foreach declaration $::declarations {
    lassign $declaration direction msb lsb name
    if {$msb eq ""} {
      puts $harness "  $direction $name;"
    } else {
      puts $harness "  $direction \[$msb:$lsb\] $name;"
    }
  }
  puts $harness "  $::design u_block ([join [lmap name $::listed {format {.%s(%s)} $name $name}] {, }]);"
  puts $harness "endmodule"
  close $harness
}

proc read_block {netlist} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $::design
}

# Worst path of a report_checks over every path group, as {slack arrival},
# or empty where there is none. Each path is one line of the end format:
# endpoint (cell) required arrival slack (MET)
proc worst_path {args} {
  with_output_to_variable text [list report_checks {*}$args -format end -group_path_count 1 -endpoint_path_count 1 -digits 3]
  set worst {}
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $arrival]
      }
    }
  }
  return $worst
}

proc save_figures {name figures} {
  set figure_file [open $::work_dir/$name.new w]
  puts -nonewline $figure_file [join $figures \n]
  close $figure_file
  file rename -force $::work_dir/$name.new $::work_dir/$name
}

proc load_figures {name} {
  set path $::work_dir/$name
  if {![file exists $path]} {
    error "check_views: $path is missing, so its timing step did not finish"
  }
  set figure_file [open $path]
  set figures {}
  foreach line [split [read $figure_file] \n] {
    if {[llength $line] < 2} continue
    dict set figures [lrange $line 0 end-1] [lindex $line end]
  }
  close $figure_file
  return $figures
}

# ============================================================================
# Port timing at one corner
# ============================================================================

# The flat block and its model at one corner, under the conditions in which
# the model was written: the func mode with scan_en free, no driving cell on
# the clk port, and here every other port at zero delay from clk and no
# uncertainty. The derates stay. A model holds them in its setup and hold
# checks but not in its clock-to-output arcs, which the slice's derates then
# scale as they scale the flat block's cells.
proc port_conditions {name} {
  set sdc_file [open $::env(SDC_FILE)]
  set text [read $sdc_file]
  close $sdc_file
  if {[regsub -all -line {^\s*set_driving_cell\s[^\n]*\[get_ports clk\]\s*$} $text {} text] != 1} {
    error "check_views: no single driving cell line on the clk port in $::env(SDC_FILE)"
  }
  set copy $::work_dir/$name.sdc
  set sdc_file [open $copy w]
  puts -nonewline $sdc_file $text
  close $sdc_file

  set ::SIGNOFF_MODE func
  read_sdc $copy
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_clock_uncertainty 0 [get_clocks clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
}

# Setup and hold from each input, as the period less the worst setup slack
# and the negative worst hold slack, and the late and early clock-to-output
# of each output. The reset's bound is a path delay without a clock, which a
# model can only give as a setup check, so it is left out.
proc port_figures {} {
  set period  [get_property [get_clocks clk] period]
  set figures {}
  foreach port [lsort [lmap port [all_inputs -no_clocks] {get_name $port}]] {
    if {$port eq "rst_n"} continue
    set setup [worst_path -from [get_ports $port] -path_delay max]
    set hold  [worst_path -from [get_ports $port] -path_delay min]
    lappend figures [list $port setup [expr {[llength $setup] ? $period - [lindex $setup 0] : "none"}]]
    lappend figures [list $port hold [expr {[llength $hold] ? -[lindex $hold 0] : "none"}]]
  }
  foreach port [lsort [lmap port [all_outputs] {get_name $port}]] {
    set late  [worst_path -to [get_ports $port] -path_delay max]
    set early [worst_path -to [get_ports $port] -path_delay min]
    lappend figures [list $port late [expr {[llength $late] ? [lindex $late 1] : "none"}]]
    lappend figures [list $port early [expr {[llength $early] ? [lindex $early 1] : "none"}]]
  }
  return $figures
}

if {$step in {flat model}} {
  set corner $::env(CHECK_CORNER)
  set tag    [lindex [dict keys $corners] [lsearch [dict values $corners] $corner]]
  if {$step eq "model"} {
    read_liberty $view_dir/${design}_$tag.lib
  }
  foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  if {$step eq "flat"} {
    read_block $::env(FINAL_NETLIST)
    read_spef $::env(FINAL_SPEF)
  } else {
    write_harness
    read_verilog $work_dir/$harness_name.v
    link_design $harness_name
  }
  port_conditions check_${step}_$corner
  save_figures check_${step}_$corner.txt [port_figures]
  exit
}

# ============================================================================
# Constraints of one mode
# ============================================================================

# The final netlist and parasitics at all three corners, with either the
# project SDC or the plain view of the mode. The figures are the worst
# setup and hold slack at each corner, and the slack at every endpoint of a
# path from an input or to an output, which the port budgets set.
if {$step eq "constraints"} {
  set mode $::env(CHECK_MODE)
  set kind $::env(CHECK_SDC)
  define_corners {*}[dict values $corners]
  foreach corner [dict values $corners] {
    foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_block $::env(FINAL_NETLIST)
  foreach corner [dict values $corners] {
    read_spef -corner $corner $::env(FINAL_SPEF)
  }

  if {$kind eq "project"} {
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(SDC_FILE)
  } else {
    read_sdc $view_dir/${design}_$mode.sdc
  }

  set figures {}
  foreach corner [dict values $corners] {
    foreach delay {max min} {
      lappend figures [list $corner $delay worst [format %.4f [worst_slack -$delay -scene $corner]]]
      foreach {side objects} [list from [all_inputs -no_clocks] to [all_outputs]] {
        with_output_to_variable text [list report_checks -scenes $corner -path_delay $delay -$side $objects \
          -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 4]
        set group none
        foreach line [split $text \n] {
          regexp {\sgroup\s+(\S+)\s*$} $line -> group
          if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
            lappend figures [list $corner $delay $side $group $endpoint $slack]
          }
        }
      }
    }
  }
  save_figures check_sdc_${mode}_$kind.txt $figures
  exit
}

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
if {$units eq "" || ![llength $die]} {
  error "check_views: no units or rectangular DIEAREA in $::env(FINAL_DEF)"
}
lassign $die x0 y0 x1 y1
set die_width  [expr {($x1 - $x0) / double($units)}]
set die_height [expr {($y1 - $y0) / double($units)}]

# Pin shapes of the final layout, as layer and rectangle in um from the die
# origin. Each shape is given against the placement that follows it, which
# is taken in the north orientation only.
set def_pins  {}
set unplaced  {}
set in_pins   0
set pin       {}
set pending   {}
while {[gets $def_file line] >= 0} {
  if {!$in_pins} {
    set in_pins [regexp {^\s*PINS\s+\d+\s*;} $line]
    continue
  }
  if {[regexp {^\s*END\s+PINS} $line]} break
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    if {[llength $pending]} {
      lappend unplaced $pin
    }
    set pin     [string map {\\ {}} $name]
    set pending {}
  }
  if {[string match *POLYGON* $line]} {
    lappend unplaced "$pin polygon"
  }
  foreach {match layer bx0 by0 bx1 by1} [regexp -all -inline \
      {LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
    lappend pending [list $layer $bx0 $by0 $bx1 $by1]
  }
  if {[regexp {(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> px py orient]} {
    if {$orient ne "N"} {
      lappend unplaced "$pin $orient"
    }
    foreach shape $pending {
      lassign $shape layer bx0 by0 bx1 by1
      dict lappend def_pins $pin [format "%s %.3f %.3f %.3f %.3f" $layer \
        [expr {($px + $bx0 - $x0) / double($units)}] [expr {($py + $by0 - $y0) / double($units)}] \
        [expr {($px + $bx1 - $x0) / double($units)}] [expr {($py + $by1 - $y0) / double($units)}]]
    }
    set pending {}
  }
}
close $def_file
if {[llength $pending]} {
  lappend unplaced $pin
}
if {![dict size $def_pins]} {
  error "check_views: no pin shapes in the PINS section of $::env(FINAL_DEF)"
}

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

# Every pin, supply pins too, has exactly the layers and rectangles of the
# final layout's pin.
set moved  {}
set shapes 0
foreach mterm [$master getMTerms] {
  set name  [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  incr shapes [llength $boxes]
  if {![dict exists $def_pins $name] || [lsort $boxes] ne [lsort [dict get $def_pins $name]]} {
    lappend moved $name
  }
}
set lef_names [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
result "LEF pin shapes" [expr {$shapes > 0 && ![llength $moved] && ![llength $unplaced] && $lef_names eq [lsort [dict keys $def_pins]]}] \
  "$shapes shapes on [llength $lef_names] pins, [named $moved] differ from the final DEF, [named $unplaced] DEF pins unread, [difference [lsort [dict keys $def_pins]] $lef_names] against the DEF"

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

# The harness times all three models at once. The arrival at each output is
# the model's clock-to-output.
write_harness
read_verilog $work_dir/$harness_name.v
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
# Models against the flat block
# ============================================================================

# Each model and the flat block, each timed at its corner in a step of its
# own, under the same conditions. Ports without a path in the flat block
# must have none in the model either.
foreach {tag corner} $corners {
  set flat  [load_figures check_flat_$corner.txt]
  set model [load_figures check_model_$corner.txt]
  foreach kind {setup hold late early} {
    set compared 0
    set untimed  0
    set apart    {}
    set worst    {none 0.0 0.0 0.0}
    dict for {key value} $flat {
      lassign $key port port_kind
      if {$port_kind ne $kind} continue
      set other none
      if {[dict exists $model $key]} {
        set other [dict get $model $key]
      }
      if {$value eq "none" || $other eq "none"} {
        if {$value ne $other} {
          lappend apart "$port $value against $other"
        } else {
          incr untimed
        }
        continue
      }
      incr compared
      set difference [expr {$other - $value}]
      if {abs($difference) > abs([lindex $worst 1])} {
        set worst [list $port $difference $value $other]
      }
      if {abs($difference) > $model_tolerance} {
        lappend apart [format "%s %.2f against %.2f" $port $other $value]
      }
    }
    set extra 0
    foreach key [dict keys $model] {
      if {[lindex $key 1] eq $kind && ![dict exists $flat $key]} {
        incr extra
      }
    }
    result "$tag $kind arcs" [expr {$compared > 0 && ![llength $apart] && !$extra}] \
      [format "%d ports within %.1f ps of the flat block, %d without a path, %s apart, %d only in the model, worst %s %+.2f ps (flat %.2f, model %.2f)" \
        $compared $model_tolerance $untimed [named $apart] $extra {*}$worst]
  }
}

# ============================================================================
# Plain constraints against the project's
# ============================================================================

foreach mode $modes {
  set project [load_figures check_sdc_${mode}_project.txt]
  set plain   [load_figures check_sdc_${mode}_view.txt]
  set apart   {}
  set largest 0.0
  dict for {key value} $project {
    if {![dict exists $plain $key]} {
      lappend apart "[join $key] missing"
      continue
    }
    set difference [expr {abs([dict get $plain $key] - $value)}]
    set largest    [expr {max($largest, $difference)}]
    if {$difference > $sdc_tolerance} {
      lappend apart "[join $key] [dict get $plain $key] against $value"
    }
  }
  foreach key [dict keys $plain] {
    if {![dict exists $project $key]} {
      lappend apart "[join $key] extra"
    }
  }
  set endpoints [llength [lsearch -all -not [lmap key [dict keys $project] {lindex $key 2}] worst]]
  set worst {}
  foreach corner [dict values $corners] {
    foreach delay {max min} {
      set key [list $corner $delay worst]
      if {![dict exists $project $key] || ![dict exists $plain $key]} {
        lappend apart "$corner $delay worst slack missing"
        continue
      }
      lappend worst "$corner [expr {$delay eq "max" ? "setup" : "hold"}] [dict get $plain $key] ([dict get $project $key])"
    }
  }
  result "$mode constraints" [expr {$endpoints > 0 && ![llength $apart]}] \
    [format "worst slack of ${design}_$mode.sdc (project SDC) in ps: %s; %d port path endpoints, %s apart, largest difference %.4f ps" \
      [join $worst {, }] $endpoints [named $apart] $largest]
}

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
