# Timing repair on the routed layout

# Repair setup, hold and the slew and load limits on extracted wires, with the margins of the
# earlier repairs. The routed clock trunks of wide gated registers ran longer than the global routes
# foretold, which cost their scan inputs up to 14 ps of hold.
set_propagated_clock [all_clocks]

# Bar the flow's cells here too, since the route stage sets no bar and the repair swapped a flop to RVT
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Choose the port budgets' reference registers again on the routed and extracted clock tree, as
# sign-off does. The constraints carried from the tree build name the registers chosen then, and
# one of them arrived 22 ps after the routed mean, which left an input's hold 0.2 ps short.
extract_parasitics -ext_model_file $rules
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Hold data slews 10 ps under the cells' limit of 320 ps, because sign-off read a routed pin
# 0.7 ps over the limit that the flow read it at. The clock trees keep their own limit.
set_max_transition -data_path 310 [all_clocks]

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
