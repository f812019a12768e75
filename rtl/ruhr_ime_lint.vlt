`verilator_config

// Scan chains are stitched in layout, so scan_in has no RTL load
lint_off -rule UNUSEDSIGNAL -file "*rtl/ruhr_ime.sv" -match "*'scan_in'*"

// Byte addresses are word aligned, so address bits 1:0 are ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/ime_axil_port.sv" -match "*'axil_awaddr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ime_axil_port.sv" -match "*'axil_araddr'*"

// Port 1 of the key table has no user
lint_off -rule UNUSEDSIGNAL -file "*rtl/ruhr_ime.sv" -match "*'key_read_grant'*"

// Each reader of the tracker word takes only its own fields
lint_off -rule UNUSEDSIGNAL -file "*rtl/ime_host_port.sv" -match "*'fill_word'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ime_read_return.sv" -match "*'tracker_word'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ime_write_encrypt.sv" -match "*'tracker_word'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ime_write_merge.sv" -match "*'fill_word'*"

// The enable memory's upper half is written as zero and never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/ime_write_merge.sv" -match "*'enable_read_data'*"

// Unused status outputs of shared modules are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/*.sv"
