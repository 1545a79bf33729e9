# Bank priority

source [file join [file dirname [info script]] edit.tcl]
eco_open
source $::env(ECO_NETS)
set engines 6
set banks 4

# Names of the base's bank grants. Synthesis keeps each grant net under the RTL's name, and the
# ECO revision's synthesized netlist has those names too. The floorplan's repair of the base can
# still take a grant's net away with its name: it merged one of two equal inverters into the
# other (engine 2 at bank 0) and removed inverter pairs (engines 2 and 5 at bank 2). The net that
# carries the grant in its true polarity then goes by another name. It takes the grant's name back
# here, before any edit, so that the layout names the same nets as for the other grants: the grant
# root when its polarity is true, or else the single inverter below the root.
proc grant_net_below {root} {
  set found {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^INV} [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend found [$pin getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: [$root getName] has [llength $found] inverters below it, not one"
  }
  return [lindex $found 0]
}

for {set bank 0} {$bank < $banks} {incr bank} {
  for {set engine 0} {$engine < $engines} {incr engine} {
    set name [eco_db_name "u_block_store.bank_grant\[[expr {$bank * $engines + $engine}]\]"]
    if {[[eco_block] findNet $name] ne "NULL"} continue
    if {[[eco_block] findInst $name] ne "NULL"} {
      error "eco: a cell is named $name"
    }
    set roots $eco_match(grant,$bank,$engine)
    set true_roots [lsearch -all -inline -index 1 $roots 1]
    if {[llength $true_roots] > 1} {
      error "eco: the grant of engine $engine at bank $bank has [llength $true_roots] roots of true polarity"
    } elseif {[llength $true_roots] == 1} {
      set net [[eco_block] findNet [eco_db_name [lindex $true_roots 0 0]]]
    } elseif {[llength $roots] == 1} {
      set net [grant_net_below [[eco_block] findNet [eco_db_name [lindex $roots 0 0]]]]
    } else {
      error "eco: the grant of engine $engine at bank $bank has [llength $roots] roots, none of true polarity"
    }
    set old [eco_plain_name [$net getName]]
    $net rename $name
    foreach key [array names eco_match] {
      set eco_match($key) [lmap item $eco_match($key) {
        expr {[lindex $item 0] eq $old ? [list [eco_plain_name $name] [lindex $item 1]] : $item}
      }]
    }
    puts "eco: the net $old carries the grant of engine $engine at bank $bank and takes its name [eco_plain_name $name]"
  }
}

# Nearest of the matched nets of a function with the polarity asked for, or an inverter of the
# nearest one with the other polarity
proc matched_net {key polarity point} {
  global eco_match
  foreach wanted [list $polarity [expr {!$polarity}]] {
    set best ""
    foreach item $eco_match($key) {
      lassign $item name net_polarity
      if {$net_polarity != $wanted} continue
      set net [[eco_block] findNet [eco_db_name $name]]
      set distance [eco_distance [eco_driver_place $net] $point]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    if {$best eq ""} continue
    if {$wanted == $polarity} {
      return [lindex $best 1]
    }
    set label bank_priority_[string map {, _} $key]_inverter
    set output [eco_net ${label}_net]
    eco_add $label INVx1_ASAP7_75t_R [list A [lindex $best 1] Y $output]
    return $output
  }
  error "eco: no net carries $key"
}

# Complement of a net from an inverter of the given name, added when first asked for
proc flipped {net inverter} {
  set inst [[eco_block] findInst $inverter]
  if {$inst ne "NULL"} {
    return [eco_pin_net $inst Y]
  }
  set output [eco_net ${inverter}_net]
  eco_add $inverter INVx1_ASAP7_75t_R [list A $net Y $output]
  return $output
}

# Driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driver"
}

# Root net above a net through buffers and inverters, with the number of inversions modulo 2, or
# an empty list when logic comes first
proc root_above {net root_nets} {
  set parity 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[lsearch -exact $root_nets $net] >= 0} {
      return [list $net $parity]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^INV} $master]} {
      set parity [expr {!$parity}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return {}
    }
    set net [eco_pin_net $driver A]
  }
  return {}
}

