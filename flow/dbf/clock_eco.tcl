# Clock leaves and lane-input hold on sign-off's parasitics

# Split slow clock leaves once more, on the extracted tree
# The leaf rule ran after the tree on placement parasitics, where the lockup
# latch of the first top built with it read under the bound; extracted, its
# clock pin saw 337 ps at the typical corner against 150 ps. The bound here
# is 0.20 ns at the slow corner, about 150 ps at the typical one.
source $::env(FLOW_COMMON)/clock_leaves.tcl
split_clock_slew 0.20 300

# Hold at the lanes' inputs with room for flat timing
# Flat timing of the first top built this way read hold at lane 3's inputs
# from the west spine up to 75 ps worse than the top's own timing through the
# lane's view, and 21 ps short at the fast corner: the lanes' branch shares no
# clock path with the spine registers, so the derates get no reconvergence
# credit. For this round's hold repair the lanes' clock pins carry 0.10 ns
# more hold uncertainty than the constraints give, so the top's side of every
# lane input keeps that room. Setup across these crossings has over 2.8 ns.
set_clock_uncertainty -hold 0.15 [get_pins u_lane*/clk]
