# Clock leaves

# The tree builder gives some gated trees a root buffer that drives sixteen
# branch buffers, twice the kit's fanout limit of 8. Each such net's loads
# are split by place into groups of at most the limit, and each group gets a
# buffer of the tree's own kind at its centre. Every load of the net gets the
# same extra stage, so the branch stays balanced.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    if {![string match "clkbuf_*" [[$driver getInst] getName]]} continue

    # Groups of loads in order of place along the longer side
    set points {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
    set groups [expr {([llength $points] + $limit - 1) / $limit}]
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $points [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set x [expr {int([tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group])}]
      set y [expr {int([tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group])}]
      set name "[$net getName]_split_$g"
      set buffer [odb::dbInst_create $block $master ${name}_buf]
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
    }
    puts "clock fanout: [$net getName] drove [llength $loads] loads, now $groups buffers"
    incr split
  }
  puts "clock fanout: $split nets split to at most $limit loads"
}

# Registers with a slow clock edge
# The tree builder made leaves of six or seven clk registers strung along a
# spine over up to 1.6 mm, and their clock pins saw up to 309 ps of slew
# against a limit of 150 ps at the typical corner. It also leaves registers
# on branch nets beside the next level's buffers (149.8 ps in the lane), and
# the wire repair can leave one register 1.3 mm from the buffer that drives
# it (233 ps at the top's lane_free). Every clock net on which a register's
# clock pin sees more than limit_ns of slew at the slow corner, on placement
# parasitics, gets its registers grouped by place, each group within span_um
# along both sides, and each group gets a buffer of the tree's own kind at
# its centre. Latches count as registers: the top's lockup latch was left on
# a net that the rule had split for its flip-flops, at 337 ps. The caller
# reads the constraints and the parasitics.
proc is_register_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  switch -- [[$iterm getMTerm] getName] {
    CLK {
      return [string match "sg13g2_*df*" $master]
    }
    GATE -
    GATE_N {
      return [string match "sg13g2_dl*" $master]
    }
  }
  return 0
}

proc clock_pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 0.0
  }
  return [get_property $pin slew_max]
}

proc split_clock_slew {limit_ns span_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set span [expr {int($span_um * [$block getDbUnitsPerMicron])}]
  set split 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [is_register_clock $iterm]} {
        lappend registers $iterm
        set worst [expr {max($worst, [clock_pin_slew $iterm])}]
      }
    }
    if {$driver eq "" || $worst <= $limit_ns} continue
    lappend nets [list $net $registers $worst]
  }

  foreach entry $nets {
    lassign $entry net registers worst

    # Greedy groups of registers in order along the longer side
    set points {}
    foreach iterm $registers {
      set cell [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$cell xMin] + [$cell xMax]) / 2}] [expr {([$cell yMin] + [$cell yMax]) / 2}]]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
    set groups {}
    set group {}
    foreach point $points {
      if {[llength $group] > 0} {
        set xs [lmap p [concat $group [list $point]] {lindex $p 1}]
        set ys [lmap p [concat $group [list $point]] {lindex $p 2}]
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span
            || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $point
    }
    lappend groups $group
    set g 0
    set index 0
    foreach group $groups {
      set x [expr {int([tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group])}]
      set y [expr {int([tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group])}]
      # A net split before keeps its leaves' names
      while {[$block findNet "[$net getName]_leaf_$index"] ne "NULL"} {
        incr index
      }
      set name "[$net getName]_leaf_$index"
      set buffer [odb::dbInst_create $block $master ${name}_buf]
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      incr g
      incr index
    }
    puts [format "clock slew: %s, %d registers up to %.3f ns, now %d groups" [$net getName] \
      [llength $registers] $worst $g]
    incr split
  }
  puts "clock slew: $split nets split to groups within $span_um um"
}
