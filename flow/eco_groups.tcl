# ECO path groups

# Take the path groups of the ECO sites from the functional constraints and report their worst
# setup slack, because the stage constraints that the flow writes leave path groups out
set sdc_file [open $::env(FUNC_SDC_FILE)]
set sdc_text [read $sdc_file]
close $sdc_file
foreach command [regexp -all -inline -line {^group_path(?:.*\\\n)*.*$} $sdc_text] {
  eval [string map [list "\\\n" " "] $command]
}
foreach group {hit_decision bank_grant} {
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "eco groups: $group has no timed path"
  } else {
    puts [format "eco groups: %s worst setup slack %.2f ps" $group [get_property [lindex $paths 0] slack]]
  }
}
