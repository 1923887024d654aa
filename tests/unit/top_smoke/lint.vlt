`verilator_config

// Scan inputs are declared for the chains that the flow stitches after synthesis
lint_off -rule UNUSEDSIGNAL -file "*mlt_tracker.sv" -match "*scan_in*"

// The sequencer follows the matcher's done pulse, so its busy output is left open
lint_off -rule PINCONNECTEMPTY -file "*mlt_tracker.sv" -match "*busy*"

// The last entry's rank bit is not needed to place the second peak of a beat
lint_off -rule UNUSEDSIGNAL -file "*peak_regfile.sv" -match "*ahead_second*"
