# Timing and parasitic views of one corner

set corner $::env(VIEW_CORNER)
set out $::env(VIEWS_DIR)

# Read this corner's libraries alone, then the final layout
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Constrain with the trees built, from the SDC without driving cells, which the model would
# otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract the routed layout. The kit has one set of rules, so both corners get the same wires.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $out/srr_$corner.spef
read_spef $out/srr_$corner.spef
puts "views: wrote $out/srr_$corner.spef"

# Write the timing model without the clock's source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name srr_$corner -cell_name srr $out/srr_$corner.lib
puts "views: wrote $out/srr_$corner.lib"
report_worst_slack -max
report_worst_slack -min
