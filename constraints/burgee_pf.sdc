# ============================================================================
# burgee_pf.sdc : timing constraints for the func and shift modes
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "burgee_pf.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================

# The main clock's period comes from CLOCK_PERIOD, which the release's
# settings and sign-off's mode set: 909 ps (1.1 GHz) unless given, 833 ps
# for the 1.2 GHz grade.
if {[info exists ::CLOCK_PERIOD]} {
  set func_period $::CLOCK_PERIOD
} elseif {[info exists ::env(CLOCK_PERIOD)] && $::env(CLOCK_PERIOD) ne ""} {
  set func_period $::env(CLOCK_PERIOD)
} else {
  set func_period 909
}
if {![string is double -strict $func_period] || $func_period <= 0} {
  error "burgee_pf.sdc: CLOCK_PERIOD is $func_period, not a period in ps"
}

if {$mode eq "func"} {
  set period $func_period
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Slew on the clock network is held to 60 ps at every corner, the limit that
# sign-off sets at the typical corner, so that the tree is built for the
# slow corner.
set_max_transition -clock_path 60 [get_clocks clk]

# Scan enable is held low in func, so the clock gates' test enable and the
# scan flops' shift path are out of that mode. The shift mode leaves it free.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set data_inputs [get_ports {rst_n obs_valid obs_data[*] stat_ready cand_ready[*] scan_en scan_in[*]}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they carry a wider derate.
foreach macro {fakeram7_256x34 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# ============================================================================
# Port budgets
# ============================================================================

# Every budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {

  # Observation port, adjacent slice controller
  set_input_delay  {*}$outside -max 360 [get_ports {obs_valid obs_data[*]}]
  set_input_delay  {*}$outside -min 0   [get_ports {obs_valid obs_data[*]}]
  set_output_delay {*}$outside -max 360 [get_ports obs_ready]
  set_output_delay {*}$outside -min 0   [get_ports obs_ready]

  # Status port, through the farther ring stop
  set_output_delay {*}$outside -max 500 [get_ports {stat_valid stat_data[*]}]
  set_output_delay {*}$outside -min 0   [get_ports {stat_valid stat_data[*]}]
  set_input_delay  {*}$outside -max 500 [get_ports stat_ready]
  set_input_delay  {*}$outside -min 0   [get_ports stat_ready]

  # Candidate port, LLC request queue
  set_output_delay {*}$outside -max 410 [get_ports {cand_valid[*] cand_data[*]}]
  set_output_delay {*}$outside -min 0   [get_ports {cand_valid[*] cand_data[*]}]
  set_input_delay  {*}$outside -max 410 [get_ports {cand_ready[*]}]
  set_input_delay  {*}$outside -min 0   [get_ports {cand_ready[*]}]

  # Scan ports carry nothing in func. 450 ps, half of the 1.1 GHz period,
  # keeps them timed without putting them on the critical paths, and stays
  # the same at every grade.
  set_input_delay  {*}$outside -max 450 [get_ports {scan_en scan_in[*]}]
  set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
  set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

} else {

  # Scan shift, tester on every data and scan port
  set shift_inputs  [get_ports {obs_valid obs_data[*] stat_ready cand_ready[*] scan_en scan_in[*]}]
  set shift_outputs [get_ports {obs_ready stat_valid stat_data[*] cand_valid[*] cand_data[*] scan_out[*]}]
  set_input_delay  {*}$outside -max 3000 $shift_inputs
  set_input_delay  {*}$outside -min 0    $shift_inputs
  set_output_delay {*}$outside -max 3000 $shift_outputs
  set_output_delay {*}$outside -min 0    $shift_outputs

}

# ============================================================================
# Reset
# ============================================================================

# rst_n is asserted asynchronously at the reset synchronizer and at the
# handshake registers, and released through the synchronizer. Its wire to
# those clear pins is bounded to one functional period, so that every port
# closes within a cycle of the assertion.
set_max_delay -ignore_clock_latency $func_period -from [get_ports rst_n]

# No clock edge launches rst_n, so its paths have no hold check.
set_false_path -hold -from [get_ports rst_n]
