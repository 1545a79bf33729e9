# Malaga-SRR scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]

# Fabric clock
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

# Every chain stays on the clock of its own flops, so shifting crosses no domain. No clock groups are
# set, since they would match no path.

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

# Scan enable is held high while shifting, so every flop loads its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core clock interfaces, 40% of the period
set outside [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast tile_req_valid* tile_req_bin* m_status_tready m_core*_tready rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {s_axis_tready tile_req_ready* m_status_tdata* m_status_tvalid m_status_tlast m_core*_tdata* m_core*_tvalid m_core*_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Fabric clock interfaces, 40% of the period
set outside [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {l2_in_data* l2_in_tag* l2_in_valid fabric_rst_n scan_in[16] scan_in[17]}]
set fabric_outputs [get_ports {l2_out_data* l2_out_tag* l2_out_valid scan_out[16] scan_out[17]}]
set_input_delay {*}$outside -max 4000 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 4000 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs
