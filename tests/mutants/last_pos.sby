# u_fit_solver.u_lane0.u_window.last_pos[15] stuck at 1
[tasks]
proof
bad

[options]
proof: mode prove
proof: depth 4
bad: mode bmc
bad: depth 20
multiclock on

[engines]
smtbmc z3

[script]
plugin -i slang
read_slang --top last_pos_miter tvr_clock_gate.sv tvr_fit_window.sv sg13g2_slgcp_1.v last_pos_miter.sv
prep -top last_pos_miter
flatten
proof: mutate -mode const1 -module last_pos_miter -cell $driver$u_mutant.last_pos -port Q -portbit 15
bad: mutate -mode const1 -module last_pos_miter -cell $driver$u_mutant.last_pos -port Q -portbit 5
memory_map
setundef -zero -init
opt_clean

[files]
../../rtl/tvr_clock_gate.sv
../../rtl/tvr_fit_window.sv
../top/sg13g2_slgcp_1.v
last_pos_miter.sv
