# ============================================================================
# spare_faults.tcl : one known fault in a copy of the spare groups
# ============================================================================

# The database does not let a dont_touch cell or net be changed, so each
# fault clears dont_touch on what it changes and sets it again after, to
# leave that one fault and no other.

source [file join [file dirname [info script]] .. flow load.tcl]

set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)

set fault_group    spare_g10
set untied_cell    spare_g20_nand2_0
set untied_pin     A
set loaded_cell    spare_g30_inv_0
set loaded_pin     Y
set revision_pair  {u_config.u_revision.g_bit[1]}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare_faults: no cell $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_faults: no pin $pin on [$inst getName]"
  }
  return $iterm
}

switch $fault {
  group {
    set insts [lmap inst [$block getInsts] {
      if {![string match ${fault_group}_* [$inst getName]]} continue
      set inst
    }]
    set net [$block findNet ${fault_group}_tie]
    if {![llength $insts] || $net eq "NULL"} {
      error "spare_faults: $fault_group has no cells or no tie net"
    }
    $net setDoNotTouch 0
    foreach inst $insts {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set change "[llength $insts] cells and ${fault_group}_tie removed"
  }

  untied {
    set inst  [find_inst $untied_cell]
    set iterm [find_iterm $inst $untied_pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      error "spare_faults: $untied_cell/$untied_pin is not connected"
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    set change "$untied_cell/$untied_pin taken off [$net getName]"
  }

  loaded {
    # The first plain signal net with a driver and a load
    set target NULL
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
          || [string match spare_* [$net getName]] || [llength [$net getITerms]] < 2} continue
      set target $net
      break
    }
    if {$target eq "NULL"} {
      error "spare_faults: no signal net to load a spare output with"
    }
    set inst  [find_inst $loaded_cell]
    set iterm [find_iterm $inst $loaded_pin]
    $inst setDoNotTouch 0
    $iterm connect $target
    $inst setDoNotTouch 1
    set change "$loaded_cell/$loaded_pin joined to [$target getName]"
  }

  revision {
    set connected {}
    foreach kind {u_high u_low} {
      set inst [find_inst $revision_pair.$kind]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend connected $inst $iterm
        }
      }
    }
    if {[llength $connected] != 2} {
      error "spare_faults: $revision_pair has [expr {[llength $connected] / 2}] connected tie cells, not one"
    }
    lassign $connected inst iterm
    set net_name [[$iterm getNet] getName]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
    set change "[$inst getName] taken off $net_name"
  }

  used_tied {
    # The first used cell's first input back on its group's tie net
    set name {}
    set use_file [open $::env(SPARE_USE)]
    foreach line [split [read $use_file] \n] {
      if {[lindex $line 0] eq "cell"} {
        set name [lindex $line 2]
        break
      }
    }
    close $use_file
    if {$name eq ""} {
      error "spare_faults: $::env(SPARE_USE) lists no used cell"
    }
    set inst [find_inst $name]
    regexp {^(spare_g[0-9]+)_} $name -> group
    set tie [$block findNet ${group}_tie]
    set iterm NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq "NULL" || $tie eq "NULL"} {
      error "spare_faults: $name has no connected input or no tie net"
    }
    set old [$iterm getNet]
    set old_kept [$old isDoNotTouch]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $old setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie
    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
    $old setDoNotTouch $old_kept
    set change "$name/[[$iterm getMTerm] getName] moved from [$old getName] back to ${group}_tie"
  }

  flop_far {
    # Every spare flip-flop 30 um west of its place, or at the core's west
    # edge, which leaves the registers of the east with no flop in bound
    set core_x0 [[$block getCoreArea] xMin]
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match spare_g*_sdfh_* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {max($core_x0, $x - [dbu 30.0])}] $y
      $inst setDoNotTouch 1
      incr moved
    }
    if {!$moved} {
      error "spare_faults: no spare flip-flop to move"
    }
    set change "$moved spare flip-flops moved 30 um west"
  }

  default {
    error "spare_faults: SPARE_FAULT is group, untied, loaded, revision, used_tied or flop_far, not $fault"
  }
}

puts "spare fault $fault: $change"
write_db $::env(STAGE_OUTPUT)
