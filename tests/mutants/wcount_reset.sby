# u_part0.u_wptr.wcount is never reset
[tasks]
proof
bad

[options]
proof: mode prove
proof: depth 4
bad: mode bmc
bad: depth 12

[engines]
smtbmc z3

[script]
plugin -i slang
read_slang --top wcount_miter tvr_reset_sync.sv tvr_sync2.sv tvr_gray_decode.sv tvr_wptr_sync.sv tvr_step_unit.sv tvr_phase.sv wcount_miter.sv
prep -top wcount_miter
flatten
proof: mutate -mode const1 -module wcount_miter -cell $driver$u_mutant.wcount -port ALOAD -portbit 0
bad: mutate -mode const1 -module wcount_miter -cell $driver$u_mutant.quad_stage2_n -port ALOAD -portbit 0
memory_map
setundef -zero -init
opt_clean

[files]
../../rtl/tvr_reset_sync.sv
../../rtl/tvr_sync2.sv
../../rtl/tvr_gray_decode.sv
../../rtl/tvr_wptr_sync.sv
../../rtl/tvr_step_unit.sv
../../rtl/tvr_phase.sv
wcount_miter.sv
