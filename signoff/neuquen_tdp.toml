include = "signoff/neuquen_tdp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/neuquen_tdp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/neuquen_tdp/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/neuquen_tdp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched to the RTL's scan ports after global placement"
