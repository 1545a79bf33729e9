# Timing repair of an ECO's own cells on the routed layout, for laypnr

# Hold every cell and net but the ECO's cells, the nets that they drive, and the logic nets that
# the ECO loads with their drivers, so that the repair sizes and buffers only those. The clock
# tree, the registers and the rest of the base stay as routed.
set block [ord::get_db_block]
set free_cells [dict create]
set free_nets [dict create]
foreach inst $::eco_added {
  dict set free_cells $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set free_nets [$iterm getNet] 1
    }
  }
}
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set clocked 0
  set driver ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK GCLK SE SI}} {
      set clocked 1
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$clocked} continue
  dict set free_nets $net 1
  if {$driver ne "" && ![[$driver getMaster] isSequential]} {
    dict set free_cells $driver 1
  }
}
# Free the logic on the new cells' paths too, up to the registers on either side: the second
# ECO's failing paths spend about 150 ps in the base's bank decode ahead of its cells and 400 ps
# in the base's read sharing behind them, which the repair could otherwise not size
proc eco_repair_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential] && ![regexp {^ICG} [$master getName]]}]
}
set cone 0
set launch 0
set start [dict keys $free_cells]
foreach forward {1 0} {
  set front $start
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        # Forward through the loads of outputs, backward through the drivers of inputs
        if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
          set neighbour [$other getInst]
          if {[dict exists $free_cells $neighbour]} continue
          # A register that launches into the paths may take a stronger size: the second ECO's
          # requests and empty flags leave the walks' and the return path's registers at 110 to
          # 135 ps from clock to output under the new loads. It stays in place, and the search
          # stops there.
          if {!$forward && [[$neighbour getMaster] isSequential] && [[$neighbour getMaster] getType] eq "CORE"
              && ![regexp {^ICG} [[$neighbour getMaster] getName]]} {
            dict set free_cells $neighbour 1
            incr launch
            continue
          }
          if {![eco_repair_logic $neighbour]} continue
          dict set free_cells $neighbour 1
          incr cone
          lappend next $neighbour
          foreach pin [$neighbour getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
              dict set free_nets [$pin getNet] 1
            }
          }
        }
      }
    }
    set front $next
  }
}
puts "eco repair: $cone cells of the base's logic between registers on the new cells' paths freed, and $launch registers that launch into them"

set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $free_cells $inst] || [$inst isDoNotTouch] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $free_nets $net] || [$net isDoNotTouch] || [$net isSpecial]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "eco repair: [llength $held_cells] cells and [llength $held_nets] nets held, [dict size $free_cells] cells and [dict size $free_nets] nets free"

# Lock the places of the clock tree and of the base's registers, which the repair's legalizer
# would otherwise push aside with other neighbours. With every base cell locked the repair found
# too little room and stopped at -193 ps, so the base's logic cells may still move.
set new_cells [dict create]
foreach inst $::eco_added {
  dict set new_cells $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  set clock [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
puts "eco repair: [llength $locked] clock tree cells and registers locked in place"

# Repair setup, hold and the limits with the margins of the base flow
# The flow bars the scan flops so that no repair makes one. Here the free registers, scan flops
# all, may take another size of their own kind, in the low threshold voltage that the flow keeps
# for registers.
set_dont_use [list {*}[lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*] SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set extra [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : ""}]
set_max_transition -data_path 310 [all_clocks]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules] {*}$extra

# Free the drivers of the data pins left over the slew limit and repair again. The stage's moves
# can lengthen base wires that the first repair holds, and sign-off read one such pin at 331.9 ps
# against 320 ps, so data slews are held to 310 ps as in the base's routed repair.
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set slew_freed 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 0
      incr slew_freed
    }
  }
}
puts "eco repair: $slew_freed drivers of pins over the slew limit freed"
if {$slew_freed > 0} {
  repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $rules] {*}$extra
}

# Release the base again
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "eco repair: done"
