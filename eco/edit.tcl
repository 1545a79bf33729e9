# ECO edits on a routed layout

set eco_touched [dict create]
set eco_added {}
set eco_spacers_removed 0

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# The database keeps the brackets of names escaped, the netlists and the chain file do not
proc eco_db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc eco_plain_name {name} {
  return [string map [list "\\" ""] $name]
}

proc eco_inst {name} {
  set inst [[eco_block] findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set eco_touched [$net getName] 1
  }
}

# A net and a cell of one name stop the netlist readers of sign-off, so neither may take the
# other's name
proc eco_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    if {[[eco_block] findInst $name] ne "NULL"} {
      error "eco: a cell is named $name already"
    }
    set net [odb::dbNet_create [eco_block] $name]
  }
  return $net
}

# Connect a pin to a net, taking it off the net that it was on
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  eco_touch [$iterm getNet]
  # The base keeps the nets that an ECO edits, such as the bank grants, from its repairs
  foreach kept [list [$iterm getNet] $net] {
    if {$kept ne "NULL" && [$kept isDoNotTouch]} {
      $kept setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Add a cell with its pins on the nets given
proc eco_add {name master pins} {
  global eco_added
  if {[[eco_block] findInst $name] ne "NULL" || [[eco_block] findNet $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  set inst [odb::dbInst_create [eco_block] [eco_master $master] $name]
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
  lappend eco_added $inst
  return $inst
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Location of the driver of a net, or of its port
proc eco_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_centre [$iterm getInst]]
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

# Output net of a register, or the net of one of its buffers that lies nearest to a point, so
# that the new loads slow the register's own paths no more than they must. With invert set, the
# net must carry the complement, behind an odd number of inverters.
proc eco_register_net {name pin point {invert 0}} {
  set net [eco_pin_net [eco_inst $name] $pin]
  set best ""
  set best_distance ""
  if {!$invert} {
    set best $net
    set best_distance [eco_distance [eco_centre [eco_inst $name]] $point]
  }
  set nets [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $nets]} {
    lassign [lindex $nets 0] current parity
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [$inst isDoNotTouch]} continue
      if {[string match BUF* $master]} {
        set next_parity $parity
      } elseif {[string match INV* $master]} {
        set next_parity [expr {!$parity}]
      } else {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || [dict exists $seen [$output getName]]} continue
      dict set seen [$output getName] 1
      set distance [eco_distance [eco_centre $inst] $point]
      if {$next_parity == $invert && ($best eq "" || $distance < $best_distance)} {
        set best $output
        set best_distance $distance
      }
      lappend nets [list $output $next_parity]
    }
  }
  if {$best eq ""} {
    error "eco: no net of $name/$pin carries the polarity asked for"
  }
  return $best
}

# Clock port behind a clock pin, or the clock gate in between
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate [$driver getName]"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Clock leaf for a new register: of the leaves of the clock within LEAF_REACH of the nearest one,
# the one with the fewest sinks. A leaf that takes many new flops slows its edge and its clock
# arrives later, which cost the hold margin of its old flops, so the new flops are spread by load.
set eco_leaf_reach 20.0

proc eco_clock_leaf {clock point} {
  global eco_leaf_reach
  set roots [dict create]
  set distances [dict create]
  set nets [dict create]
  foreach inst [[eco_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $roots $name]} {
      dict set roots $name [eco_clock_root $net]
    }
    if {[dict get $roots $name] ne $clock} continue
    set distance [eco_distance [eco_centre $inst] $point]
    if {![dict exists $distances $name] || $distance < [dict get $distances $name]} {
      dict set distances $name $distance
      dict set nets $name $net
    }
  }
  if {[dict size $distances] == 0} {
    error "eco: no register on $clock"
  }

  # Nearest leaf, then the least loaded one within reach of it
  set nearest [lindex [lsort -real [dict values $distances]] 0]
  set reach [expr {$nearest + $eco_leaf_reach * [[eco_block] getDbUnitsPerMicron]}]
  set best ""
  foreach name [dict keys $distances] {
    set distance [dict get $distances $name]
    if {$distance > $reach} continue
    set sinks [expr {[llength [[dict get $nets $name] getITerms]] - 1}]
    if {$best eq "" || $sinks < $best_sinks || ($sinks == $best_sinks && $distance < $best_distance)} {
      set best [dict get $nets $name]
      set best_sinks $sinks
      set best_distance $distance
    }
  }
  return $best
}

# Scan twin of a flop master
proc eco_scan_master {name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> size flavour]} {
    error "eco: $name has no scan twin"
  }
  return SDFHx${size}_ASAP7_75t_$flavour
}

