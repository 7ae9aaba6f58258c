# Antenna diodes at the lane edges, after repair

set platform $::env(PLATFORM_DIR)
read_db $::env(REPAIR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_um 10.0
set reach [expr {round($reach_um * $dbu)}]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]

# A diode on the net within reach of a point
proc diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Hold every placed cell
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Add a diode where none is near
# The repair rounds insert hold cells at the lanes' edges after
# lane_antennas.tcl has placed its diodes, and the lane's abstract has no
# antenna values, so check_antennas cannot see the gates that they expose.
# Clock pins are left to the tree.
set wanted {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "dbf_lane"} continue
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set x [expr {[$pin_box xMin] <= [$lane_box xMin] ? [$lane_box xMin] - $diode_width : [$lane_box xMax]}]
      if {![diode_near $net $x [$pin_box yMin] $reach]} {
        lappend wanted $net $x [$pin_box yMin] input
      }
      continue
    }
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      set master [$gate getMaster]
      if {![$sink isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
      lassign [$gate getLocation] x y
      if {![diode_near $net $x $y $reach]} {
        lappend wanted $net $x $y gate
      }
    }
  }
}
set count 0
set inputs 0
set added {}
foreach {net x y kind} $wanted {
  set diode [odb::dbInst_create $block $diode_master "lane_antenna_eco_$count"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend added $diode $x $y
  if {$kind eq "input"} {
    incr inputs
  }
  incr count
}
puts "antenna eco: $count diodes added, $inputs at lane inputs and [expr {$count - $inputs}] beside gates that lanes drive"

# Legalize the new diodes
global_connect
detailed_placement
check_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set farthest 0
set beyond 0
foreach {diode x y} $added {
  lassign [$diode getLocation] nx ny
  set moved [expr {abs($nx - $x) + abs($ny - $y)}]
  set farthest [expr {max($farthest, $moved)}]
  if {$moved > $reach} {
    incr beyond
  }
}
puts [format "antenna eco: %d diodes moved beyond %.0f um in legalization, the farthest %.2f um" \
  $beyond $reach_um [expr {$farthest / double($dbu)}]]

# Route the diodes' nets again
# The router also touches some wires next to them, clock wires included.
set changed [dict create]
foreach {diode x y} $added {
  set net [[$diode findITerm A] getNet]
  dict set changed [$net getName] $net
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "antenna eco: [dict size $changed] nets to route again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1
  incr rounds
}

# Fill and write
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(REPAIR_RESULT).odb
file copy -force [file join [file dirname $::env(REPAIR_ODB)] 6_final.sdc] $::env(REPAIR_RESULT).sdc
