# ECO revision: both ECOs on the routed base, as make builds them from the base's own build
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/srr.v"
def = "build/eco/layout/results/asap7/srr/base/6_final.def"
gds = "build/eco/layout/results/asap7/srr/base/6_final.gds"

# The ECOs change the routed base and nothing that the chip around it sees
[frozen]
start = "build/base/layout/results/asap7/srr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_dictionary.live_span_q*", "u_block_store.g_bank*.u_urgent.first*", "u_block_store.prefetch_busy*", "u_block_store.prefetch_lane*"]
reason = "the ECOs add logic on the routed base without a change of the ports, pins or outline, and their new flops (the live span, the urgent pointers, and the busy flags with their lanes) hang on existing clock leaves, so that no tree cell is added or moved"

