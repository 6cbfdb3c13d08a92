`verilator_config

// Chain 4 is stitched by the flow, so its input has no load in RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/wue_top.v" -match "*scan_in*"

// The commit handshake needs no completion strobe
lint_off -rule UNUSEDSIGNAL -file "*rtl/wue_top_apb.v" -match "*commit_done*"

// Port-only partition stubs
lint_off -file "*tests/unit/top/doubles/ports/*"
