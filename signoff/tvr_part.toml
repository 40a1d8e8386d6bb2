include = "signoff/tvr_part.limits.toml"
design = "designs/tvr_part.json"
patience = 2

[files]
synth = "build/flow/results/ihp-sg13g2/tvr_part/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tvr_part/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/tvr_part/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tvr_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tvr_part.shift.sdc"]
