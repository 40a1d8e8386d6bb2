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
# The partition's own sign-off, which DRC and LVS must have passed on this GDS
report = "$work/../signoff-runs/tvr_part/report.json"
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

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register port's request is a four-phase handshake, taken into clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_ctrl.q", "u_stamp_cdc0.ack", "u_stamp_cdc0.drop_toggle", "u_stamp_cdc0.req", "u_stamp_cdc1.ack", "u_stamp_cdc1.drop_toggle", "u_stamp_cdc1.req", "u_timebase.tbase_gray"]
reason = "the band enables, the stamp handshakes' request, acknowledge and drop toggles change one bit at a time, and the time base crosses into clk_svo in Gray code"

[[crossing]]
scheme = "qualified"
from = ["u_stamp_cdc0.hold", "u_stamp_cdc1.hold"]
reason = "a stamp word is held in clk_svo from its request until the acknowledge returns, and clk_core captures it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_wdata", "reg_write"]
reason = "the register port holds address, data and direction while reg_req is high, and clk_core samples them only after the synchronized request"

[[crossing]]
scheme = "static"
from = ["u_regfile.u_svo_cfg.q", "u_regfile.u_stripe_preset.q"]
reason = "the servo detectors' settings are written only while their band is disabled and are static while it runs"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_svo_n"]
modes = ["func"]
reason = "each reset is asserted at any time and released through its own two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.rst_out_n", "rst_adc0_n", "rst_adc1_n", "rst_adc2_n", "rst_adc3_n"]
to = ["u_part*.rst_core_n", "u_part*.rst_adc_n"]
modes = ["func"]
reason = "the partitions release these resets through their own synchronizers on clk_core and clk_adc, which the partition's own crossing check covers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_svo_n", "rst_adc0_n", "rst_adc1_n", "rst_adc2_n", "rst_adc3_n"]
modes = ["shift"]
reason = "in shift mode the tester holds the resets static while clk_test runs every domain"
