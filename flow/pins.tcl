# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set vertical_layer M5
set horizontal_layer M4
set track_pitch 0.048
set track_offset 0.012

# Pass-through bits in bus order, the same for both edges
set pass_bits {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend pass_bits data\[$bit\]
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pass_bits tag\[$bit\]
}
lappend pass_bits valid

# Spread them at a whole number of tracks over at most 80% of the core width, centred
set count [llength $pass_bits]
set tracks [expr {int(0.8 * $core_width / (($count - 1) * $track_pitch))}]
set pitch [expr {$tracks * $track_pitch}]
set span [expr {($count - 1) * $pitch}]
set first [expr {$track_offset + round(($die_width - $span) / 2.0 / $track_pitch) * $track_pitch}]
puts [format "pins: %d pass-through pins a side at %.3f um from x %.3f to %.3f" \
  $count $pitch $first [expr {$first + $span}]]

# Place bit n at the same x on the south and north edges. A location is the centre of the pin, so
# each pin is pushed onto the edge from inside, or half of it would lie outside the die. That
# move is reported for every pin, so the message is held back here.
suppress_message PPL 70
set index 0
foreach bit $pass_bits {
  set x [expr {$first + $index * $pitch}]
  place_pin -pin_name l2_in_$bit -layer $vertical_layer -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name l2_out_$bit -layer $vertical_layer -location [list $x $die_height] -force_to_die_boundary
  incr index
}

# Fabric clock and reset on the south edge, west of the bus
place_pin -pin_name fabric_clk -layer $vertical_layer -location [list [expr {$first - 10 * $pitch}] 0] \
  -force_to_die_boundary
place_pin -pin_name fabric_rst_n -layer $vertical_layer -location [list [expr {$first - 20 * $pitch}] 0] \
  -force_to_die_boundary
unsuppress_message PPL 70

# Name the ports of each interface
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Keep the west edge in thirds, command input to the north and tile requests to the south
set third [expr {$die_height / 3.0}]
set_io_pin_constraint -pin_names [port_names s_axis_*] \
  -region left:[expr {2 * $third}]-$die_height
set_io_pin_constraint -pin_names [port_names {m_status_* clk rst_n scan_en}] \
  -region left:$third-[expr {2 * $third}]
set_io_pin_constraint -pin_names [port_names tile_req_*] -region left:0-$third

# Scan pins go anywhere on the west edge for now. The stitch after the first global placement moves
# each one beside the end of its chain.
set_io_pin_constraint -pin_names [port_names {scan_in* scan_out*}] -region left:0-$die_height

# Give each core link a sixth of the east edge, core 0 at the south
set sixth [expr {$die_height / 6.0}]
for {set link 0} {$link < 6} {incr link} {
  set_io_pin_constraint -pin_names [port_names m_core${link}_*] \
    -region right:[expr {$link * $sixth}]-[expr {($link + 1) * $sixth}]
}

# Place the rest
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -corner_avoidance 2
