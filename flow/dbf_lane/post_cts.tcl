# Lane clock leaves

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Split overloaded and slow clock leaves
# The tree builder left registers on branch nets beside the next level's
# buffers, one of them 500 um from its driver at 149.8 ps of clock slew at
# the typical corner, against a limit of 150 ps. The flow loads no typical
# corner, so the bound is set at the slow one.
source $::env(FLOW_COMMON)/clock_leaves.tcl
split_clock_fanout 8
estimate_parasitics -placement
split_clock_slew 0.15 300

# Repair as at the top
source $::env(COMMON_POST_CTS_TCL)
