# Scan flops and chains
#
# Sourced twice: after the floorplan it turns every flop into its scan twin, and after the first
# global placement it stitches the chains by location and buffers scan_en.

proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no master $name"
  }
  return $master
}

proc scan_plain_name {name} {
  return [string map {\\ {}} $name]
}

# Net of a port, made if the port has none
proc scan_port_net {name} {
  set block [scan_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

# Net that carries an input port into the design, past a port buffer
proc scan_input_net {name} {
  set net [scan_port_net $name]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {[$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return $net
}

# Flop masters and their scan twins
proc scan_twin_name {name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> size flavour]} {
    return SDFHx${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc scan_swap_flops {} {
  set block [scan_block]
  set enable [scan_port_net scan_en]
  set swapped 0
  set other {}

  # Replace each flop by a new instance of its twin under the same name, because the twin has
  # more pins and the database cannot swap such masters in place.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$inst getName]
    set twin [scan_twin_name [$master getName]]
    if {$twin eq ""} {
      if {![string match ICG* [$master getName]]} {
        lappend other "[$master getName] $name"
      }
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block [scan_master $twin] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  puts "scan: $swapped flops swapped to scan flops"
  if {[llength $other]} {
    error "scan: [llength $other] sequential cells without a scan twin, first [lindex $other 0]"
  }
}

# Clock port that drives a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order instances along a path that sweeps the core in bands, west to east and back
proc scan_sweep_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Drive an output port from a flop output, in place of what drove it before
proc scan_drive_output {name net} {
  set block [scan_block]
  set port [$block findBTerm $name]
  set port_net [scan_port_net $name]

  # Walk back through the buffers in front of the port
  set buffer ""
  set current $port_net
  while {1} {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} break
    set buffer [$driver getInst]
    set current [[$buffer findITerm A] getNet]
    if {$current eq "NULL"} break
  }

  # Reconnect the first buffer's input, or the port itself
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $port disconnect
    $port connect $net
  }

  # Remove a tie cell that drives nothing any more
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
}

# Split the loads of a net into groups by location and give each group a buffer, level by level
proc scan_buffer_tree {net master fanout prefix} {
  set block [scan_block]
  set level 0
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= $fanout} break
    set insts [scan_sweep_order [lmap iterm $loads { $iterm getInst }] [expr {20 * [$block getDbUnitsPerMicron]}]]
    set by_inst {}
    foreach iterm $loads {
      dict lappend by_inst [$iterm getInst] $iterm
    }
    set count 0
    for {set first 0} {$first < [llength $insts]} {incr first $fanout} {
      set group [lrange $insts $first [expr {$first + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name ${prefix}_${level}_$count
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      foreach inst $group {
        foreach iterm [dict get $by_inst $inst] {
          $iterm disconnect
          $iterm connect $output
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
    puts "scan: $prefix level $level has $count buffers"
    incr level
  }
}

proc scan_stitch_chains {} {
  set block [scan_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains_per_clock [dict create clk $::env(SCAN_CORE_CHAINS) fabric_clk $::env(SCAN_FABRIC_CHAINS)]

  # Sort the scan flops by clock
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_per_clock $root]} {
      error "scan: [$inst getName] is clocked from '$root', which has no chains"
    }
    dict lappend flops $root $inst
  }

  # Cut each clock's sweep into chains of equal length
  set chain 0
  set description {}
  dict for {clock count} $chains_per_clock {
    if {![dict exists $flops $clock]} {
      error "scan: no flops on $clock"
    }
    set ordered [scan_sweep_order [dict get $flops $clock] [expr {10 * $dbu}]]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set members [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

      # Link scan input, flops and scan output
      set previous [scan_input_net scan_in\[$chain\]]
      set position 0
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block scan_link_${chain}_$position]
          $output connect $previous
        }
        incr position
      }
      scan_drive_output scan_out\[$chain\] $previous

      lappend description [list $chain $clock [llength $members] [lmap inst $members { scan_plain_name [$inst getName] }]]
      puts "scan: chain $chain on $clock has [llength $members] flops"
      incr chain
    }
  }

  # Buffer scan_en by location wherever one net still drives too many scan enables
  set enable_nets {}
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      dict incr enable_nets [[$enable getNet] getName]
    }
  }
  set tree 0
  dict for {name pins} $enable_nets {
    if {$pins > 24} {
      scan_buffer_tree [$block findNet $name] [scan_master BUFx4_ASAP7_75t_L] 24 scan_enable_$tree
      incr tree
    }
  }
  global_connect
  puts "scan: scan_en reaches [tcl::mathop::+ {*}[dict values $enable_nets]] pins over [dict size $enable_nets] nets, $tree of them buffered here"

  # Describe the chains for the shift simulation
  set path $::env(RESULTS_DIR)/scan_chains.txt
  set file [open $path w]
  puts $file "# Each flop is an SDFH, whose QN drives the next scan input, so every stage inverts."
  foreach entry $description {
    lassign $entry chain clock length members
    puts $file "chain $chain clock $clock in scan_in\[$chain\] out scan_out\[$chain\] length $length"
    foreach name $members {
      puts $file "  $name"
    }
  }
  close $file
  puts "scan: chains written to $path"
}

# Swap while plain flops remain, stitch once the scan flops have places
set plain 0
set placed 0
foreach inst [[scan_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[scan_twin_name $name] ne ""} {
    incr plain
  } elseif {[string match SDFH* $name] && [$inst isPlaced]} {
    incr placed
  }
}
if {$plain} {
  scan_swap_flops
} elseif {$placed} {
  scan_stitch_chains
} else {
  error "scan: neither plain flops nor placed scan flops found"
}
