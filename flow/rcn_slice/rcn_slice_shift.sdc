# times in ps, capacitances in fF

# shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held high for the whole shift, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# every port
set budget [expr {0.45 * $period}]
set inputs [get_ports -filter "direction == input" {ingress_* egress_ready fence_req cfg_timeout[*] rst_n scan_in[*]}]
set_input_delay {*}$outside -max $budget $inputs
# 20 ps of hold at every port, as in the functional mode
set_input_delay {*}$outside -min -20 $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min -20 $outputs