# Give each engine a busy flag in a register of its own: the block of the read slot held at the
# next edge, from the D pins of the buffer's filled and read-slot bits, or that block in its lane's
# second return register at the next edge, from the register's D pin. Only the read slot's lane
# can return that block, because each lane fills its slots in order. The lane goes into a register
# beside the flag, so that the empty flag beside the arbiters comes from registers alone.
set depth 6
set lanes 2
set empty {}
set busy_registers {}
for {set engine 0} {$engine < $engines} {incr engine} {
  set out "g_engine\[$engine\].u_out"
  set held {}
  set read {}
  for {set slot 0} {$slot < $depth} {incr slot} {
    lappend held [eco_pin_net [eco_register $out.filled\[$slot\]] D]
    lappend read [eco_pin_net [eco_register $out.read_slot\[$slot\]] D]
  }
  set returning {}
  set granted {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set port [expr {$engine * $lanes + $lane}]
    lappend returning [eco_pin_net [eco_register u_block_store.port_fill_valid\[$port\]] D]
    lappend granted [eco_pin_net [eco_register u_block_store.granted\[$port\]] QN]
  }
  set prefix bank_priority_busy_${engine}

  # Lane of the read slot at the next edge, in both polarities
  set odd [eco_net ${prefix}_odd_net]
  set even [eco_net ${prefix}_even_net]
  eco_add ${prefix}_odd OR3x1_ASAP7_75t_R [list A [lindex $read 1] B [lindex $read 3] C [lindex $read 5] Y $odd]
  eco_add ${prefix}_even NOR3x1_ASAP7_75t_R [list A [lindex $read 1] B [lindex $read 3] C [lindex $read 5] Y $even]

  # Read slot's block held, in each half of the buffer, or returning in its lane
  set low [eco_net ${prefix}_low_net]
  set high [eco_net ${prefix}_high_net]
  set returns [eco_net ${prefix}_return_net]
  set busy [eco_net ${prefix}_net]
  eco_add ${prefix}_low AO222x2_ASAP7_75t_R [list A1 [lindex $held 0] A2 [lindex $read 0] \
    B1 [lindex $held 1] B2 [lindex $read 1] C1 [lindex $held 2] C2 [lindex $read 2] Y $low]
  eco_add ${prefix}_high AO222x2_ASAP7_75t_R [list A1 [lindex $held 3] A2 [lindex $read 3] \
    B1 [lindex $held 4] B2 [lindex $read 4] C1 [lindex $held 5] C2 [lindex $read 5] Y $high]
  eco_add ${prefix}_return AO22x1_ASAP7_75t_R [list A1 [lindex $returning 0] A2 $even \
    B1 [lindex $returning 1] B2 $odd Y $returns]
  eco_add $prefix OR3x1_ASAP7_75t_R [list A $low B $high C $returns Y $busy]

  set added [eco_add_registers [list [list "prefetch_busy\[$engine\]" DFFHQNx1_ASAP7_75t_L clk] \
    [list "prefetch_lane\[$engine\]" DFFHQNx1_ASAP7_75t_L clk]] u_block_store.]
  set busy_flop [lindex [lindex $added 0] 0]
  set lane_flop [lindex [lindex $added 1] 0]
  eco_connect $busy_flop D $busy
  eco_connect $lane_flop D $odd
  lappend busy_registers {*}$added

  # Empty: not busy, and the read slot's lane not granted in the last cycle
  set lane [eco_net ${prefix}_lane_net]
  eco_add ${prefix}_lane INVx1_ASAP7_75t_R [list A [eco_pin_net $lane_flop QN] Y $lane]
  lappend empty [eco_net bank_priority_empty_${engine}_net]
  eco_add bank_priority_empty_$engine OA221x2_ASAP7_75t_R [list \
    A1 [lindex $granted 0] A2 $lane B1 [lindex $granted 1] B2 [eco_pin_net $lane_flop QN] \
    C [eco_pin_net $busy_flop QN] Y [lindex $empty end]]
}

# Gates below a grant that the floorplan's repair of the base formed from the grant's own terms
# (match_nets.py lists them). The mask below moves the loads of the grant's net, which such a gate
# does not read, so it would go on granting from the base round robin alone. Each is built again
# as the synthesized netlist has it, on the grant's net, and the remapped gates that then drive
# nothing are removed.
proc grant_net {bank engine polarity} {
  global eco_match
  set roots $eco_match(grant,$bank,$engine)
  foreach item $roots {
    lassign $item name net_polarity
    if {$net_polarity == $polarity} {
      return [[eco_block] findNet [eco_db_name $name]]
    }
  }
  set root [[eco_block] findNet [eco_db_name [lindex $roots 0 0]]]
  return [flipped $root bank_priority_b${bank}_grant_${engine}_flip]
}

proc remove_dead {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  set removed 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    eco_touch $net
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getType] eq "CORE" && ![[$driver getMaster] isSequential] && ![$driver isDoNotTouch]} {
          incr removed [remove_dead $driver]
        }
        break
      }
    }
  }
  return $removed
}

