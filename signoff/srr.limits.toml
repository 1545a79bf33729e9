# Malaga-SRR limits, from the specification
kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

# Fabric clock, pass-through only
[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.025]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Command input, AXI4-Stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Tile requests
[[timing.port]]
name = "tile_req_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Status stream
[[timing.port]]
name = "m_status_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Core links
[[timing.port]]
name = "m_core*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Pass-through, fabric clock
[[timing.port]]
name = ["l2_in_*", "l2_out_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Resets, scan and clock ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for static drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_256x32 = 1.2

# Replay throughput, slowest engine, visible draws changing at least three blocks
[[goal]]
figure = "bench_replay_beats_per_cycle"
min = 1.0

# Capture compaction rate over compaction bursts
[[goal]]
figure = "bench_capture_blocks_per_cycle"
min = 1.0

# Tile request to first beat, uncontended
[[goal]]
figure = "bench_tile_first_beat_cycles"
max = 9

# Outline fixed at RTL freeze at 56% starting utilization, with the core 1.25 times as tall as wide:
# about 72,000 um2 of die for the frozen RTL of 21ec641, with room for the standard-cell area of the
# next RTL freeze to move by about 1.5% down and 3% up
[[goal]]
figure = "die_area_um2"
min = 71500.0
max = 73500.0
