# Clock leaves on sign-off's parasitics

# Split slow clock leaves once more, on the extracted tree
# The leaf rule ran after the tree on placement parasitics, where the lockup
# latch of the first top built with it read under the bound; extracted, its
# clock pin saw 337 ps at the typical corner against 150 ps. The bound here
# is 0.20 ns at the slow corner, about 150 ps at the typical one.
source $::env(FLOW_COMMON)/clock_leaves.tcl
split_clock_slew 0.20 300
