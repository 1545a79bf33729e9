# Cells by unit

set report_file [lindex $argv 0]
set flat_log [lindex $argv 1]
set argv [lrange $argv 2 end]
set units $::env(SYNTH_UNITS)

# Keep each unit as a module of its own. Constants still pass into a kept module and its unread
# outputs go, but no other logic crosses its border, so the total lands near the flat one and
# not on it.
set_keep_hierarchy {*}$units
source [file join [file dirname [info script]] synth.tcl]

# Map each unit instance to its module, from the top of the kept netlist
set netlist_file [open $out_dir/srr.v]
set netlist [read $netlist_file]
close $netlist_file
set top [string range $netlist [string first "\nmodule srr(" $netlist] end]
set module_of(top) "top level"
foreach {line module instance} [regexp -all -inline -line {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $top] {
  set module [regsub {\$[0-9]+$} $module ""]
  if {$module in $units} {
    set module_of($instance) $module
  }
}

# Count by instance
set fields {cells registers gates macros area}
foreach instance [array names module_of] {
  foreach field $fields {
    set count($instance,$field) 0
  }
}
foreach cell [all_registers -cells -edge_triggered] {
  set register([get_full_name $cell]) 1
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set instance [lindex [split $name /] 0]
  if {$instance eq $name} {
    set instance top
  }
  set macro [get_property $cell is_macro]
  incr count($instance,cells)
  incr count($instance,macros) $macro
  incr count($instance,registers) [expr {!$macro && [info exists register($name)]}]
  incr count($instance,gates) [string match ICG* [get_property $cell ref_name]]
  set count($instance,area) [expr {$count($instance,area) + [get_property $cell area]}]
}

# Add up the instances of each unit
set sums {}
foreach instance [array names module_of] {
  set unit $module_of($instance)
  lappend instances($unit) $instance
  foreach key [list $unit total] {
    if {$key ni $sums} {
      lappend sums $key
      foreach field $fields {
        set count($key,$field) 0
      }
    }
    foreach field $fields {
      set count($key,$field) [expr {$count($key,$field) + $count($instance,$field)}]
    }
  }
}

# Read the totals of the flat synthesis
set log_file [open $flat_log]
set log [read $log_file]
close $log_file
foreach field {cells registers area} {
  regexp -line "^$field (\\S+)" $log -> count(flat,$field)
  set count(difference,$field) [expr {$count(total,$field) - $count(flat,$field)}]
  set count(share,$field) [format %.1f%% [expr {100.0 * $count(difference,$field) / $count(flat,$field)}]]
}
foreach key {flat difference share} {
  set count($key,gates) ""
  set count($key,macros) ""
}

# Write one row of counts
proc write_row {report label second key} {
  upvar count count
  set area $count($key,area)
  if {[string is double -strict $area]} {
    set area [format %.1f $area]
  }
  puts $report [format "%-22s %-12s %7s %10s %12s %7s %10s" $label $second \
    $count($key,cells) $count($key,registers) $count($key,gates) $count($key,macros) $area]
}

# Write the report
set report [open $report_file w]
puts $report "Cells by unit of srr, from a synthesis that keeps each unit as a module"
puts $report ""
puts $report [format "%-22s %-12s %7s %10s %12s %7s %10s" Instance Module Cells Registers "Clock gates" Macros "Area um2"]
foreach instance [lsort -dictionary [array names module_of]] {
  if {$instance ne "top"} {
    write_row $report $instance $module_of($instance) $instance
  }
}
puts $report ""
puts $report [format "%-22s %-12s %7s %10s %12s %7s %10s" Unit Instances Cells Registers "Clock gates" Macros "Area um2"]
foreach unit [concat $units [list "top level"]] {
  if {[info exists instances($unit)]} {
    write_row $report $unit [llength $instances($unit)] $unit
  }
}
write_row $report "total" "" total
write_row $report "flat synthesis" "" flat
write_row $report "total less flat" "" difference
write_row $report "share of flat" "" share
close $report
puts "unit cells: wrote $report_file"
