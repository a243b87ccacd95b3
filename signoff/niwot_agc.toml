include = "signoff/niwot_agc.limits.toml"
design = "designs/niwot_agc.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "agc_port"
lef  = "build/agc_port/agc_port.lef"
gds  = "build/agc_port/final.gds"
lib  = { slow = "build/agc_port/agc_port_slow.lib", typical = "build/agc_port/agc_port_typ.lib", fast = "build/agc_port/agc_port_fast.lib" }
report = "build/signoff/agc_port-full/report.json"

[files]
synth = "build/niwot_agc/synth.v"
odb   = "build/niwot_agc/final.odb"
gds   = "build/niwot_agc/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/niwot_agc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/niwot_agc.shift.sdc"]

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"
