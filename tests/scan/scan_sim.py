#!/usr/bin/env python3
# ============================================================================
# scan_sim.py : scan shift simulation of the stitched netlists
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2"
SRAM_LIB = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
CELL_LIB = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAMS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]
CHAINS = 8

# Liberty gives the clock gate no function, so it is modelled here
CLOCK_GATE = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;
  reg    enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.stdout.write(Path(log).read_text()[-3000:])
        raise SystemExit(f"failed: {' '.join(map(str, command))} (log {log})")


# ----------------------------------------------------------------------------
# Cell and memory models
# ----------------------------------------------------------------------------

def build_models(work):
    cells = work / "cells.v"
    if cells.exists():
        return cells
    for path in [CELL_LIB] + [SRAM_LIB / f"{name}_typ_1p20V_25C.lib" for name in SRAMS]:
        if not path.exists():
            raise SystemExit(f"missing view {path}")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {work / 'cells_raw.v'}"],
        work / "cells.log")
    sram_reads = "; ".join(f"read_liberty -lib {SRAM_LIB / (name + '_typ_1p20V_25C.lib')}" for name in SRAMS)
    run(["yosys", "-q", "-p", f"{sram_reads}; write_verilog -noattr -blackboxes {work / 'memories.v'}"],
        work / "memories.log")

    # Memories stay as empty boxes: no memory is on a chain
    text = (work / "cells_raw.v").read_text()
    if "module sg13g2_sdfrbpq_1" not in text or "module sg13g2_dllrq_1" not in text:
        raise SystemExit("cell models lack the scan flop or the lock-up latch")
    if "module sg13g2_slgcp_1" in text:
        raise SystemExit("Liberty now models sg13g2_slgcp_1: drop the own model")
    text += (work / "memories.v").read_text()
    cells.write_text(text + CLOCK_GATE)
    return cells


# ----------------------------------------------------------------------------
# Netlist, report and device instance
# ----------------------------------------------------------------------------

def chain_lengths(report):
    lengths = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"^(\d+)\s+(\d+)\s+\d+\s+\d+\s+\d+\s", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise SystemExit(f"{report}: lengths of chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def module_ports(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(rf"^module {module} \(", text, re.M)
    if not start:
        raise SystemExit(f"{netlist}: no module {module}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", body, re.M)
    if not ports:
        raise SystemExit(f"{netlist}: no ports in {module}")
    return ports


def device_instance(netlist, module, path):
    connections = []
    for direction, name in module_ports(netlist, module):
        if name in ("scan_in", "scan_out", "scan_clk"):
            value = name
        elif name in ("test_mode", "scan_en") or re.search(r"rst_n", name):
            value = "'1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    path.write_text(f"  {module} u_dut (\n" + ",\n".join(connections) + "\n  );\n")


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

def simulate(work, level, module, netlists, lengths, cells, jobs):
    folder = work / level
    folder.mkdir(parents=True, exist_ok=True)
    device_instance(netlists[0], module, folder / "scan_dut.svh")
    build = folder / "obj"
    run(["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--x-assign", "unique", "--x-initial", "unique",
         "-I" + str(folder), "--Mdir", str(build), "-o", "scan_sim",
         str(cells), *map(str, netlists), str(HERE / "scan_tb.sv")],
        folder / "verilator.log")
    arguments = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    log = folder / "sim.log"
    run([str(build / "scan_sim"), "+verilator+rand+reset+2", "+verilator+seed+7", *arguments], log)

    text = log.read_text()
    results = re.findall(r"^(PASS|FAIL) chain (\d+): (.*)$", text, re.M)
    summary = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    for verdict, chain, detail in results:
        print(f"{verdict} {level} chain {chain}: {detail}")
    if len(results) != CHAINS or not summary:
        print(f"FAIL {level}: the simulation gave {len(results)} chain results (log {log})")
        return 0, CHAINS
    passed = sum(verdict == "PASS" for verdict, _, _ in results)
    return passed, CHAINS - passed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--port-report", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-report")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    options.work.mkdir(parents=True, exist_ok=True)
    cells = build_models(options.work)
    port_lengths = chain_lengths(options.port_report)

    passed, failed = simulate(options.work, "agc_port", "agc_port", [options.port_netlist],
                              port_lengths, cells, options.jobs)

    # The top's chain i runs on through chain i of every partition in turn
    if options.top_netlist:
        top_lengths = chain_lengths(options.top_report)
        text = Path(options.top_netlist).read_text()
        partitions = len(re.findall(r"^\s*agc_port\s+\S+\s*\(", text, re.M))
        if partitions == 0:
            raise SystemExit(f"{options.top_netlist}: no agc_port instance")
        full = {chain: top_lengths[chain] + partitions * port_lengths[chain] for chain in range(CHAINS)}
        result = simulate(options.work, "niwot_agc", "niwot_agc",
                          [options.top_netlist, options.port_netlist], full, cells, options.jobs)
        passed += result[0]
        failed += result[1]

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