for {set bank 0} {$bank < $banks} {incr bank} {
  for {set engine 0} {$engine < $engines} {incr engine} {
    set index 0
    foreach item $eco_restore(grant,$bank,$engine) {
      lassign $item output master pins
      set net [[eco_block] findNet [eco_db_name $output]]
      set old ""
      if {$net eq "NULL"} {
        # A gate that the remapped ones had absorbed
        set net [eco_net [eco_db_name $output]]
      } else {
        set old [net_driver $net]
      }
      set connections {}
      set output_pin ""
      foreach {pin value} $pins {
        if {$value eq $output} {
          set output_pin $pin
        } elseif {[regexp {^grant:([01])$} $value -> polarity]} {
          lappend connections $pin [grant_net $bank $engine $polarity]
        } else {
          set input [[eco_block] findNet [eco_db_name $value]]
          if {$input eq "NULL"} {
            error "eco: no net $value for the rebuilt $output"
          }
          lappend connections $pin $input
        }
      }
      set name bank_priority_b${bank}_restore_${engine}_$index
      if {$old eq ""} {
        eco_add $name $master [concat $connections [list $output_pin $net]]
        puts "eco: bank $bank engine $engine: $output added as $master"
      } else {
        set old_master [[$old getMaster] getName]
        foreach iterm [$old getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
            eco_touch $net
            $iterm disconnect
          }
        }
        eco_add $name $master [concat $connections [list $output_pin $net]]
        set removed [remove_dead $old]
        puts "eco: bank $bank engine $engine: $output rebuilt as $master on the grant; $old_master and [expr {$removed - 1}] more remapped gates removed"
      }
      incr index
    }
  }
}

