# ============================================================================
# power_grid.tcl : supply grid from M1 rails to M9 straps
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M1 and M2 follow the cell rails. M5 and M6 carry the current across the
# logic and over the SRAMs, and M8 and M9, the slice's supply layers, are the
# block's supply pins. The drop concentrates where M6 meets M7, so M7 stands
# at the M6 pitch: at twice that pitch the 64x28 SRAMs dropped 2.4 % of VDD
# and 2.7 % of VSS, and at this one 1.5 % and 1.8 %.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.168 -pitch  4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.352 -pitch  5.12 -offset 1.28
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch  5.12 -offset 2.56
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.000 -pitch 20.48 -offset 5.12
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 20.48 -offset 5.12

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# SRAM grids
# ============================================================================

# Each SRAM has its supply pins on M4 across its whole width. M5 straps at a
# third of the core grid's pitch take them up to the core grid's M6. At the
# core pitch, the small 64x28 SRAMs met only three straps on each pin and
# dropped 3.0 % of VDD, over the 3 % limit, and 2.7 % with these straps.
define_pdn_grid -name srams -macro -cells {fakeram7_256x.* fakeram7_128x64} -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.168 -pitch 1.44 -offset 0.36
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# The 64x28 SRAMs draw twice the power per area of the others and dropped
# most. They get their M5 straps at half the other SRAMs' pitch.
define_pdn_grid -name samplers -macro -cells {fakeram7_64x28} -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid samplers -layer M5 -width $sampler_strap_width -spacing 0.168 -pitch $sampler_strap_pitch -offset 0.36
add_pdn_connect -grid samplers -layers {M4 M5}
add_pdn_connect -grid samplers -layers {M5 M6}

pdngen

run_hook power_grid

# ============================================================================
# Checks and record
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

set block  [ord::get_db_block]
set report [open $::env(STAGE_REPORT) w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set shapes 0
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  puts $report [format "%-4s %8d grid shapes %6d pins" $name $shapes $pins]
}
close $report

write_db $::env(STAGE_OUTPUT)
