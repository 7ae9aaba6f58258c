# Clock chains on sign-off's parasitics

# Length the chains again against the extracted tree
# The chains were set after the tree on placement parasitics. Sign-off's
# extraction put clk_csr's registers 1.2 ns after clk's on the first routed
# top, where the tree step had balanced them to 0.02 ns, because each of 57
# chain stages read about 21 ps faster than extracted. Each repair round after
# routing therefore measures both chains' stages and offsets on the SPEF
# that it reads, and adds or takes off stages at the port end once. The
# stages that stay keep their extracted wires, and the new ones, next to the
# port, are timed without wires until the next extraction.
source $::env(TOP_FLOW)/clock_chains.tcl
set ::clock_chain_estimate 0
set block [ord::get_db_block]

# Lanes' chain, to the nearest stage
set lane_root [[$block findInst lane_clock_root_buf] findITerm A]
set skew [lane_skew]
set step [chain_stage_delay clk]
set change [expr {int(round(-$skew / $step))}]
if {[chain_length clk] + $change < 0} {
  utl::warn FLW 4 "clock trim: the lanes' chain would need [expr {-[chain_length clk] - $change}] fewer stages than it has"
  set change [expr {-[chain_length clk]}]
}
puts [format "clock trim: lanes %+.3f ns, %d stages of %.3f ns, change %+d" $skew [chain_length clk] $step $change]
change_chain clk $change [list $lane_root]

# clk_csr's chain, just early, then its first buffer sized
[chain_first clk_csr] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
set skew [csr_skew slow]
set step [chain_stage_delay clk_csr]
set change [expr {int(floor(-$skew / $step))}]
if {[chain_length clk_csr] + $change < 0} {
  utl::warn FLW 5 "clock trim: clk_csr's chain would need [expr {-[chain_length clk_csr] - $change}] fewer stages than it has"
  set change [expr {-[chain_length clk_csr]}]
}
puts [format "clock trim: clk_csr %+.3f ns, %d stages of %.3f ns, change %+d" $skew [chain_length clk_csr] $step $change]
change_chain clk_csr $change
trim_chain clk_csr csr_skew_worst
puts [format "clock trim: lanes %+.3f ns from the top's clk registers, clk_csr %+.3f ns slow, %+.3f ns fast from clk" \
  [lane_skew] [csr_skew slow] [csr_skew fast]]