source $::env(ECO_PATCH)
set registers $busy_registers
for {set bank 0} {$bank < $banks} {incr bank} {
  set prefix bank_priority_b${bank}_
  set point [eco_centre [eco_inst "u_block_store.g_bank\[$bank\].u_arbiter.u_pointer_gate.u_icg"]]

  # Add the urgent round robin of the bank from its patch module
  set reset [eco_register_net [[eco_register {u_reset.stages[1]}] getName] QN $point 1]
  set ports [dict create core_rst_n $reset hold [matched_net hold,$bank 1 $point]]
  for {set engine 0} {$engine < $engines} {incr engine} {
    dict set ports request\[$engine\] [matched_net request,$bank,$engine 1 $point]
    dict set ports empty\[$engine\] [lindex $empty $engine]
  }
  lassign [eco_add_cones $prefix "u_block_store.g_bank\[$bank\].u_urgent." $ports] bank_registers outputs
  lappend registers {*}$bank_registers

  # Form the bank's any-urgent flag in two levels beside the arbiter, and its complement too. The
  # requests come late in the cycle, and the patch module's own form of it took five.
  set pairs {}
  for {set engine 0} {$engine < $engines} {incr engine 2} {
    set next [expr {$engine + 1}]
    lappend pairs [eco_net ${prefix}urgent_pair_${engine}_n]
    eco_add ${prefix}urgent_pair_$engine AOI22x1_ASAP7_75t_R [list \
      A1 [dict get $ports request\[$engine\]] A2 [dict get $ports empty\[$engine\]] \
      B1 [dict get $ports request\[$next\]] B2 [dict get $ports empty\[$next\]] Y [lindex $pairs end]]
  }
  set any [eco_net ${prefix}any]
  set any_n [eco_net ${prefix}any_n]
  eco_add ${prefix}any_nand NAND3x1_ASAP7_75t_R [list A [lindex $pairs 0] B [lindex $pairs 1] C [lindex $pairs 2] Y $any]
  eco_add ${prefix}any_and AND3x2_ASAP7_75t_R [list A [lindex $pairs 0] B [lindex $pairs 1] C [lindex $pairs 2] Y $any_n]

  # Grant the urgent engine, or the base round robin's choice when no engine is urgent. The base
  # pointer must see only its own grants, so its loads take the masked grant.
  for {set engine 0} {$engine < $engines} {incr engine} {
    set urgent [dict get $outputs grant\[$engine\]]
    set roots {}
    foreach item $eco_match(grant,$bank,$engine) {
      lassign $item name polarity
      lappend roots [list [[eco_block] findNet [eco_db_name $name]] $polarity]
    }
    set root_nets [lmap root $roots {lindex $root 0}]

    # Find the root above each pin of the base pointer before any load moves
    set pointer_pins {}
    foreach item $eco_pointer_pins(grant,$bank,$engine) {
      lassign $item inst pin pin_polarity
      set above [root_above [eco_pin_net [eco_inst $inst] $pin] $root_nets]
      if {$above eq ""} {
        error "eco: $inst/$pin of the pointer of bank $bank hangs below no grant root of engine $engine"
      }
      lappend pointer_pins [list $inst $pin $pin_polarity [lindex $above 0]]
    }

    # Repair can leave a second root, such as a NAND of the first with another net. Such a root
    # follows the first once the first's loads move, so only the others are masked.
    set independent {}
    set derived {}
    foreach root $roots {
      lassign $root net polarity
      set from {}
      foreach pin [[net_driver $net] getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        set above [root_above [$pin getNet] $root_nets]
        if {$above ne "" && [lindex $above 0] ne $net} {
          lappend from [list [[$pin getMTerm] getName] [lindex $above 1]]
        }
      }
      if {$from eq ""} {
        lappend independent $root
      } else {
        lappend derived [list $net $polarity $from]
      }
    }
    if {$independent eq ""} {
      error "eco: every grant root of engine $engine at bank $bank reads another"
    }

    # Mask each independent root and move its loads, buffers and derived roots included
    set index 0
    foreach root $independent {
      lassign $root base polarity
      set loads [eco_functional_loads $base]
      set suffix [expr {$index == 0 ? "" : "_$index"}]
      set granted [eco_net ${prefix}grant_${engine}${suffix}_net]
      if {$polarity} {
        eco_add ${prefix}grant_${engine}${suffix} AO21x2_ASAP7_75t_R [list A1 $base A2 $any_n B $urgent Y $granted]
      } else {
        set urgent_n [eco_net ${prefix}urgent_n_${engine}${suffix}]
        eco_add ${prefix}urgent_inverter_${engine}${suffix} INVx1_ASAP7_75t_R [list A $urgent Y $urgent_n]
        eco_add ${prefix}grant_${engine}${suffix} OA21x2_ASAP7_75t_R [list A1 $base A2 $any B $urgent_n Y $granted]
      }
      foreach iterm $loads {
        eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $granted
      }
      incr index
    }

    # The base pointer's grant, from the first independent root, in both polarities
    lassign [lindex $independent 0] base polarity
    set rest [eco_net ${prefix}rest_${engine}_net]
    if {$polarity} {
      eco_add ${prefix}rest_$engine AND2x2_ASAP7_75t_R [list A $base B $any_n Y $rest]
    } else {
      eco_add ${prefix}rest_$engine OR2x2_ASAP7_75t_R [list A $base B $any Y $rest]
    }
    set pointer_net($base) [list $rest ${prefix}rest_inverter_$engine $polarity]

    # Give each derived root a copy of its driver on the pointer's grant, for the pointer's pins
    # below it
    set index 0
    foreach root $derived {
      lassign $root net net_polarity from
      set driver [net_driver $net]
      set copy [eco_net ${prefix}rest_${engine}_derived_${index}_net]
      set pins {}
      foreach pin [$driver getITerms] {
        set name [[$pin getMTerm] getName]
        if {[$pin isOutputSignal]} {
          lappend pins $name $copy
        } elseif {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set taken [lsearch -index 0 -inline $from $name]
          if {$taken eq ""} {
            lappend pins $name [$pin getNet]
          } else {
            lappend pins $name [expr {[lindex $taken 1] ? [flipped $rest ${prefix}rest_inverter_$engine] : $rest}]
          }
        }
      }
      eco_add ${prefix}rest_${engine}_derived_$index [[$driver getMaster] getName] $pins
      set pointer_net($net) [list $copy ${prefix}rest_inverter_${engine}_derived_$index $net_polarity]
      incr index
    }

    # Move the base pointer's pins onto the pointer's grant below their root
    set moved 0
    foreach item $pointer_pins {
      lassign $item inst pin pin_polarity root_net
      lassign $pointer_net($root_net) same inverter root_polarity
      if {$pin_polarity == $root_polarity} {
        eco_connect [eco_inst $inst] $pin $same
      } else {
        eco_connect [eco_inst $inst] $pin [flipped $same $inverter]
      }
      incr moved
    }
    puts "eco: bank $bank engine $engine: [llength $independent] roots masked, [llength $derived] derived, $moved loads moved to the base pointer's grant"
    array unset pointer_net
  }

  # Let the base pointer move only when no engine is urgent, or in reset
  set gate [eco_inst "u_block_store.g_bank\[$bank\].u_arbiter.u_pointer_gate.u_icg"]
  set enable [eco_pin_net $gate ENA]
  set quiet [eco_net ${prefix}pointer_quiet_net]
  set moves [eco_net ${prefix}pointer_enable_net]
  eco_add ${prefix}pointer_quiet NAND2x1_ASAP7_75t_R [list A $any B $reset Y $quiet]
  eco_add ${prefix}pointer_enable AND2x2_ASAP7_75t_R [list A $enable B $quiet Y $moves]
  eco_connect $gate ENA $moves
}

# Place the new cells, clock and stitch the new flops, and route
eco_place $eco_added
eco_hook_registers $registers
eco_close
