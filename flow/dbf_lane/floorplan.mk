# Lane floorplan and placement settings

# Outline
# Synthesis at AZ_POINTS 16 leaves about 533,000 um2 of logic and tie cells
# once ABC's buffers are removed, and the swap to scan flip-flops adds about
# 70,000 um2. With the SRAMs' 696,679 um2 the floorplan holds 1,299,000 um2,
# and at 56% the core needs 2,320,000 um2. The core is 185 rows high
# (699.30 um), which holds the two rows of cube SRAMs and the strip between
# them, and 6,912 sites (3,317.76 um) wide. The die adds 4.80 um at each end
# and one row at the top and bottom. Recompute the width whenever the
# floorplan check finds the utilization outside 54 to 58%.
export DIE_AREA = 0 0 3327.36 706.86
export CORE_AREA = 4.80 3.78 3322.56 703.08

# Macro placement
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export CUBE_LOWER_ORIENTATION = MX
export CUBE_UPPER_ORIENTATION = R0
export TURN_ORIENTATION = MX

# SRAM read registers
# They are placed once the rows are cut around the SRAMs. cut_rows leaves
# whole any row that holds a placed cell, and the corner-turn SRAM's
# registers sit in rows that also cross the lower cube SRAMs, whose Metal1
# rails would then short to the SRAMs' own Metal1.
export POST_TAPCELL_TCL = $(LANE_FLOW)/read_registers.tcl

# Pins and power grid
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60

# Cube SRAM inputs get their buffers after global placement, ahead of the
# placement's design repair, which then buffers the wires that lead to them.
export PRE_RESIZE_TCL = $(LANE_FLOW)/sram_inputs.tcl

# Scan
# The flip-flops become scan flip-flops after the floorplan, ahead of the
# power grid, and the chains are stitched by place before global placement.
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan_stitch.tcl
