# Constraints of one mode on a final layout

puts "views: $::env(VIEW_MODE) mode constraints of $::env(VIEW_ODB)"
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the level's SDC in one mode with the tree built
# Its port delays then refer to the register nearest the mean clock arrival
# of this layout, which the written SDC names as a reference pin.
set ::clock_tree_built 1
set ::env($::env(VIEW_MODE_VAR)) $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)

write_sdc -no_timestamp $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT)"
