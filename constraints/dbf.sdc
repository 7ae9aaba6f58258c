# Scheldt-DBF top constraints

source /opt/signoff/sdc.tcl

# Select the mode
# DBF_MODE is func or shift in sign-off. The flow leaves it unset, so that
# scan_mode and scan_en stay free and the shift paths get hold repair too.
if {[info exists ::env(DBF_MODE)]} {
  set mode $::env(DBF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "DBF_MODE must be func or shift, not $mode"
}

# Clocks
set clk_period 8.680
set csr_period 17.360
if {$mode eq "shift"} {
  set clk_period 40.0
  set csr_period 40.0
}
# Both clocks come from one source with their rising edges aligned at the
# ports, so they are timed together with no clock groups, and every crossing
# between them is an ordinary path of one clk period.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_csr -period $csr_period [get_ports clk_csr]

# Clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test pins
# Functional operation has scan_mode and scan_en at 0, so the reset
# synchronizers and the clock gates take their functional inputs.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds scan_mode at 1, which bypasses the reset synchronizers,
# and leaves scan_en free at the 40 ns scan clock. Its change between shift
# and capture is then timed to every scan flip-flop and clock gate, with the
# scan ports' budget, together with the shift and capture paths.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
}
# The flow holds data slew to about an eighth of the period, so that weak
# gates on long spine wires are sized or buffered before routing. The kit's
# cells allow 2.5 ns, and one such gate took 2.3 ns of the worst path.
if {$mode eq "flow"} {
  set_max_transition 1.0 [current_design]
}

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Cube stream on clk
set clk_outside [at_mean_arrival clk]
set cube_inputs [get_ports {cube_tdata[*] cube_tvalid cube_tlast cube_tuser*}]
set_input_delay {*}$clk_outside -max 4.3 $cube_inputs
set_input_delay {*}$clk_outside -min 0.0 $cube_inputs
set_output_delay {*}$clk_outside -max 4.3 [get_ports cube_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports cube_tready]

# Point-cloud stream on clk
set pc_outputs [get_ports {pc_tdata[*] pc_tvalid pc_tuser[*]}]
set_output_delay {*}$clk_outside -max 3.5 $pc_outputs
set_output_delay {*}$clk_outside -min 0.0 $pc_outputs
set_input_delay {*}$clk_outside -max 3.5 [get_ports pc_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports pc_tready]

# Register port on clk_csr
set csr_outside [at_mean_arrival clk_csr]
set csr_inputs [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid
  csr_bready csr_araddr[*] csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready
  csr_rdata[*] csr_rresp[*] csr_rvalid}]
set_input_delay {*}$csr_outside -max 8.7 $csr_inputs
set_input_delay {*}$csr_outside -min 0.0 $csr_inputs
set_output_delay {*}$csr_outside -max 8.7 $csr_outputs
set_output_delay {*}$csr_outside -min 0.0 $csr_outputs

# Scan ports on clk
# The specification gives them no budget. The tester gets a fifth of the
# clock period each way, which is 8 ns at the 40 ns shift clock.
set scan_budget [expr {0.2 * $clk_period}]
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
# rst_n asserts asynchronously and is released through the clk
# synchronizers, so its paths get a bound of one clk period and no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# rst_csr_n asserts asynchronously and is released through the clk_csr
# synchronizer, so its paths get the same bound and no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_csr_n]
set_false_path -hold -from [get_ports rst_csr_n]
