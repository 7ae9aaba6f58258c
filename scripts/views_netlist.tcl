# Netlist of a final layout

read_db $::env(VIEW_ODB)

# Leave out fill and tap cells
# Antenna diodes stay, since the SPEF names their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT) without [llength $physical] physical cell types"
