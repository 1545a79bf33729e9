`verilator_config

// Scan inputs are connected when the layout flow stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*/rtl/srr.sv" -match "*scan_in*"
