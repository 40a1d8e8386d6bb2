# u_stamp_cdc0.u_drop_sync.stage1 inverted
[tasks]
proof
bad

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
plugin -i slang
read_slang --top drop_sync_miter tvr_reset_sync.sv tvr_reset_retime.sv tvr_reset_status.sv tvr_sync2.sv tvr_clock_gate.sv tvr_stamp_cdc.sv sg13g2_slgcp_1.v drop_sync_miter.sv
prep -top drop_sync_miter
flatten
mutate -mode inv -module drop_sync_miter -cell $driver$u_mutant.u_drop_sync.stage1 -port Q -portbit 0
bad: mutate -mode const0 -module drop_sync_miter -cell $driver$u_svo_reset_status.in_reset -port Q -portbit 0
setundef -zero -init
opt_clean

[files]
../../rtl/tvr_reset_sync.sv
../../rtl/tvr_reset_retime.sv
../../rtl/tvr_reset_status.sv
../../rtl/tvr_sync2.sv
../../rtl/tvr_clock_gate.sv
../../rtl/tvr_stamp_cdc.sv
../top/sg13g2_slgcp_1.v
drop_sync_miter.sv
