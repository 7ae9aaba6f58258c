# Top abstract and timing views

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
puts "top views: $corner corner from $::env(VIEW_ODB)"

# Load one corner only
# The lanes are macros, timed by their own view of the same corner. With
# several corners loaded, a fast view would take the slow clock-to-output.
read_liberty $::env(CELL_LIB_[string toupper $corner])
read_liberty $::env(VIEW_LANE_DIR)/dbf_lane_$corner.lib
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1

# Read the extracted wires around the SDC
# The SDC measures the clock's mean arrival when it is read, so the wires come
# first. They are read again after the SDC, whose port loads would otherwise
# be timed wrongly.
read_spef $::env(VIEW_SPEF)

# Read the functional constraints without their driving cells
# The timing model would count the driving cell into every arc, the clock
# port's too, and show the chip a better hold than the block has.
set ::env(DBF_MODE) func
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $::env(VIEW_SPEF)

# Write the timing model under a name of its corner
write_timing_model -library_name dbf_$corner $::env(VIEW_DIR)/dbf_$corner.lib
puts "top views: wrote $::env(VIEW_DIR)/dbf_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dbf.lef
  puts "top views: wrote $::env(VIEW_DIR)/dbf.lef"
}
