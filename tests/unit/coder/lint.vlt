`verilator_config

// Reserved bits of the command word and of the table rows
lint_off -rule UNUSEDSIGNAL -file "*rtl/word_scheduler.v" -match "*'cmd_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/command_unit.v" -match "*'insert_copy_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/command_unit.v" -match "*'distance_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/literal_lane.v" -match "*'map_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/literal_lane.v" -match "*'code_rdata'*"

// Outputs of the switch coder that one category does not use
lint_off -rule PINCONNECTEMPTY -file "*rtl/command_unit.v"
