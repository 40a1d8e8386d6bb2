`verilator_config
// The PDK's SRAM model is not ours to fix
lint_off -file "*/sg13g2_sram/verilog/*"
// The assertions read the reset to wait for it
lint_off -rule SYNCASYNCNET -file "*rtl/tvr_fit_lane.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/tvr_fit_solver.sv"
