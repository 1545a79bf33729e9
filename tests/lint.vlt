`verilator_config

// The kit's macro models and the clock-gate model are not project RTL
lint_off -rule SPECIFYIGN -file "*fakeram*"
lint_off -rule UNUSEDSIGNAL -file "*fakeram*"
lint_off -rule COMBDLY -file "*asap7_clock_gates.sv"

// Scan inputs are connected when the layout flow stitches the chains
lint_off -rule UNUSEDSIGNAL -file "rtl/srr.sv" -match "*scan_in*"
