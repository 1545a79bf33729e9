# Patch module of the bank priority ECO

# Core clock
create_clock -name clk -period 851 [get_ports clk]

# The patch sits between the block store's requests and its grants, which leave it a share of the
# cycle on either side
set_input_delay 300 -clock clk [get_ports {hold request* empty* core_rst_n}]
set_output_delay 380 -clock clk [get_ports {any grant*}]
