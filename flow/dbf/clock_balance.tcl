# Top clock balance

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Split overloaded and slow clock leaves
source $::env(FLOW_COMMON)/clock_leaves.tcl
split_clock_fanout 8
estimate_parasitics -placement
split_clock_slew 0.15 300
estimate_parasitics -placement

# Put the lanes on their own branch
# The lanes' registers must see the clock with the top's clk registers, and
# the tree builder left them 0.41 to 0.73 ns early after routing. The branch
# gets a chain from the clk port that delays it by the top registers' mean
# arrival less the lanes' own insertion delay, which their views give.
source $::env(TOP_FLOW)/clock_chains.tcl
set lane_root [build_lane_branch]
remove_idle_clock_buffers
estimate_parasitics -placement
set root_box [[$lane_root getInst] getBBox]
set lane_chain [balance_chain clk [list $lane_root] [list [$root_box xMin] [$root_box yMin]] lane_skew 0.11]

# Delay clk_csr until its registers meet clk's
# The tree builder balances each clock alone, and clk's registers wait for
# the lanes' own insertion delay, so clk_csr would otherwise lead clk by
# several nanoseconds and every crossing between them would need that much
# hold delay. Buffers of the tree's own kind go between the clk_csr port and
# its tree, so that both clocks scale alike across corners. The chain is set
# just early at the slow corner, and its first buffer sized down to the
# smaller of the two corners' offsets.
set csr_sinks {}
foreach iterm [[[[ord::get_db_block] findBTerm clk_csr] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend csr_sinks $iterm
  }
}
set csr_box [[[lindex $csr_sinks 0] getInst] getBBox]
set csr_chain [balance_chain clk_csr $csr_sinks [list [$csr_box xMin] [$csr_box yMin]] csr_skew 0.11 0 1]
trim_chain clk_csr csr_skew_worst
puts [format "clock balance: lanes %+.3f ns from the top's clk registers, clk_csr %+.3f ns slow, %+.3f ns fast from clk" \
  [lane_skew] [csr_skew slow] [csr_skew fast]]

# Repair as at the lanes
source $::env(COMMON_POST_CTS_TCL)
