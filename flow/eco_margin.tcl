# Setup margin of the bank-grant paths

# The second ECO puts an urgent arbiter between the engines' fetch requests and the bank grants,
# about five gate levels at the slow corner. Each repair of the base therefore times these paths
# against a cycle shortened by ECO_GRANT_MARGIN, and gives the full cycle back afterwards, so
# that the written constraints and sign-off keep the clock alone. The paths start at the walks'
# fetch registers and at the dictionary's candidate registers, whose read of a bank holds its
# arbiter.
proc eco_grant_paths {} {
  set from [get_cells {g_engine*.u_walk.fetch_valid* g_engine*.u_walk.g_lane*.version* u_dictionary.s3_candidate_q*}]
  set to [concat \
    [get_cells {u_block_store.granted* g_engine*.u_out.reserve_slot* g_engine*.u_out.held* g_engine*.u_walk.fetch_valid* g_engine*.u_walk.stage_*}] \
    [get_pins {u_block_store.g_bank*.u_*.u_macro/addr_in* u_block_store.g_bank*.u_*.u_macro/ce_in}]]
  return [list $from $to]
}

proc eco_grant_tighten {} {
  lassign [eco_grant_paths] from to
  set period [get_property [get_clocks clk] period]
  set_max_delay [expr {$period - $::env(ECO_GRANT_MARGIN)}] -from $from -to $to
  puts "eco margin: bank-grant paths timed at [expr {$period - $::env(ECO_GRANT_MARGIN)}] ps"
}

proc eco_grant_release {} {
  lassign [eco_grant_paths] from to
  unset_path_exceptions -from $from -to $to
}
