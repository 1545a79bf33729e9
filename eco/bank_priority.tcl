# Bank priority

source [file join [file dirname [info script]] edit.tcl]
eco_open
source $::env(ECO_NETS)
set engines 6
set banks 4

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

# Give each engine's prefetch buffer an empty flag, (used == 0) & ~reserve, beside its output unit
set empty {}
for {set engine 0} {$engine < $engines} {incr engine} {
  set out "g_engine\[$engine\].u_out"
  lappend empty [eco_net bank_priority_empty_${engine}_net]
  eco_add bank_priority_empty_$engine AND4x1_ASAP7_75t_R [list \
    A [eco_pin_net [eco_register $out.used\[0\]] QN] B [eco_pin_net [eco_register $out.used\[1\]] QN] \
    C [eco_pin_net [eco_register $out.used\[2\]] QN] D [eco_pin_net [eco_register $out.reserve] QN] \
    Y [lindex $empty end]]
}

source $::env(ECO_PATCH)
set registers {}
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
  set any [dict get $outputs any]
  set any_n [eco_net ${prefix}any_n]
  eco_add ${prefix}any_inverter INVx1_ASAP7_75t_R [list A $any Y $any_n]

  # Grant the urgent engine, or the base round robin's choice when no engine is urgent. The base
  # pointer must see only its own grants, so its loads take the masked grant.
  for {set engine 0} {$engine < $engines} {incr engine} {
    set urgent [dict get $outputs grant\[$engine\]]
    set roots {}
    foreach item $eco_match(grant,$bank,$engine) {
      lassign $item name polarity
      lappend roots [list [[eco_block] findNet [eco_db_name $name]] $polarity]
    }

    # Mask each root of the base grant. Repair can leave a second root, such as a NAND of the
    # first with a request, so a load that drives another root keeps the base grant.
    set root_nets [lmap root $roots {lindex $root 0}]
    set index 0
    foreach root $roots {
      lassign $root base polarity
      set loads {}
      foreach iterm [eco_functional_loads $base] {
        set drives_root 0
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [lsearch -exact $root_nets [$output getNet]] >= 0} {
            set drives_root 1
          }
        }
        if {!$drives_root} {
          lappend loads $iterm
        }
      }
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

    # The base pointer's grant, from the first root
    lassign [lindex $roots 0] base polarity
    set rest [eco_net ${prefix}rest_${engine}_net]
    if {$polarity} {
      eco_add ${prefix}rest_$engine AND2x2_ASAP7_75t_R [list A $base B $any_n Y $rest]
    } else {
      eco_add ${prefix}rest_$engine OR2x2_ASAP7_75t_R [list A $base B $any Y $rest]
    }
    set moved 0
    foreach item $eco_pointer_pins(grant,$bank,$engine) {
      lassign $item inst pin pin_polarity
      if {$pin_polarity != $polarity} {
        set rest_flipped [eco_net ${prefix}rest_flipped_$engine]
        if {[[eco_block] findInst ${prefix}rest_inverter_$engine] eq "NULL"} {
          eco_add ${prefix}rest_inverter_$engine INVx1_ASAP7_75t_R [list A $rest Y $rest_flipped]
        }
        eco_connect [eco_inst $inst] $pin $rest_flipped
      } else {
        eco_connect [eco_inst $inst] $pin $rest
      }
      incr moved
    }
    puts "eco: bank $bank engine $engine: [llength $roots] roots, $moved loads moved to the base pointer's grant"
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
