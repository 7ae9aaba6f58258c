# Repair after routing

set platform $::env(PLATFORM_DIR)

# Load both corners: the cells, and the macros' views that REPAIR_MACROS_SLOW
# and REPAIR_MACROS_FAST list (the SRAMs in the lane, the lane at the top)
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB_SLOW)
foreach lib $::env(REPAIR_MACROS_SLOW) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(CELL_LIB_FAST)
foreach lib $::env(REPAIR_MACROS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(REPAIR_ODB)
source $platform/setRC.tcl

# Read the extracted wires of each corner, then the constraints on the built tree
# The flow's own extraction reads up to 0.4 ns of setup better than the
# sign-off rules, which scale capacitance by 1.12 at the slow corner, so the
# repair works on those parasitics.
read_spef -corner slow $::env(REPAIR_SPEF_SLOW)
read_spef -corner fast $::env(REPAIR_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_spef -corner slow $::env(REPAIR_SPEF_SLOW)
read_spef -corner fast $::env(REPAIR_SPEF_FAST)
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note every cell's place and size before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew, capacitance, setup and hold
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Set the clock chains again where the level has them
if {[info exists ::env(REPAIR_CLOCK_TCL)] && $::env(REPAIR_CLOCK_TCL) ne ""} {
  source $::env(REPAIR_CLOCK_TCL)
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

# Take the wires off every net whose pins changed or moved
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route repair: [dict size $changed] nets to route again"
global_route -end_incremental

# Route the changed nets and repair their antennas
detailed_route -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1
  incr rounds
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Report with the new wires estimated from the route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(REPAIR_RESULT).odb
write_sdc -no_timestamp $::env(REPAIR_RESULT).sdc
