# Clock insertion delay and skew

set corner $::env(CLOCK_REPORT_CORNER)

# Load the corner, the layout and the functional constraints with the trees built
foreach lib $::env(CLOCK_REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]

# Take the extracted parasitics where there are some, else estimate as the tree builder did
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Sort clock pins into macros and plain registers, leaving out clock gates
proc split_sinks {pins} {
  set registers {}
  set macros {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    if {[string match fakeram* $master]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# Latency of a clock pin, midway between the early and the late rising arrival
proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Find the registers that ports load or that drive ports. The scan inputs are left out, because
# functional mode holds scan_en low and so times no path from them.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set sources [get_full_name $source] 1
  }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![dict exists $sources $name] && ![string match scan_* $name]} {
    lappend inputs $port
  }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# Summarize a set of latencies
proc spread {pins} {
  set values [lmap pin $pins { latency $pin }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $high $mean]
}

puts [format "clock report: corner %s, %s" $corner [file tail $::env(CLOCK_REPORT_DB)]]
puts [format "%-11s %-9s %7s %9s %9s %9s %9s %13s" clock sinks count "min ps" "max ps" "mean ps" "skew ps" "off mean ps"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [split_sinks [all_registers -rise_clock $clock -clock_pins]] registers macros
  if {![llength $registers]} {
    puts "clock report: $name has no registers"
    continue
  }
  lassign [spread $registers] count low high mean

  # Hold the port registers against the mean of all registers, as the port budgets are
  set port_pins [lmap pin $registers { expr {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]} }]
  set rows [list [list registers $count $low $high $mean]]
  if {[llength $port_pins]} {
    lassign [spread $port_pins] port_count port_low port_high port_mean
    lappend rows [list "port regs" $port_count $port_low $port_high $port_mean]
  }
  if {[llength $macros]} {
    lappend rows [list macros {*}[spread $macros]]
  }
  foreach row $rows {
    lassign $row kind number row_low row_high row_mean
    set off [expr {max(abs($row_low - $mean), abs($row_high - $mean))}]
    puts [format "%-11s %-9s %7d %9.1f %9.1f %9.1f %9.1f %13.1f" $name $kind $number $row_low $row_high \
      $row_mean [expr {$row_high - $row_low}] $off]
  }
}

# Skew between registers that share a path, as the timer reports it
report_clock_skew -setup
report_clock_skew -hold
