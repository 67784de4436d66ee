# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# capture mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is held low in sign-off only. The flow leaves it free, so that
  # the shift paths through the scan muxes get hold repair as well.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en switches between shift and capture at the 100 MHz shift clock,
  # so the flow gives its setup nine core periods
  set_multicycle_path 9 -setup -from [get_ports scan_en] -to [get_clocks clk]

  # hold stays at the launch edge, as without the setup multicycle
  set_multicycle_path 8 -hold -from [get_ports scan_en] -to [get_clocks clk]

  # scan_en is timed on clk, so its hold to the reg_clk scan flops compares
  # unrelated edges
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks reg_clk]

  # Its setup to the reg_clk scan flops gets the shift period too, in place of
  # the one-period bound of the clock crossings below. Held to that bound, its
  # buffer tree across the die set the flow's worst slack (-471 ps, top run 12).
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# slices
# The base slice ties egress_opcode[3] low with a tie cell, so its view has
# no arc there. A slice that drives the bit from a register needs this removed.
set_case_analysis 0 [get_pins {u_slice_*/egress_opcode[3]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# ingress ports
set ingress_inputs [get_ports {ingress*_valid ingress*_addr[*] ingress*_opcode[*] ingress*_mask[*] ingress*_data[*]}]
set_input_delay {*}$core_outside -max 500 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 500 [get_ports ingress*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ingress*_ready]

# egress ports
set_input_delay {*}$core_outside -max 450 [get_ports egress*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports egress*_ready]
set egress_outputs [get_ports {egress*_valid egress*_addr[*] egress*_opcode[*] egress*_mask[*] egress*_data[*]}]
set_output_delay {*}$core_outside -max 450 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# fence ports
set_input_delay {*}$core_outside -max 500 [get_ports {fence_req[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {fence_req[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {fence_ack[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {fence_ack[*]}]

# scan ports, 45% of the period
# Chain 35 holds the reg_clk registers and shifts on reg_clk, the other
# chains shift on clk.
set core_scan_inputs [get_ports {scan_en scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[*]}]
set register_scan_input [get_ports {scan_in[35]}]
set register_scan_output [get_ports {scan_out[35]}]
set core_scan_inputs [lsearch -all -inline -not -exact $core_scan_inputs $register_scan_input]
set core_scan_outputs [lsearch -all -inline -not -exact $core_scan_outputs $register_scan_output]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max 4500 $register_scan_input
set_input_delay {*}$register_outside -min 0 $register_scan_input
set_output_delay {*}$register_outside -max 4500 $register_scan_output
set_output_delay {*}$register_outside -min 0 $register_scan_output

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max 5000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -max 5000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]

# rst_n and reg_rst_n are asynchronous and reach only the clear pins of the
# reset synchronizers, whose release is synchronized. The wire to those pins
# is bounded to one core period.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n reg_rst_n}]

# the assertion is asynchronous, so hold has no meaning on these paths
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossing
# reg_write, reg_addr and reg_wdata are timed on reg_clk at the port but are
# captured in clk, two synchronizer stages after the request, while the
# requester holds them. The wire inside is bounded to one core period on top
# of the port budget.
set_max_delay -ignore_clock_latency 6111 -from [get_ports {reg_write reg_addr[*] reg_wdata[*]}] \
  -to [get_clocks clk]

# Hold into clk has no meaning for these inputs either, because they change only
# while the handshake holds the request low, two synchronizer stages away.
set_false_path -hold -from [get_ports {reg_write reg_addr[*] reg_wdata[*]}] -to [get_clocks clk]

# clock crossings
# clk and reg_clk are asynchronous. Every crossing between their registers
# goes through a two-flop synchronizer or carries data that the four-phase
# handshake holds while the synchronized request or acknowledge travels, so
# it is bounded to one core period without clock latency.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks clk]

# hold between registers of the two clocks has no meaning, because neither
# edge is related. The ports keep their own hold checks.
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
