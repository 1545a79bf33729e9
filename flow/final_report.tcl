# Final report settings

# Give M8 and M9 the resistance of the extraction rules. The platform leaves them at none, which
# stops the drop analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Choose the port budgets' reference registers on the routed and extracted clock tree, as the
# routed repair and sign-off do. The constraints that the flow carries name the registers of the
# tree build, against which the report read setup 20 ps lower.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# Check the flavours of the finished layout
source [file join [file dirname [info script]] flavours.tcl]
