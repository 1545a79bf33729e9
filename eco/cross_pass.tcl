# Cross-pass references

source [file join [file dirname [info script]] edit.tcl]
eco_open

# Add the span register under the names that synthesis of the changed RTL gives it
source $::env(ECO_REGISTERS)
set registers [eco_add_registers $eco_registers ""]

# Add the patch: the span's next value and the window check of S4, on the registers' outputs
proc output_of {name} {
  return [eco_pin_net [eco_register $name] QN]
}
set dictionary u_dictionary
set valid [eco_pin_net [eco_register $dictionary.s5_candidate_valid_q] D]
set point [eco_centre [eco_register $dictionary.s5_candidate_valid_q]]
set ports [dict create \
  reset [eco_register_net [[eco_register {u_reset.stages[1]}] getName] QN $point] \
  allocated_n [output_of "$dictionary.recent_allocated_q\[1\]"] \
  match_n [output_of $dictionary.s4_version_match_q] \
  candidate_valid $valid]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set ports base_n\[$bit\] [eco_register_net [[eco_register "u_capture.pass_base_version\[$bit\]"] getName] QN $point]
  dict set ports next_n\[$bit\] [output_of "$dictionary.next_q\[$bit\]"]
  dict set ports candidate_n\[$bit\] [output_of "$dictionary.s4_candidate_q\[$bit\]"]
  dict set ports span_n\[$bit\] [output_of "$dictionary.live_span_q\[$bit\]"]
}
source $::env(ECO_PATCH)
lassign [eco_add_cones cross_pass_ "" $ports] - outputs
for {set bit 0} {$bit < 10} {incr bit} {
  eco_connect [eco_register "$dictionary.live_span_q\[$bit\]"] D [dict get $outputs span_d\[$bit\]]
}
eco_connect [eco_register $dictionary.s5_candidate_valid_q] D [dict get $outputs candidate_valid_d]

# Take the candidate in S5 as valid also when the lookup ahead has just allocated it. The flop
# holds the complement, so the gate passes ~(valid | allocated & match) to the flop's loads.
set valid_n [output_of $dictionary.s5_candidate_valid_q]
set loads [eco_functional_loads $valid_n]
set decided_n [eco_net cross_pass_candidate_valid_n]
eco_add cross_pass_candidate_valid OA21x2_ASAP7_75t_R [list \
  A1 [output_of "$dictionary.recent_allocated_q\[1\]"] A2 [output_of "$dictionary.s5_version_match_q\[1\]"] \
  B $valid_n Y $decided_n]
foreach iterm $loads {
  eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $decided_n
}
puts "eco: [llength $loads] loads of the S5 candidate valid moved behind the allocation check"

# Place the new cells, clock and stitch the new flops, and route
eco_place $eco_added
eco_hook_registers $registers
eco_close
