`verilator_config

// Scan ports are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/brotli_engine.v" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/brotli_engine.v" -match "*scan_in*"

// The steps of a shifter share one vector, which is not a loop
lint_off -rule UNOPTFLAT -file "*rtl/window_shift.v"
