# SRAM clocks and timing repair after the clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the tree buffers that drive register clock pins directly, by clock port
proc leaf_buffers {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
    set source [clock_source $net]
    if {$source ne ""} {
      dict lappend leaves $source $driver
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf buffer of its clock, so that the SRAM is clocked
# with the registers around it
set leaves [leaf_buffers]
foreach entry $::sram_clock_pins {
  lassign $entry inst source
  if {![dict exists $leaves $source]} {
    error "clock tree: no leaf buffer of $source for [$inst getName]"
  }
  set pin [$inst findITerm clk]
  set pin_x [[$pin getBBox] xCenter]
  set pin_y [[$pin getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach buffer [dict get $leaves $source] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set leaf_net [[$best findITerm Y] getNet]
  $pin connect $leaf_net
  puts [format "clock tree: %s on %s, %.1f um from its buffer" [$inst getName] [$leaf_net getName] \
    [expr {double($best_distance) / $dbu}]]
}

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

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the slack after the repair
report_worst_slack -max
report_worst_slack -min
report_tns
