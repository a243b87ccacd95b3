include = "signoff/niwot_agc.limits.toml"
design = "designs/niwot_agc.json"

# Every tool's time-out is doubled, to 360 minutes for a DRC deck. The
# slowest deck of the top is the extra rules' main part: 964 s on the
# trimmed fill of trial T1 on this build machine. On the fully filled layout
# of release 1.0 two decks were still running after 4,978 s in T1, and the
# whole drc took 6,383 s beside the release run's other checks (R18). A
# machine at half that speed, also loaded by the release run, stays inside
# 360 minutes with the trimmed fill.
patience = 2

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

# The slave answers OKAY or SLVERR only, and every register and memory word
# is at most 16 bits wide (interface, AXI4-Lite behaviour)
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), never EXOKAY or DECERR, so bit 0 of each response stays low"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register or memory word is wider than 16 bits; the upper half of a write is ignored, as the interface states"

# Clock-domain crossings (specification, clocks and resets)
[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_slave.xfer_req", "u_csr.xfer_ack"]
reason = "four-phase handshake between cfg_clk and core_clk; request and acknowledge each pass two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_slave.xfer_we", "u_axi_slave.xfer_addr", "u_axi_slave.xfer_wdata"]
reason = "the request fields are loaded as the request rises and then held until the next request, also through a cfg reset, and the core side takes them only after its synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_rst_cfg_sync.stage2"]
to     = ["u_csr.u_echo_sync.stage1"]
reason = "the cfg side's view of the core reset, brought back to the register block through a two-stage synchronizer; after a core reset the block takes no request until it has seen that view fall and rise"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.xfer_rdata", "u_csr.xfer_error"]
reason = "the response is held from before the acknowledge rises until the request falls, and the cfg side takes it only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
reason = "the core reset is asserted at once and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["cfg_rst_n"]
to     = ["u_cfg_rst_sync.stage1", "u_cfg_rst_sync.stage2"]
reason = "the cfg reset is asserted at once and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_rst_cfg_catch.stage1", "u_core_rst_cfg_catch.stage2"]
reason = "a core reset of any width, also without cfg_clk, clears the cfg side's own reset synchronizer at once, which holds it until its second cfg_clk edge after release; u_core_rst_cfg_sync then takes that level through two cfg_clk stages to the slave"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["cfg_rst_n"]
to     = ["u_cfg_rst_core_sync.stage1"]
reason = "the core side sees the cfg reset only through two synchronous stages, asserted and released on core_clk"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n_*"]
to     = ["u_port*.rx_rst_n_*"]
reason = "lane resets pass straight to the partitions, whose own reset synchronizers and core-side synchronizers take them (listed in the partition's configuration)"

[[crossing]]
scheme = "other"
from   = ["u_core_rst_sync.stage2"]
to     = ["u_port*.core_rst_n"]
reason = "the synchronized core reset enters each partition in core_clk; inside, it reaches the lane write sides only through their reset synchronizers"

[[crossing]]
scheme = "static"
from   = ["u_port0.scan_out", "u_port1.scan_out", "u_port2.scan_out"]
reason = "scan chain links between partitions; in func mode they reach only scan-data inputs, deselected while scan_en is low (checks/scan_links.tcl)"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_port0.scan_in"]
reason = "scan inputs straight into the first partition's chains, which reach only scan-data inputs, deselected while scan_en is low (checks/scan_links.tcl)"
