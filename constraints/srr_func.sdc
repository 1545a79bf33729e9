# Malaga-SRR functional mode

# Core clock
create_clock -name clk -period 851 [get_ports clk]

# Fabric clock
create_clock -name fabric_clk -period 952 [get_ports fabric_clk]

# The two clocks are asynchronous but share no path, because the pass-through is the only logic on
# fabric_clk. They carry no clock groups, which would match no path, so a crossing added later is
# timed and shows.

# Uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan enable is held low in functional mode, which leaves the scan inputs of the flops and the
# test inputs of the clock gates without timing.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core clock interfaces
set outside [at_mean_arrival clk]

# Command input
set_input_delay {*}$outside -max 425 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$outside -max 425 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Tile requests
set_input_delay {*}$outside -max 340 [get_ports {tile_req_valid* tile_req_bin*}]
set_input_delay {*}$outside -min 0 [get_ports {tile_req_valid* tile_req_bin*}]
set_output_delay {*}$outside -max 340 [get_ports tile_req_ready*]
set_output_delay {*}$outside -min 0 [get_ports tile_req_ready*]

# Status stream
set_output_delay {*}$outside -max 380 [get_ports {m_status_tdata* m_status_tvalid m_status_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_status_tdata* m_status_tvalid m_status_tlast}]
set_input_delay {*}$outside -max 380 [get_ports m_status_tready]
set_input_delay {*}$outside -min 0 [get_ports m_status_tready]

# Core links
set_output_delay {*}$outside -max 460 [get_ports {m_core*_tdata* m_core*_tvalid m_core*_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_core*_tdata* m_core*_tvalid m_core*_tlast}]
set_input_delay {*}$outside -max 460 [get_ports m_core*_tready]
set_input_delay {*}$outside -min 0 [get_ports m_core*_tready]

# Reset and scan, half the period
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 425.5 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 425.5 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 425.5 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# Fabric clock interfaces
set outside [at_mean_arrival fabric_clk]

# L2 read return
set_input_delay {*}$outside -max 430 [get_ports {l2_in_data* l2_in_tag* l2_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {l2_in_data* l2_in_tag* l2_in_valid}]
set_output_delay {*}$outside -max 430 [get_ports {l2_out_data* l2_out_tag* l2_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {l2_out_data* l2_out_tag* l2_out_valid}]

# Fabric reset and the two fabric scan chains, half the period
set_input_delay {*}$outside -max 476 [get_ports {fabric_rst_n scan_in[16] scan_in[17]}]
set_input_delay {*}$outside -min 0 [get_ports {fabric_rst_n scan_in[16] scan_in[17]}]
set_output_delay {*}$outside -max 476 [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[16] scan_out[17]}]

# ECO sites
# Report the hit decision and the bank grants as path groups of their own, because the two ECOs add
# logic to these paths. The base revision keeps 60 ps of setup slack on the hit decision, and the
# flow's repairs hold 120 ps on the bank grants (ECO_GRANT_MARGIN).
group_path -name hit_decision \
  -from [get_cells {u_dictionary.s5_* u_dictionary.recent_* u_dictionary.next_*}] \
  -to [get_cells {u_dictionary.s6_* u_dictionary.next_* u_dictionary.recent_allocated_q* u_dictionary.index_push_*}]
group_path -name bank_grant \
  -from [get_cells {g_engine*.u_walk.fetch_valid* g_engine*.u_walk.g_lane*.version*}] \
  -to [concat \
    [get_cells {u_block_store.granted* g_engine*.u_out.reserve_slot* g_engine*.u_out.held* g_engine*.u_walk.fetch_valid* g_engine*.u_walk.stage_*}] \
    [get_pins {u_block_store.g_bank*.u_*.u_macro/addr_in* u_block_store.g_bank*.u_*.u_macro/ce_in}]]
