# ============================================================================
# cell_name_fault.tcl : final layout with misnamed and misplaced buffers
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

set block [ord::get_db_block]

# A buffer that setup repair added takes a hold buffer's name, as the
# routing stage's setup repair named its own hold cells in release 3.0.
set victim NULL
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq "NULL"} {
  error "cell_name_fault: the layout has no rebuffer cell to rename"
}
set old_name [$victim getName]
$victim rename hold_$old_name
puts "renamed $old_name to [$victim getName]"

# Another buffer that setup repair added is written into a copy of a hold
# list, as if a stage had listed a cell that no hold repair named.
set listed NULL
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]] && $inst ne $victim} {
    set listed $inst
    break
  }
}
if {$listed eq "NULL"} {
  error "cell_name_fault: the layout has no second rebuffer cell to list"
}
set list_file [open $::env(FAULT_LIST) a]
puts $list_file [$listed getName]
close $list_file
puts "listed [$listed getName]"

# A buffer goes in front of the first register whose D pin must take none
set register [lindex [unbuffered_d_registers] 0]
if {$register eq ""} {
  error "cell_name_fault: the layout has no register that must have an unbuffered D pin"
}
set d_pin    [$register findITerm D]
set d_net    [$d_pin getNet]
set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] fault_buffer]
set new_net  [odb::dbNet_create $block fault_net]
$d_pin disconnect
$d_pin connect $new_net
[$buffer findITerm A] connect $d_net
[$buffer findITerm Y] connect $new_net
puts "buffered [$register getName]"

write_db $::env(STAGE_OUTPUT)
