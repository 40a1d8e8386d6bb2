include = "signoff/tvr_part.limits.toml"
design = "designs/tvr_part.json"
patience = 2

[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/tvr_part/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/tvr_part/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/tvr_part/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*[1]"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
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
sdc = ["constraints/tvr_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tvr_part.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_en at 0 is functional mode"
