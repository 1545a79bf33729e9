# Scan flops and chains
#
# Sourced twice: after the floorplan it turns every flop into its scan twin, and after the first
# global placement it stitches the chains by location, moves the scan pins to the chain ends and
# buffers scan_en.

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

  # Reconnect the first buffer's input, or give the port a buffer of its own, since sign-off asks
  # for one at every port that switches. Repairs may not remove that buffer.
  if {$buffer eq ""} {
    set old $port_net
    $port disconnect
    set label [string map {[ _ ] {}} [scan_plain_name $name]]
    set buffer [odb::dbInst_create $block [scan_master BUFx4_ASAP7_75t_L] ${label}_buffer]
    set output [odb::dbNet_create $block ${label}_driven]
    [$buffer findITerm Y] connect $output
    $port connect $output
  } else {
    set old [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $net
  $buffer setDoNotTouch 1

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
      set output [odb::dbNet_create $block ${name}_net]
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

# Order instances in stripes of equal count from south to north, west to east in one stripe and
# back in the next. The stripes are about stripe_height high and even in number, so each pair of
# stripes turns at the west side. The order starts at the westmost of these turns and wraps round
# from the last stripe to the first, so that both of its ends lie at the west.
proc scan_stripe_order {insts stripe_height} {
  if {![llength $insts]} {
    return [list 0 {}]
  }
  set located [lmap inst $insts { list $inst {*}[$inst getLocation] }]
  set located [lsort -integer -index 2 [lsort -integer -index 1 $located]]
  set height [expr {[lindex $located end 2] - [lindex $located 0 2]}]
  set stripes [expr {2 * max(1, round($height / (2.0 * $stripe_height)))}]
  set count [llength $located]
  set parts {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $located [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
    if {$stripe % 2} {
      lappend parts [lsort -integer -decreasing -index 1 $part]
    } else {
      lappend parts [lsort -integer -index 1 $part]
    }
  }

  # Pick the turn at the west side that lies furthest west
  set start 0
  set best ""
  for {set stripe 0} {$stripe < $stripes} {incr stripe 2} {
    set first [lindex $parts $stripe 0]
    set last [lindex $parts [expr {($stripe + $stripes - 1) % $stripes}] end]
    if {$first eq "" || $last eq ""} continue
    set west [expr {max([lindex $first 1], [lindex $last 1])}]
    if {$best eq "" || $west < $best} {
      set best $west
      set start $stripe
    }
  }

  set order {}
  foreach part [concat [lrange $parts $start end] [lrange $parts 0 [expr {$start - 1}]]] {
    lappend order {*}[lmap item $part { lindex $item 0 }]
  }
  return [list $stripes $order]
}

# Rank at which to cut a list of located instances sorted from south to north. It takes the widest
# gap in y within a quarter share of the given rank, so that a chain takes no stray flops from a
# separate group, such as the other band of the fabric clock.
proc scan_cut_rank {located rank share} {
  set window [expr {$share / 4}]
  set best $rank
  set widest -1
  set low [expr {max(1, $rank - $window)}]
  set high [expr {min([llength $located] - 1, $rank + $window)}]
  for {set cut $low} {$cut <= $high} {incr cut} {
    set gap [expr {[lindex $located $cut 2] - [lindex $located [expr {$cut - 1}] 2]}]
    if {$gap > $widest || ($gap == $widest && abs($cut - $rank) < abs($best - $rank))} {
      set widest $gap
      set best $cut
    }
  }
  return $best
}

proc scan_distance {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

# Insert one order into another between the two neighbours where it adds the least wire. The ends
# of the outer order stay the ends of the chain.
proc scan_splice {outer inner} {
  if {[llength $outer] < 2 || ![llength $inner]} {
    return [concat $outer $inner]
  }
  set first [lindex $inner 0]
  set last [lindex $inner end]
  set best ""
  set at 0
  for {set index 0} {$index < [llength $outer] - 1} {incr index} {
    set here [lindex $outer $index]
    set next [lindex $outer [expr {$index + 1}]]
    set cost [expr {[scan_distance $here $first] + [scan_distance $last $next] - [scan_distance $here $next]}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set at $index
    }
  }
  return [concat [lrange $outer 0 $at] $inner [lrange $outer [expr {$at + 1}] end]]
}

# Centre of an instance
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a port onto the M4 track of the west edge nearest to y that lies two tracks clear of every
# other pin there and 2 um from the corners
proc scan_place_west_pin {name y} {
  set block [scan_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer M4]
  set pitch [$layer getPitch]

  # Stay clear by the snap to a track as well
  set clearance [expr {2 * $pitch + [$layer getWidth]}]

  set taken {}
  foreach port [$block getBTerms] {
    if {[$port getName] eq $name} continue
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      if {[$box xMin] == [$die xMin]} {
        lappend taken [list [$box yMin] [$box yMax]]
      }
    }
  }

  set low [expr {[$die yMin] + 2 * $dbu}]
  set high [expr {[$die yMax] - 2 * $dbu}]
  for {set step 0} {$step * $pitch < [$die dy]} {incr step} {
    foreach candidate [list [expr {$y + $step * $pitch}] [expr {$y - $step * $pitch}]] {
      if {$candidate < $low || $candidate > $high} continue
      set free 1
      foreach span $taken {
        lassign $span bottom top
        if {$candidate > $bottom - $clearance && $candidate < $top + $clearance} {
          set free 0
          break
        }
      }
      if {!$free} continue
      place_pin -pin_name [scan_plain_name $name] -layer M4 -force_to_die_boundary \
        -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($candidate) / $dbu}]]
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  error "scan: no free track on the west edge for $name"
}

# Put the buffers on a port's own net beside its pin, for detailed placement to legalize, since
# global placement left them by the pin's first place
proc scan_pull_port_buffers {name} {
  set block [scan_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} return
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[scan_is_buffer $inst]} {
      $inst setLocation [$core xMin] [$box yMin]
      $inst setPlacementStatus PLACED
    }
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

  # Split each clock's flops into a west part, within SCAN_WEST_DEPTH of the westmost flop, and an
  # east part. Each chain takes about an equal share of the west part and the rest of its flops from
  # the east part, both cut from south to north. Macros fill the west of the southern bands, so a
  # chain cut from one band alone could end far from its pins there.
  set depth [expr {round($::env(SCAN_WEST_DEPTH) * $dbu)}]
  set stripe [expr {2 * $dbu}]
  set chain 0
  set description {}
  set pins {}
  dict for {clock count} $chains_per_clock {
    if {![dict exists $flops $clock]} {
      error "scan: no flops on $clock"
    }
    set located [lmap inst [dict get $flops $clock] { list $inst {*}[$inst getLocation] }]
    set located [lsort -integer -index 2 [lsort -integer -index 1 $located]]
    set limit [expr {[tcl::mathfunc::min {*}[lmap item $located { lindex $item 1 }]] + $depth}]
    set west {}
    set east {}
    foreach item $located {
      if {[lindex $item 1] <= $limit} {
        lappend west $item
      } else {
        lappend east $item
      }
    }
    set total [llength $located]
    set share [expr {[llength $west] / $count}]

    # Cut the west part near each equal share, and the east part so that the chains stay equal
    set west_first 0
    set east_first 0
    for {set part 0} {$part < $count} {incr part} {
      if {$part == $count - 1} {
        set west_next [llength $west]
      } else {
        set west_next [scan_cut_rank $west [expr {($part + 1) * [llength $west] / $count}] $share]
      }
      set east_next [expr {max($east_first, ($part + 1) * $total / $count - $west_next)}]
      set west_part [lmap item [lrange $west $west_first [expr {$west_next - 1}]] { lindex $item 0 }]
      set east_part [lmap item [lrange $east $east_first [expr {$east_next - 1}]] { lindex $item 0 }]
      set west_first $west_next
      set east_first $east_next

      # Order each part in stripes that turn at the west, and splice the east loop into the west one
      lassign [scan_stripe_order $west_part $stripe] west_stripes west_order
      lassign [scan_stripe_order $east_part $stripe] east_stripes east_order
      set members [scan_splice $west_order $east_order]

      # Link scan input, flops and scan output
      set previous [scan_input_net scan_in\[$chain\]]
      set position 0
      set wire 0
      set last ""
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block scan_link_${chain}_$position]
          $output connect $previous
        }
        if {$last ne ""} {
          lassign [$last getLocation] last_x last_y
          lassign [$inst getLocation] x y
          incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last $inst
        incr position
      }
      scan_drive_output scan_out\[$chain\] $previous

      lappend pins [list $chain [lindex $members 0] [lindex $members end]]
      lappend description [list $chain $clock [llength $members] [lmap inst $members { scan_plain_name [$inst getName] }]]
      puts [format "scan: chain %d on %s has %d flops, %d of them in the west part, in %d and %d stripes, %.0f um between flops" \
        $chain $clock [llength $members] [llength $west_part] $west_stripes $east_stripes [expr {double($wire) / $dbu}]]
      incr chain
    }
  }

  # Move the scan pins beside the first and last flop of their chains
  foreach entry $pins {
    lassign $entry chain first last
    set ends {}
    foreach {name inst} [list scan_in\[$chain\] $first scan_out\[$chain\] $last] {
      lassign [scan_centre $inst] x y
      set pin_y [scan_place_west_pin $name $y]
      scan_pull_port_buffers $name
      lappend ends [expr {double($x - [[$block getDieArea] xMin] + abs($pin_y - $y)) / $dbu}]
    }
    puts [format "scan: chain %d pins at the west edge, %.1f um from the first flop and %.1f um from the last" \
      $chain {*}$ends]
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
  # Keep the bank arbiters' grant nets, which synthesis keeps, through every later repair: the
  # second ECO masks each of them in the routed layout
  set kept 0
  foreach net [[scan_block] getNets] {
    if {[string match {u_block_store.bank_grant*} [scan_plain_name [$net getName]]]} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "scan: $kept bank grant nets kept"
} elseif {$placed} {
  scan_stitch_chains
} else {
  error "scan: neither plain flops nor placed scan flops found"
}
