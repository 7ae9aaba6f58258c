# Clock chains on sign-off's parasitics

# Length the chains again against the extracted tree
# The chains were set after the tree on placement parasitics. Sign-off's
# extraction put clk_csr's registers 1.2 ns after clk's on the first routed
# top, where the tree step had balanced them to 0.02 ns, because each of 57
# chain stages read a little faster than extracted. Each repair round after
# routing therefore sets both chains again on the SPEF that it reads.
source $::env(TOP_FLOW)/clock_chains.tcl
set ::clock_chain_estimate 0
set block [ord::get_db_block]

set lane_root [[$block findInst lane_clock_root_buf] findITerm A]
set root_box [[$lane_root getInst] getBBox]
balance_chain clk [list $lane_root] [list [$root_box xMin] [$root_box yMin]] lane_skew 0.11 [chain_length clk]

set csr_count [chain_length clk_csr]
set csr_sinks {}
set csr_end [expr {$csr_count > 0 ? [[$block findInst clk_csr_chain_[expr {$csr_count - 1}]_buf] findITerm X] : ""}]
set csr_net [expr {$csr_count > 0 ? [$csr_end getNet] : [[$block findBTerm clk_csr] getNet]}]
foreach iterm [$csr_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend csr_sinks $iterm
  }
}
set csr_box [[[lindex $csr_sinks 0] getInst] getBBox]
balance_chain clk_csr $csr_sinks [list [$csr_box xMin] [$csr_box yMin]] csr_skew 0.11 $csr_count
trim_chain clk_csr csr_skew
puts [format "clock trim: lanes %+.3f ns from the top's clk registers, clk_csr %+.3f ns from clk" [lane_skew] [csr_skew]]
