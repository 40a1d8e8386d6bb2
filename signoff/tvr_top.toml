include = "signoff/tvr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/tvr_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tvr_top/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/tvr_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "tvr_part"
lef = "build/flow/results/ihp-sg13g2/tvr_part/base/tvr_part.lef"
gds = "build/flow/results/ihp-sg13g2/tvr_part/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/tvr_part/base/tvr_part_slow.lib", fast = "build/flow/results/ihp-sg13g2/tvr_part/base/tvr_part_fast.lib", typical = "build/flow/results/ihp-sg13g2/tvr_part/base/tvr_part_typ.lib" }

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
