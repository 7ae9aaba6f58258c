# Lane port timing, one corner and one mode

# The cells' Liberty is the one that signoff/cells.toml names for sign-off
# and the flow, passed in CELL_LIB_SLOW and CELL_LIB_FAST.
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set role $::env(FLAT_ROLE)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
puts "flat timing: $role at the $corner corner in $mode mode"

# Load one corner
read_liberty $::env(CELL_LIB_[string toupper $corner])
read_liberty $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_suffix.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib

# Read and link the netlists
# The flat run reads the lane as its netlist and never loads its Liberty, so
# every path through a lane pin is timed through the lane's own cells.
if {$role eq "top"} {
  read_liberty $::env(FLAT_LANE_LIB)
}
if {$role ne "top"} {
  read_verilog $::env(FLAT_LANE_NETLIST)
}
if {$role ne "lane"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
}
link_design [expr {$role eq "lane" ? "dbf_lane" : "dbf"}]

# Read the parasitics, the lane's once for each instance
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
if {$role eq "lane"} {
  read_spef $::env(FLAT_LANE_SPEF)
} else {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$role eq "flat"} {
  foreach lane $lanes {
    puts "flat timing: reading the lane's parasitics for $lane"
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}

# Read the level's constraints in the session's mode
# Clocks propagate only where a tree is built. A placed database without one
# keeps ideal clocks, and its latencies and skew read as 0.
set ::clock_tree_built $::env(FLAT_PROPAGATED)
if {$role eq "lane"} {
  set ::env(LANE_MODE) $mode
  read_sdc $::env(FLAT_LANE_SDC)
} else {
  set ::env(DBF_MODE) $mode
  read_sdc $::env(FLAT_TOP_SDC)
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set out [open $::env(FLAT_OUT) w]

# Setup and hold over the whole design
foreach side {max min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  puts $out "summary $side [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]"
  puts "flat timing: $side worst slack [format %.3f [sta::time_sta_ui $wns]] ns, total negative [format %.3f [sta::time_sta_ui $tns]] ns"
}

# Find the leaf pins that carry every path through a lane port
# An input's paths go on to its loads inside the lane, an output's to its
# loads outside, so the worst of those pins is the worst through the port.
# An input without loads gets no pins and so no slack.
proc port_pins {role lane port_name direction} {
  if {$role eq "lane" && $direction eq "output"} {
    return [get_ports $port_name]
  }
  if {$role eq "top"} {
    return [get_pins $lane/$port_name]
  }
  if {$role eq "lane"} {
    set net [get_nets -quiet $port_name]
  } elseif {$direction eq "input"} {
    set net [get_nets -quiet $lane/$port_name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $lane/$port_name]]
  }
  set found {}
  if {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other is_hierarchical]} continue
      if {[get_property $other direction] eq "output"} continue
      lappend found $other
    }
  }
  return $found
}

# Slack at every lane port of every instance
set instances [expr {$role eq "lane" ? {lane} : $lanes}]
set lane_ports [expr {$role eq "lane" ? [get_ports *] : [get_pins u_lane0/*]}]
set port_count 0
set bus_worst [dict create]
foreach instance $instances {
  foreach object $lane_ports {
    set port_name [lindex [split [get_full_name $object] /] end]
    if {$port_name eq "clk"} continue
    set direction [get_property $object direction]
    set pins [port_pins $role $instance $port_name $direction]
    foreach side {max min} {
      set worst ""
      foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_pin $pin
        }
      }
      if {$worst eq ""} {
        set worst none
      } else {
        set bus [regsub {\[\d+\]$} $port_name ""]
        set key [list $instance $bus $side]
        if {![dict exists $bus_worst $key] || $worst < [lindex [dict get $bus_worst $key] 0]} {
          dict set bus_worst $key [list $worst $worst_pin]
        }
      }
      puts $out "slack $instance $port_name $direction $side $worst"
    }
    incr port_count
  }
}
puts "flat timing: [llength $instances] instances, $port_count lane ports with slack"

# Report the worst path of every port bus
# These paths show why a port's flat slack differs from its budget.
set reports $::env(FLAT_OUT).ports.rpt
close [open $reports w]
dict for {key value} $bus_worst {
  lassign $key instance bus side
  lassign $value worst pin
  set handle [open $reports a]
  puts $handle "port $instance $bus [expr {$side eq "max" ? "setup" : "hold"}] through [get_full_name $pin]"
  close $handle
  report_checks -through $pin -path_delay $side -fields {slew cap fanout} -digits 3 >> $reports
}

# Clock arrival at each level's registers
# The top alone sees a lane as one cell, and ideal clocks have no arrival.
set clock_names [expr {$::clock_tree_built && $role ne "top" ? {clk} : {}}]
foreach clock_name $clock_names {
  set registers [all_registers -clock_pins -rise_clock $clock_name]
  set groups [dict create]
  foreach pin $registers {
    set name [get_full_name $pin]
    set level top
    if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
      set level $lane
    }
    if {$role eq "lane"} {
      set level lane
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    dict lappend groups $level [expr {($early + $late) / 2.0}]
  }
  dict for {level times} $groups {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out "latency $clock_name $level [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]"
    puts "flat timing: $clock_name at $level, [llength $times] registers, [format %.3f [lindex $sorted 0]] to [format %.3f [lindex $sorted end]] ns, mean [format %.3f $mean]"
  }
}

# The worst setup and hold path of the session, for the record
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $::env(FLAT_OUT).worst_setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $::env(FLAT_OUT).worst_hold.rpt

# SRAM read paths and SRAM input hold
# The worst slack of any path from an SRAM's outputs, and of hold at its
# inputs, clock pins aside, with the worst path of each in a report beside
# the session's figures. A level without SRAMs found prints none, which fails.
if {$role ne "top"} {
  set srams [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"]
  set sram_outputs {}
  set sram_inputs {}
  foreach pin [get_pins -quiet -of_objects $srams] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend sram_outputs $pin
    } elseif {$direction eq "input" && ![string match *CLK [get_full_name $pin]]} {
      lappend sram_inputs $pin
    }
  }
  foreach {kind side pins} [list read max $sram_outputs hold min $sram_inputs] {
    set worst ""
    set where none
    foreach pin $pins {
      set slack [get_property $pin slack_$side]
      if {$slack eq "INF" || $slack eq ""} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name $pin]
      }
    }
    if {$worst eq ""} {
      set worst none
    }
    puts $out "sram $kind [llength $srams] $worst $where"
    puts "flat timing: SRAM $kind, [llength $srams] SRAMs, worst $worst at $where"
  }
  if {[llength $sram_outputs] > 0} {
    report_checks -from $sram_outputs -path_delay max -fields {slew cap fanout} -digits 3 > $::env(FLAT_OUT).sram_read.rpt
    report_checks -to $sram_inputs -path_delay min -fields {slew cap fanout} -digits 3 > $::env(FLAT_OUT).sram_hold.rpt
  }
}

close $out
puts "flat timing: wrote $::env(FLAT_OUT)"
