# Cube SRAM input drivers

# Give each cube SRAM input its own buffer in the strip
# The writer's registers lie up to 400 um from the pins that they drive, and
# the repairs after routing found data inputs at 0.584 to 0.66 ns against the
# pins' limit of 0.595 ns. A buffer placed in front of each pin, behind the
# halo and the two rows of read registers, leaves the pin a wire of about
# 30 um, and the repair that follows buffers the long wire ahead of it. The
# buffers come after timing-driven global placement, whose kept repairs have
# already buffered some of these nets. The net from each buffer to its pin is
# kept from later repairs, so that hold delay goes ahead of the buffer and
# never between it and the pin. The buffer itself stays free, since hold
# repair must be able to work on the nets that it loads.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffer_width [expr {[$buffer_master getWidth] / $dbu}]
set buffer_height [expr {[$buffer_master getHeight] / $dbu}]
set offset 30.0
set buffered 0
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set macro [$inst getBBox]
  set middle [expr {([$macro yMin] + [$macro yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # Skip the clock and tied inputs
    # The clock pin is a plain signal in the SRAM's LEF, so it is told by its
    # Liberty role.
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin is_clock]} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match "sg13g2_tie*" [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue

    # Place the buffer 30 um from the SRAM's edge, centred on the pin
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu - $buffer_width / 2}]
    if {[$box yMin] > $middle} {
      set y [expr {[$macro yMax] / $dbu + $offset}]
    } else {
      set y [expr {[$macro yMin] / $dbu - $offset - $buffer_height}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] \
      -buffer_name sram_input_buf -net_name sram_input

    # Keep the net to the pin
    set kept [$iterm getNet]
    if {$kept eq "NULL" || [$kept getName] eq [$net getName]} {
      error "sram inputs: no buffer was inserted at [get_full_name $pin]"
    }
    $kept setDoNotTouch 1
    incr buffered
  }
}
puts "sram inputs: $buffered cube SRAM inputs buffered in the strip"
if {$buffered != 4 * 76} {
  error "sram inputs: expected 304 cube SRAM inputs (MEN, WEN, REN, ADDR and DIN of four SRAMs), buffered $buffered"
}
