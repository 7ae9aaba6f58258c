# Balance clk_csr against clk

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Mean latency of a clock's own registers, lanes left out
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match u_lane* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Add a chain of buffers between a port and its tree
proc add_delay {port count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_net [$bterm getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set net $port_net
  for {set i 0} {$i < $count} {incr i} {
    # The buffer and its output net get different names: an instance and a
    # net of one name make the written Verilog illegal.
    set name ${port}_delay_$::delay_count
    incr ::delay_count
    set buffer [odb::dbInst_create $block $master ${name}_buf]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {[$pin_box xMax] + 2000}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

# Delay clk_csr until its registers meet clk's
# The tree builder balances each clock alone, and clk's registers wait for
# the lanes' own insertion delay, so clk_csr would otherwise lead clk by
# several nanoseconds and every crossing between them would need that much
# hold delay. Buffers of the tree's own kind go between the clk_csr port and
# its tree, so that both clocks scale alike across corners.
source $::env(FLOW_COMMON)/clock_leaves.tcl
split_clock_fanout 8
estimate_parasitics -placement
split_clock_slew 0.15 300
estimate_parasitics -placement

set ::delay_count 0
set target [mean_latency clk]
for {set round 0} {$round < 4} {incr round} {
  set gap [expr {$target - [mean_latency clk_csr]}]
  puts [format "clock balance: clk registers at %.3f ns, clk_csr %.3f ns behind" $target $gap]
  if {$gap < 0.05} break
  add_delay clk_csr [expr {max(1, int($gap / 0.11))}]
  estimate_parasitics -placement
}

# Repair as at the lanes
puts "clock balance: [expr {$::delay_count}] buffers ahead of the clk_csr tree"
source $::env(COMMON_POST_CTS_TCL)
