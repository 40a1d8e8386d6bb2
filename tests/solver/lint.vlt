`verilator_config
// The PDK's SRAM model is not ours to fix
lint_off -file "*/sg13g2_sram/verilog/*"
