# Netlist and parasitics of one level

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Load the slow corner
# Extraction and estimation give one set of parasitics, which serves both corners.
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists ::env(FLAT_LANE_LIB)]} {
  read_liberty $::env(FLAT_LANE_LIB)
}
puts "flat views: reading $::env(FLAT_ODB)"
read_db $::env(FLAT_ODB)

# Write the netlist without fill and decap cells
puts "flat views: writing $::env(FLAT_NETLIST)"
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $::env(FLAT_NETLIST)

# Extract a routed database, or estimate the wires from placement
if {[info exists ::env(FLAT_SPEF)] && [info exists ::env(FLAT_EXTRACT)]} {
  puts "flat views: extracting parasitics into $::env(FLAT_SPEF)"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLAT_SPEF)
} elseif {[info exists ::env(FLAT_SPEF)]} {
  source $platform/setRC.tcl
  puts "flat views: estimating parasitics into $::env(FLAT_SPEF)"
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
}
puts "flat views: done"