# Scan chains, as the stitch step describes them
proc eco_read_chains {path} {
  global eco_chains eco_chain_header
  set eco_chains {}
  set eco_chain_header {}
  set chain -1
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)} $line -> chain clock in out length]} {
      lappend eco_chain_header [list $clock $in $out]
      lappend eco_chains {}
    } elseif {[string match "  *" $line]} {
      lset eco_chains $chain [concat [lindex $eco_chains $chain] [list [string trim $line]]]
    }
  }
  close $file
  puts "eco: read [llength $eco_chains] scan chains from $path"
}

proc eco_write_chains {path} {
  global eco_chains eco_chain_header
  set file [open $path w]
  puts $file "# Each flop is an SDFH, whose QN drives the next scan input, so every stage inverts."
  set chain 0
  foreach members $eco_chains header $eco_chain_header {
    lassign $header clock in out
    puts $file "chain $chain clock $clock in $in out $out length [llength $members]"
    foreach member $members {
      puts $file "  $member"
    }
    incr chain
  }
  close $file
  puts "eco: wrote the scan chains to $path"
}

# Put a new flop into a chain of its clock, in front of the nearest flop that shares its clock
# leaf, or of the nearest one if no flop on that leaf has a flop before it. The new flop takes
# over the shift net of that flop, with any hold buffers on it, and the flop shifts from the new
# one, whose clock arrives with its own.
proc eco_scan_insert {inst clock} {
  global eco_chains eco_chain_header
  set point [eco_centre $inst]
  set leaf [eco_pin_net $inst CLK]
  set best ""
  for {set chain 0} {$chain < [llength $eco_chains]} {incr chain} {
    if {[lindex $eco_chain_header $chain 0] ne $clock} continue
    set members [lindex $eco_chains $chain]
    for {set position 1} {$position < [llength $members]} {incr position} {
      set member [[eco_block] findInst [eco_db_name [lindex $members $position]]]
      if {$member eq "NULL"} continue
      set shared [expr {[eco_pin_net $member CLK] eq $leaf ? 0 : 1}]
      set distance [eco_distance [eco_centre $member] $point]
      if {$best eq "" || $shared < [lindex $best 0] || ($shared == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $shared $distance $chain $position $member]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain on $clock"
  }
  lassign $best shared distance chain position next
  set members [lindex $eco_chains $chain]
  set link [eco_pin_net $next SI]
  eco_connect $inst SI $link
  eco_connect $inst SE [eco_pin_net $next SE]
  eco_connect $next SI [eco_pin_net $inst QN]
  lset eco_chains $chain [linsert $members $position [eco_plain_name [$inst getName]]]
  puts [format "eco: %s joins scan chain %d before %s, %.1f um away%s" [$inst getName] $chain [$next getName] \
    [expr {double($distance) / [[eco_block] getDbUnitsPerMicron]}] [expr {$shared ? "" : ", on its clock leaf"}]]
}

# Add registers that synthesis of the changed RTL names, as scan flops, each with its output on a
# net of its own. Returns them with their clocks.
proc eco_add_registers {registers prefix} {
  set added {}
  foreach register $registers {
    lassign $register name master clock
    set inst [odb::dbInst_create [eco_block] [eco_master [eco_scan_master $master]] [eco_db_name $prefix$name]]
    lappend ::eco_added $inst
    eco_connect $inst QN [eco_net "[regsub -all {\W} $prefix$name {}]_q"]
    lappend added [list $inst $clock]
  }
  return $added
}

# Add the cones that cones.py wrote, naming the new cells and nets with a prefix and the new
# registers with a prefix of their own. New registers become scan flops. A source register
# connects by its output or a buffer of it near the cone, a source port of a patch module by the
# net that the caller maps it to, and each end register pin takes its new logic. Returns the new
# registers with their clocks and the nets of the patch's output ports.
proc eco_add_cones {prefix register_prefix {ports {}}} {
  global eco_registers eco_cells eco_sources eco_ends
  set block [eco_block]

  # Centre of the cone's existing ends and mapped ports, for the choice of source nets
  set xs {}
  set ys {}
  foreach end $eco_ends {
    lassign $end kind name
    if {$kind ne "register"} continue
    set inst [$block findInst [eco_db_name $register_prefix$name]]
    if {$inst ne "NULL"} {
      lassign [eco_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  foreach net [dict values $ports] {
    set place [eco_driver_place $net]
    if {$place ne ""} {
      lappend xs [lindex $place 0]
      lappend ys [lindex $place 1]
    }
  }
  set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

  set new_registers [eco_add_registers $eco_registers $register_prefix]
  set created [dict create]
  foreach register $eco_registers item $new_registers {
    dict set created [lindex $register 0] [lindex $item 0]
  }

  # Resolve the source nets
  set resolved [dict create]
  foreach source $eco_sources {
    lassign $source net_name kind name pin
    if {$kind eq "port"} {
      if {![dict exists $ports $name]} {
        error "eco: the patch port $name has no net"
      }
      set net [dict get $ports $name]
    } elseif {[dict exists $created $name]} {
      set net [eco_pin_net [dict get $created $name] $pin]
    } else {
      set net [eco_register_net $register_prefix$name $pin $point]
    }
    dict set resolved $net_name $net
  }

  foreach cell $eco_cells {
    lassign $cell name master pins
    set mapped {}
    foreach {pin net_name} $pins {
      lappend mapped $pin [expr {[dict exists $resolved $net_name] ? [dict get $resolved $net_name] : [eco_net $prefix$net_name]}]
    }
    eco_add $prefix$name $master $mapped
  }

  set outputs [dict create]
  foreach end $eco_ends {
    lassign $end kind name pin net_name
    set net [expr {[dict exists $resolved $net_name] ? [dict get $resolved $net_name] : [eco_net $prefix$net_name]}]
    if {$kind eq "port"} {
      dict set outputs $name $net
    } else {
      eco_connect [eco_inst $register_prefix$name] $pin $net
    }
  }
  return [list $new_registers $outputs]
}

# Give each new register a clock leaf, a scan enable and a place in a chain, once it is placed
proc eco_hook_registers {new_registers} {
  foreach item $new_registers {
    lassign $item inst clock
    set leaf [eco_clock_leaf $clock [eco_centre $inst]]
    eco_connect $inst CLK $leaf
    puts [format "eco: %s on clock leaf %s, %d sinks" [$inst getName] [$leaf getName] [expr {[llength [$leaf getITerms]] - 1}]]
    eco_scan_insert $inst $clock
  }
}

# Rough place of each new cell: the mean of the cells that it connects to, the new ones taken at
# their latest place, over a few rounds
proc eco_targets {insts} {
  set targets [dict create]
  set fixed [dict create]
  foreach inst $insts {
    dict set fixed $inst 0
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $fixed $neighbour]} {
            if {![dict exists $targets $neighbour]} continue
            lassign [dict get $targets $neighbour] x y
          } else {
            lassign [eco_centre $neighbour] x y
          }
          lappend xs $x
          lappend ys $y
        }
        foreach port [$net getBTerms] {
          set box [$port getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
      if {[llength $xs]} {
        dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  return $targets
}

proc eco_is_spacer {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Fill and decap cells binned by 10 um squares, for the search of room
proc eco_spacer_bins {} {
  set bins [dict create]
  set step [expr {10 * [[eco_block] getDbUnitsPerMicron]}]
  foreach inst [[eco_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $step}] [expr {[$box yMin] / $step}]" $inst
  }
  return $bins
}

# Place the new cells legally near their targets. Fill and decap cells in a window round each
# target make room, every other cell is held, and detailed placement moves only the new cells.
# The placer does not fail where a window holds too little room: it takes the nearest free sites,
# which may lie far off (381 of 403 cells of one stage went more than 12 rows). So each cell that
# lands outside its window is placed again with a window twice as wide, while the cells that
# found their room are held.
proc eco_place {insts} {
  global eco_spacers_removed
  set block [eco_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {10 * $dbu}]
  set targets [eco_targets $insts]
  set new [dict create]
  set window [dict create]
  foreach inst $insts {
    dict set new $inst 1
    dict set window $inst 2
  }
  set windows {2 4 8 16 32}
  set pending $insts
  while {[llength $pending]} {
    set bins [eco_spacer_bins]
    foreach inst $pending {
      set half [expr {[dict get $window $inst] * $dbu}]
      lassign [dict get $targets $inst] x y
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
      for {set bin_x [expr {($x - $half) / $step}]} {$bin_x <= ($x + $half) / $step} {incr bin_x} {
        for {set bin_y [expr {($y - $half) / $step}]} {$bin_y <= ($y + $half) / $step} {incr bin_y} {
          if {![dict exists $bins "$bin_x $bin_y"]} continue
          set kept {}
          foreach spacer [dict get $bins "$bin_x $bin_y"] {
            set box [$spacer getBBox]
            if {[$box xMax] > $x - $half && [$box xMin] < $x + $half && [$box yMax] > $y - $half / 2 && [$box yMin] < $y + $half / 2} {
              odb::dbInst_destroy $spacer
              incr eco_spacers_removed
            } else {
              lappend kept $spacer
            }
          }
          dict set bins "$bin_x $bin_y" $kept
        }
      }
    }

    # Hold every cell but the ones placed in this round
    set moving [dict create]
    foreach inst $pending {
      dict set moving $inst 1
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $moving $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }

    # A cell is placed once it lies within its window; the others get a wider one
    set widest [lindex $windows end]
    set again {}
    set outside 0
    set far 0.0
    foreach inst $pending {
      set half [expr {[dict get $window $inst] * $dbu}]
      lassign [dict get $targets $inst] x y
      lassign [eco_centre $inst] cx cy
      set master [$inst getMaster]
      set dx [expr {abs($cx - $x)}]
      set dy [expr {abs($cy - $y)}]
      if {!$failed && $dx <= $half + [$master getWidth] / 2 && $dy <= $half / 2 + [$master getHeight] / 2} continue
      incr outside
      set far [expr {max($far, double($dx + $dy) / $dbu)}]
      if {[dict get $window $inst] < $widest} {
        dict set window $inst [expr {2 * [dict get $window $inst]}]
        lappend again $inst
      }
    }
    set sizes [lsort -integer -unique [lmap inst $pending {dict get $window $inst}]]
    if {$failed} {
      puts "eco: detailed placement found no room: $message"
    }
    puts [format "eco: %d of %d cells placed outside their windows (farthest %.1f um from its target), %d placed again with windows of %s um" \
      $outside [llength $pending] $far [llength $again] [join [lsort -integer -unique [lmap inst $again {dict get $window $inst}]] ", "]]
    if {![llength $again] && $outside} {
      if {$failed} {
        error "eco: no room for the new cells"
      }
      puts "eco: $outside cells found no room within $widest um of their targets and stay where the placer put them"
    }
    set pending $again
  }
  global_connect
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [dict get $window $inst]
  }
  puts "eco: placed [llength $insts] cells, windows (um: cells) [join [lmap {w n} [lsort -stride 2 -integer -index 0 $counts] {list $w: $n}] {, }], $eco_spacers_removed fill and decap cells removed"
}

# Route the changed nets: their wires go, and the router rebuilds them from the guides of the
# incremental global route
proc eco_route {} {
  global eco_touched
  set block [eco_block]
  set destroyed 0
  foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $eco_touched] nets touched, $destroyed wires taken off"
  global_route -end_incremental
  detailed_route -verbose 1
}

# Refill the gaps that the new cells left, with the fill and decap cells of the flow
proc eco_fill {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Remove cells that drive nothing any more, repeatedly, and the nets they leave
proc eco_sweep {} {
  set block [eco_block]
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
      set drives 0
      set outputs 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set drives 1
        }
      }
      if {$outputs > 0 && !$drives} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        eco_touch $net
        if {$net ne "NULL"} {
          $iterm disconnect
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed cells that drove nothing removed"
}

# Register by its name in the RTL, before the suffix that synthesis gives it
proc eco_register {name} {
  global eco_register_names
  if {![info exists eco_register_names]} {
    set eco_register_names [dict create]
    foreach inst [[eco_block] getInsts] {
      set full [eco_plain_name [$inst getName]]
      set cut [string first "\$" $full]
      if {$cut > 0} {
        dict set eco_register_names [string range $full 0 [expr {$cut - 1}]] $inst
      }
    }
  }
  if {![dict exists $eco_register_names $name]} {
    error "eco: no register $name"
  }
  return [dict get $eco_register_names $name]
}

# Loads of a net other than scan inputs, which the chains keep
proc eco_functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[eco_scan_only $iterm]} continue
    lappend loads $iterm
  }
  return $loads
}

# Tell whether an input pin serves only the scan chain: a scan input, or a buffer or inverter
# whose loads serve only the scan chain, such as a hold buffer between two chain flops
proc eco_scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {![eco_scan_only $load]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# Open the stage: both corners, the layout with the base's constraints, its scan chains and an
# incremental global route
proc eco_open {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(ECO_DB_IN)
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  eco_read_chains $::env(ECO_CHAINS_IN)
  global_route -start_incremental
}

# Close the stage: route, let the repair hook size and buffer the new logic, fill, and save the
# layout and its chains
proc eco_close {} {
  global eco_added
  eco_route
  if {[info exists ::env(ECO_REPAIR_TCL)] && $::env(ECO_REPAIR_TCL) ne ""} {
    source $::env(ECO_REPAIR_TCL)
  }
  eco_fill
  puts "eco: [llength $eco_added] cells added"
  write_db $::env(ECO_DB_OUT)
  write_def $::env(ECO_DEF_OUT)
  eco_write_chains $::env(ECO_CHAINS_OUT)
}
