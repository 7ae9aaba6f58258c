# Antenna diodes at the lanes' edges, again on the routed top
# A scripted change of the routed database, after the last repair round.
#
# flow/dbf/lane_antennas.tcl puts a diode beside each lane input and beside
# each gate that a lane drives, before global routing. The repair rounds
# after routing then insert hold delay cells on those nets: one between a
# lane input and its driver leaves the net at the pin with no diode, and
# one on a net that a lane drives sits far from the diode of the gate that
# it joined. The lane's abstract carries no antenna values, so neither the
# flow's check_antennas nor sign-off sees such a gate. A stricter copy of
# the kit's antenna deck, which gives no credit to a driver, found three of
# them over a ratio of 220 on the top of the mended bridge (hold cells on
# nets that lane 3 drives, 363 and 288, and a delay cell in lane 3 behind a
# hold cell at its input, 228).
#
# The rule of flow/dbf/lane_antennas.tcl is applied once more to the final
# netlist: each lane input whose net has no diode within ANTENNA_DISTANCE um
# of its pin, and each gate on a net that a lane drives with no diode within
# that distance of it, gets one. Only the new diodes move in legalization,
# their nets are routed again, and antennas are repaired as in the repair
# rounds.

set platform $::env(PLATFORM_DIR)
read_db $::env(REPAIR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ANTENNA_DISTANCE) * $dbu)}]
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

# Every cell that is there now stays where it is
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

# Find the pins and gates without a diode near them, and add one
set wanted {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "dbf_lane"} continue
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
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

# Legalize the new diodes alone
global_connect
detailed_placement
check_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set farthest 0
foreach {diode x y} $added {
  lassign [$diode getLocation] nx ny
  set moved [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
  if {$moved > $farthest} {
    set farthest $moved
  }
}
puts [format "antenna eco: the farthest diode moved %.2f um in legalization" $farthest]

# Route the changed nets again and repair their antennas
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

# Fill, connect supplies and write the variant with the constraints it came with
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(REPAIR_RESULT).odb
file copy -force [file join [file dirname $::env(REPAIR_ODB)] 6_final.sdc] $::env(REPAIR_RESULT).sdc
