# Shared flow settings

FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON
PROJECT_ROOT := $(abspath $(FLOW_COMMON)/../..)

export PLATFORM = ihp-sg13g2
export CORNERS = slow fast

# Cell Liberty
# The kit's cell Liberty, as signoff/cells.toml names it, in place of the
# platform's copy, at every corner and in synthesis. The platform's own
# settings take these only where they are unset, and the macros' views
# follow from each level's ADDITIONAL_*_LIBS.
include $(FLOW_COMMON)/cells.mk
export SLOW_LIB_FILES = $(CELL_LIB_SLOW) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_FAST) $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_LIB_TYP) $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# Synthesis
# ABC's area script, which also maps for delay, gives faster logic on this
# kit than its speed script.
export SYNTH_SCRIPT = $(FLOW_COMMON)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1

# Floorplan
# ABC's netlist carries thousands of buffers. They are removed before sizing,
# so that the cell counts and the core area rest on logic only.
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_COMMON)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl

# Placement
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/post_place.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree
# The Liberty fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Timing repair after the tree
# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# Repair hold to 80 ps, because extraction takes up a margin of 30 ps.
export HOLD_SLACK_MARGIN = 0.08
