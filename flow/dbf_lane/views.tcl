# Lane abstract and timing views

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(VIEW_CORNER)
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

# Load one corner only
# With several corners loaded, the fast view takes the slow clock-to-output and hides hold at the top.
read_liberty $::env(CELL_LIB_[string toupper $corner])
read_liberty $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_suffix.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib
read_db $::env(VIEW_ODB)
source $platform/setRC.tcl

# Take clocks through the tree once it is built
# ORFS names each stage's database by its number, and the tree comes at 4.
set stage [scan [file tail $::env(VIEW_ODB)] %d]
set ::clock_tree_built [expr {$stage ne "" && $stage >= 4}]

# Read the extracted wires, or estimate them from placement
# The SDC measures the clock's mean arrival when it is read, so the wires come
# first. They are read again after the SDC, whose port loads would otherwise
# be timed wrongly.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
}

# Write the timing model under a name of its corner
# Distinct library names keep the top's timer from merging the three views.
write_timing_model -library_name dbf_lane_$corner $::env(VIEW_DIR)/dbf_lane_$corner.lib

# Write the registers' mean late clock arrival
# The top sets the lanes' clock branch by it, so that the lanes' registers
# and its own see the clock together.
if {$::clock_tree_built} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF"} continue
    lappend times $late
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set handle [open $::env(VIEW_DIR)/dbf_lane_$corner.insertion w]
  puts $handle [format %.4f $mean]
  close $handle
  puts [format "lane views: %d registers, mean late clock arrival %.3f ns at the %s corner" [llength $times] $mean $corner]
}

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dbf_lane.lef
}
