include = "signoff/agc_port.limits.toml"
design = "designs/agc_port.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[files]
synth = "build/agc_port/synth.v"
odb   = "build/agc_port/final.odb"
gds   = "build/agc_port/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/agc_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agc_port.shift.sdc"]
