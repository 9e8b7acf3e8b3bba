include = "signoff/ddc_pool.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ddc_pool.v"
odb = "build/flow/final/ddc_pool.odb"
gds = "build/flow/final/ddc_pool.gds"

# The database is built on the run-time copy of the technology LEF, which
# adds the CLOCK_TRUNK rule of the clock trunks.
[platform]
lef = ["build/kit/lef/sg13g2_tech.lef", "build/kit/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, and the RTL ties scan_out low"
