`verilator_config
// The PDK's SRAM model is not ours to fix
lint_off -file "*/sg13g2_sram/verilog/*"
// The behavioural clock-gate models hold a latch by design
lint_off -rule LATCH -file "*tests/*/sg13g2_slgcp_1.*"
