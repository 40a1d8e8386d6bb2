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

# The stamp SRAMs are simulated in the top's RTL around the partition
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"
load_ff = 20
against = "pin"

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"
load_ff = 20
against = "pin"

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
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

[[crossing]]
scheme = "synchroniser"
from = ["u_in.tbase_gray_q", "u_write.wgray"]
reason = "Gray counts: the core time base into clk_adc for the block stamps, and the write count into clk_core; each changes by one bit a source edge"

[[crossing]]
scheme = "qualified"
from = ["u_stamps.entry_time", "u_stamps.entry_valid"]
reason = "block-stamp entries are read only once the synchronized write count has passed their block, and are rewritten 512 samples later"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
modes = ["func"]
reason = "the quad's reset is released through its own synchronizer on clk_adc and on clk_core"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_core_reset.*"]
modes = ["func"]
reason = "rst_core_n arrives already released by the top's two-stage synchronizer on clk_core, and the partition only retimes it once; its release is timed as a clk_core input"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_status_adc.*"]
modes = ["func"]
reason = "the core reset's status in clk_adc is released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n"]
modes = ["shift"]
reason = "in shift mode the tester holds the resets static while clk_test runs every domain"
