# Timing repair after the clock trees

set block [ord::get_db_block]

# Keep the tree's LVT buffers out of the repairs, so that none of them is swapped to another
# flavour
set tree_buffers 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[[$output getNet] getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
    incr tree_buffers
  }
}
puts "post cts: $tree_buffers clock tree buffers kept as built"

# Read the functional constraints again, so that the port budgets count from the built trees
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Free scan_en in the flow, so that the repairs see its buffer tree and fix its slew. Its paths
# are timed by the shift constraints at sign-off, so they are false here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# Report the slack that the repair starts from
report_worst_slack -max
report_worst_slack -min
report_tns

# Buffer every switching input that reaches logic directly, since placement can leave a port
# on a clock gate or a gate with no buffer between
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
  if {[$port getName] in {clk fabric_clk scan_en}} continue
  set net [$port getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName]
    puts "post cts: buffered input [$port getName]"
  }

  # Keep later repairs from hanging a critical load back on the port
  set_dont_touch [get_nets [$net getName]]
}

# Repair setup and hold at both corners, with the margin of the bank-grant paths
source [file join [file dirname [info script]] eco_margin.tcl]
eco_grant_tighten
repair_timing_helper
eco_grant_release

# Legalize the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the slack after the repair
report_worst_slack -max
report_worst_slack -min
report_tns

# Check the flavours after the repair
source [file join [file dirname [info script]] flavours.tcl]

# Report the ECO path groups
source [file join [file dirname [info script]] eco_groups.tcl]
