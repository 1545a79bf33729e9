# Setup repair after placement

# Repair setup with ideal clocks before the trees, so that the reset and port nets that cross the
# die get their repeaters while the detailed placement that follows can still make room for them.
# The pass-through paths are left to the repair after the trees: their wires cross the macro field,
# where no repeater can stand, and repeaters placed there now are moved far by legalization
# (placed slack -74.4 ps against +101.8 ps without this repair).
estimate_parasitics -placement
set_false_path -from [get_clocks fabric_clk]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
unset_path_exceptions -from [get_clocks fabric_clk]
report_worst_slack -max
