# Setup repair after placement

# Repair setup with ideal clocks before the trees, so that the reset and port nets that cross the
# die get their repeaters while the detailed placement that follows can still make room for them
estimate_parasitics -placement

# Hold the pass-through as it is and leave it to the repair after the trees. Its wires cross the
# macro field, where no repeater can stand, and repeaters placed there now are moved far by
# legalization (fabric placed slack -74.4 ps with them, against +101.8 ps without this repair).
set pass_endpoints [concat [get_pins -of_objects [get_cells u_passthrough.*] -filter "direction == input"] \
  [get_ports l2_out_*]]
set pass_cells {}
foreach cell [get_fanin -to $pass_endpoints -flat -only_cells] {
  if {[get_full_name $cell] ne ""} {
    lappend pass_cells $cell
  }
}
set pass_nets [get_nets -of_objects [get_pins -of_objects $pass_cells]]
puts "place repair: pass-through held, [llength $pass_cells] cells and [llength $pass_nets] nets"
set_dont_touch $pass_cells
set_dont_touch $pass_nets

source [file join [file dirname [info script]] eco_margin.tcl]
eco_grant_tighten
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
eco_grant_release

unset_dont_touch $pass_nets
unset_dont_touch $pass_cells
report_worst_slack -max
