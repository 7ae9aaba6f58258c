# Lane constraints

# Select the mode
# LANE_MODE is func or shift in sign-off. The flow leaves it unset and
# leaves scan_en free, so that the shift paths get hold repair too.
if {[info exists ::env(LANE_MODE)]} {
  set lane_mode $::env(LANE_MODE)
} else {
  set lane_mode flow
}
if {$lane_mode ni {func shift flow}} {
  error "LANE_MODE must be func or shift, not $lane_mode"
}

# clk
if {$lane_mode eq "shift"} {
  set period 40.0
} else {
  set period 8.680
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test pins
# func holds scan_mode and scan_en at 0: the reset synchronizer and every
# clock gate take their functional inputs. shift holds scan_mode at 1, which
# bypasses the reset synchronizer, and runs the scan clock at 40 ns with
# scan_en free, so that its change between shift and capture is timed to
# every scan flip-flop's SCE pin and every clock gate's test enable, with the
# scan ports' budget, together with the shift and capture paths.
if {$lane_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$lane_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # The flow holds the reset bypass off. scan_mode changes only between test
  # sessions, and its path through the bypass to every reset pin is false.
  set_case_analysis 0 [get_ports scan_mode]
  # scan_en changes only while the clocks run at the 40 ns scan clock, so no
  # clock gate or scan flip-flop samples a change of it at the functional
  # period. The flow leaves its setup check at their SCE pins out, and times
  # its hold. Sign-off's shift mode times both at the scan clock. The scan
  # flip-flops exist only once the flow has swapped them in.
  set clock_gates [get_cells -hier -filter "ref_name == sg13g2_slgcp_1"]
  set scan_flops [get_cells -hier -filter "ref_name =~ sg13g2_sdf*"]
  set_false_path -setup -from [get_ports scan_en] \
    -to [get_pins -of_objects [concat $clock_gates $scan_flops] -filter "name == SCE"]
  # The kit's cells allow 2.5 ns of slew, and the repairs left weak gates on
  # long wires at up to 1.8 ns once the lane was extracted. The flow holds
  # data slew to about an eighth of the period, so that such nets are sized
  # or buffered before routing.
  set_max_transition 1.0 [current_design]
}

# Drivers and loads
# The top's timing views are written with LANE_VIEW set and no driving cell,
# because the timing model would otherwise count the driver into every arc,
# the clock port's too, and show the top a better hold than the lane has.
if {![info exists ::env(LANE_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
# Every output is loaded as the longest top wire that a lane output drives,
# a scan link of about 740 um up the west edge to the next lane (436 fF at
# the slow corner), with some room, so that its port buffer is sized for it.
# Minimum delays take the shortest one instead, 3.9 fF with its load pin at
# the fast corner (lane 1's out_doppler[0] in release 1.1's top), so that an
# output's earliest change is not judged later than it can come.
set_load -max 0.500 [all_outputs]
set_load -min 0.003 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every lane input is launched by a spine register at the top and every
# output is captured by one, so each crossing has one clk period. The top
# takes 60% of it for the spine register's clock to output, the spine wire
# and its buffers. The lane keeps 40%, less the setup uncertainty, for its
# port buffer, the wire to the register at the pin and that register's setup.
# The minimum delays are 0, so the lane's pin registers meet hold with no help
# from the spine wire and its outputs never change before the clock edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_max [expr {0.60 * $period}]

# Ingest from the west spine
set ingest_inputs [get_ports {in_data[*] in_valid in_first in_abort in_tag[*]}]
set_input_delay {*}$outside -max $outside_max $ingest_inputs
set_input_delay {*}$outside -min 0.0 $ingest_inputs
set_output_delay {*}$outside -max $outside_max [get_ports in_free]
set_output_delay {*}$outside -min 0.0 [get_ports in_free]

# Tables from the west spine
set table_inputs [get_ports {tab_write tab_read tab_addr[*] tab_wdata[*]}]
set_input_delay {*}$outside -max $outside_max $table_inputs
set_input_delay {*}$outside -min 0.0 $table_inputs
set table_outputs [get_ports {tab_rdata[*] tab_idle}]
set_output_delay {*}$outside -max $outside_max $table_outputs
set_output_delay {*}$outside -min 0.0 $table_outputs

# Output stream to the east spine
set stream_outputs [get_ports {out_data[*] out_valid out_tag[*] out_doppler[*] out_azimuth[*]}]
set_output_delay {*}$outside -max $outside_max $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs
set stream_inputs [get_ports {out_slot out_credit}]
set_input_delay {*}$outside -max $outside_max $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs

# Scan chains and test pins
# scan_en and scan_mode come straight from the top's ports and take the same
# budget. Sign-off holds scan_mode constant in each mode and times scan_en in
# shift mode.
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -max $outside_max $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is synchronized again inside the lane, so it is timed as an
# asynchronous input with a bound of one period and no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizer's first stage takes rst_n at any phase, so its hold check does not apply.
set_false_path -hold -from [get_ports rst_n]
