include = "signoff/tvr_top.limits.toml"
design = "design.json"
patience = 4

[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/tvr_top/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/tvr_top/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/tvr_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "tvr_part"
lef = "$work/results/ihp-sg13g2/tvr_part/base/tvr_part.lef"
gds = "$work/results/ihp-sg13g2/tvr_part/base/6_final.gds"
lib = { slow = "$work/results/ihp-sg13g2/tvr_part/base/tvr_part_slow.lib", fast = "$work/results/ihp-sg13g2/tvr_part/base/tvr_part_fast.lib", typical = "$work/results/ihp-sg13g2/tvr_part/base/tvr_part_typ.lib" }

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/tvr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tvr_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_en at 0 is functional mode"
