`verilator_config

// The clock-gate model's latch reads the enable that the divider also flops.
lint_off -rule SYNCASYNCNET

// Byte-address bits and unused bits of the merged write word
lint_off -rule UNUSEDSIGNAL -file "*rtl/dlc_regs.v" -match "*s_axil_awaddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dlc_regs.v" -match "*s_axil_araddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dlc_regs.v" -match "*write_merged*"
