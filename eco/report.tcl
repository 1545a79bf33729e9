# Timing of an ECO stage

# Load both corners, the stage's layout and the base's final constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires once and give both corners the same parasitics, as the kit has one
# set of rules
set spef $::env(ECO_SPEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Report the worst setup and hold slack of each corner over every path group
proc worst_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc failing_ends {corner delay} {
  return [llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
}

foreach corner {slow fast} {
  puts [format "eco report: %s setup %.2f ps (%d ends failing), hold %.2f ps (%d ends failing)" $corner \
    [worst_slack $corner max] [failing_ends $corner max] [worst_slack $corner min] [failing_ends $corner min]]
}

# Name the failing ends
foreach {corner delay} {slow max slow min fast max fast min} {
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 5 -endpoint_path_count 1] {
    puts [format "eco report: %s %s fails at %s by %.2f ps, from %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}

# Report the path groups of the ECO sites
source [file join [file dirname [info script]] .. flow eco_groups.tcl]

# Report the paths that the ECOs add, which the path groups of the base do not name
foreach {label from to} $::env(ECO_PATHS) {
  set starts [get_cells -quiet $from]
  set ends [get_cells -quiet $to]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    puts "eco report: $label is not in this layout"
    continue
  }
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -scenes slow -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "eco report: $label has no timed path"
  } else {
    puts [format "eco report: %s worst setup slack %.2f ps" $label [get_property [lindex $paths 0] slack]]
  }
}

# Count the pins over their slew and load limits
report_check_types -max_slew -max_capacitance -violators

# Clock leaves: the register and clock-gate clock pins on each net. New flops hang on existing
# leaves, so the largest leaf and the leaves of the ECOs' registers show what they added there.
set leaf_sinks [dict create]
set leaf_of [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set leaf [[$iterm getNet] getName]
  dict incr leaf_sinks $leaf
  dict set leaf_of [$inst getName] $leaf
}
if {[dict size $leaf_sinks] == 0} {
  error "eco report: no register clock pin found"
}
set leaves [lsort -stride 2 -index 1 -integer -decreasing $leaf_sinks]
puts [format "eco report: %d clock leaves, largest %s with %d sinks" [dict size $leaf_sinks] \
  [lindex $leaves 0] [lindex $leaves 1]]
set new_leaves [dict create]
foreach pattern $::env(ECO_NEW_REGISTERS) {
  dict for {name leaf} $leaf_of {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      dict lappend new_leaves $leaf $name
    }
  }
}
dict for {leaf names} $new_leaves {
  puts [format "eco report: leaf %s has %d sinks, %d of them new registers" $leaf \
    [dict get $leaf_sinks $leaf] [llength $names]]
}
