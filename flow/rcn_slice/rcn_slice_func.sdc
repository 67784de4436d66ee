# times in ps, capacitances in fF

# core clock
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have typical views only, so they take twice the derate
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress
set ingress_in [get_ports {ingress_valid ingress_addr[*] ingress_opcode[*] ingress_mask[*] ingress_data[*]}]
# The top's input budget of 500 ps and its route to the south row's pins, 186 um across the north row on M6 and
# M7 with no room for a repeater over the slices, take 640 ps: the input buffer and the wire read 139 ps at the
# slow corner in top run 19, against the 100 ps first planned.
set_input_delay {*}$outside -max 640 $ingress_in
# The top's registers and the slices hang on separate trunks from the clock port, so new data may reach these
# pins before the slice's mean register arrival: 38 ps at the fast corner once the top's root is three delay buffers
# shorter, with the views, and flat timing read up to 30 ps less than the views here. The slice holds 50 ps.
set_input_delay {*}$outside -min -50 $ingress_in
set_output_delay {*}$outside -max 600 [get_ports ingress_ready]
set_output_delay {*}$outside -min -20 [get_ports ingress_ready]

# egress
set egress_out [get_ports {egress_valid egress_addr[*] egress_opcode[*] egress_mask[*] egress_data[*] egress_cause[*]}]
set_output_delay {*}$outside -max 550 $egress_out
# The views give the top one arc a pin and no on-chip variation of the slice's own paths, and flat timing read
# hold up to 7 ps worse than the views at these pins and the control inputs. The slice keeps 20 ps of hold there.
set_output_delay {*}$outside -min -20 $egress_out
set_input_delay {*}$outside -max 550 [get_ports egress_ready]
set_input_delay {*}$outside -min -20 [get_ports egress_ready]

# fence, configuration, counters and reset
set control_in [get_ports {fence_req cfg_timeout[*] rst_n}]
set_input_delay {*}$outside -max 500 $control_in
set_input_delay {*}$outside -min -20 $control_in
set control_out [get_ports {fence_ack stat_accept stat_combine}]
set_output_delay {*}$outside -max 500 $control_out
set_output_delay {*}$outside -min -20 $control_out

# scan
set scan_budget [expr {0.45 * $period}]
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_in
set_input_delay {*}$outside -min -20 $scan_in
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[*]}]

# capture mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is held low in sign-off only. The flow leaves it free, so that
  # the shift paths through the scan muxes get hold repair as well.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en switches between shift and capture at the 100 MHz shift clock,
  # so the flow gives its setup nine core periods
  set_multicycle_path 9 -setup -from [get_ports scan_en]

  # hold stays at the launch edge, as without the setup multicycle
  set_multicycle_path 8 -hold -from [get_ports scan_en]
}
