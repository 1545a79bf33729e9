# Patch of the cross-pass ECO

# The patch lies between registers of the core clock, with wire and a clock-to-output delay on
# each side
create_clock -name clk -period 851
set_input_delay 220 -clock clk [all_inputs]
set_output_delay 300 -clock clk [all_outputs]
