`verilator_config
// Scan ports are connected by the flow after placement
lint_off -rule UNUSEDSIGNAL -file "*/wue_bank.v" -match "*scan_*"
