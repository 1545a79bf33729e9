# Timing repair on the routed layout

# Repair setup, hold and the slew and load limits on extracted wires, with the margins of the
# earlier repairs. The routed clock trunks of wide gated registers ran longer than the global routes
# foretold, which cost their scan inputs up to 14 ps of hold.
set_propagated_clock [all_clocks]

# Bar the flow's cells here too, since the route stage sets no bar and the repair swapped a flop to RVT
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source [file join [file dirname [info script]] .. flow eco_margin.tcl]
eco_grant_tighten
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $rules]
eco_grant_release

# Extract again and report the slack after the repair
extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
report_tns

# Report the ECO path groups
source [file join [file dirname [info script]] .. flow eco_groups.tcl]
