#!/usr/bin/env python3
# ============================================================================
# xsim.py : four-state simulation of the top's control outputs
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = PDK / "sg13g2_sram" / "verilog"
CELL_MODELS = PDK / "sg13g2_stdcell" / "verilog"

WATCHED = [f"beam_valid_{b}" for b in range(4)] + [f"beam_frame_{b}" for b in range(4)] + [
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid",
    "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp", "scan_out",
]

ASSERTION = re.compile(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert[ \t]+property[ \t]*\(", re.M)

passed = 0
failed = 0


def item(ok, text):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {text}")


def close():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


# Icarus 13 cannot parse the implication operators of concurrent assertions,
# even with -gno-assertions, so they are blanked in a scratch copy. Line
# numbers stay as in the source.
def strip_assertions(text):
    while True:
        match = ASSERTION.search(text)
        if not match:
            return text
        depth = 0
        position = match.end() - 1
        while position < len(text):
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        end = text.index(";", position) + 1
        removed = text[match.start():end]
        text = text[:match.start()] + "\n" * removed.count("\n") + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(REPO), help="source tree holding designs/ and rtl/")
    parser.add_argument("--work", default=str(REPO / "build" / "checks" / "xsim"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    root = Path(args.root).resolve()
    work = Path(args.work).resolve()
    (work / "rtl").mkdir(parents=True, exist_ok=True)

    # Sources
    try:
        files = json.loads((root / "designs" / "niwot_agc.json").read_text())["files"]
    except (OSError, KeyError, ValueError) as error:
        item(False, f"RTL list from designs/niwot_agc.json: {error}")
        close()
    copies = []
    for name in files:
        source = root / name
        if not source.is_file():
            item(False, f"RTL file {name} missing")
            close()
        copy = work / "rtl" / name.replace("/", "__")
        copy.write_text(strip_assertions(source.read_text()))
        copies.append(str(copy))
    print(f"NOTE concurrent assertions blanked in copies of {len(copies)} RTL files "
          "(Icarus 13 does not parse '|->' even with -gno-assertions)")

    libraries = [
        SRAM_MODELS / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        SRAM_MODELS / "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
        SRAM_MODELS / "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
        SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        CELL_MODELS / "sg13g2_stdcell.v",
        CELL_MODELS / "sg13g2_udp.v",
    ]
    for library in libraries:
        if not library.is_file():
            item(False, f"kit model {library} missing")
            close()

    # Compile
    binary = work / "xsim.vvp"
    command = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "xsim_tb", "-o", str(binary)]
    for library in libraries:
        command += ["-l", str(library)]
    command += copies + [str(REPO / "checks" / "xsim_tb.sv")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        item(False, f"iverilog: {error}")
        close()
    (work / "compile.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "error" in line.lower() and "sorry: ifnone" not in line]
    item(result.returncode == 0 and not errors,
         f"compile with iverilog (rc {result.returncode}, {len(errors)} error lines, log {work}/compile.log)")
    if result.returncode != 0:
        for line in errors[:10]:
            print(f"  {line}")
        close()

    # Simulate
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=args.timeout, cwd=work)
    except (OSError, subprocess.TimeoutExpired) as error:
        item(False, f"vvp: {error}")
        close()
    output = result.stdout + result.stderr
    (work / "simulate.log").write_text(output)
    item(result.returncode == 0 and "END" in output.splitlines(),
         f"simulation ran to its end (rc {result.returncode}, log {work}/simulate.log)")

    # Results
    seen = {}
    valid_cycles = None
    accesses = {}
    for line in output.splitlines():
        if line.startswith("ITEM "):
            match = re.fullmatch(r"ITEM (\S+) unknown_cycles=(\d+) checked_cycles=(\d+) first_unknown_ns=(-?[\d.]+)", line)
            if not match:
                item(False, f"unparsed line: {line}")
                continue
            seen[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
        elif line.startswith("INFO beam_valid_cycles="):
            valid_cycles = int(line.split("=")[1])
        elif line.startswith("ACCESS "):
            fields = line.split()
            if len(fields) != 3:
                item(False, f"unparsed line: {line}")
                continue
            accesses[fields[1]] = fields[2]

    for name in WATCHED:
        if name not in seen:
            item(False, f"{name}: no result from the simulation")
            continue
        unknown, checked, first = seen[name]
        if checked == 0:
            item(False, f"{name}: no cycle checked")
        elif unknown:
            item(False, f"{name}: unknown in {unknown} of {checked} cycles after reset, first at {first:.3f} ns")
        else:
            item(True, f"{name}: 0 or 1 in all {checked} cycles after reset")

    for access in ("axi_read", "axi_write"):
        state = accesses.get(access, "missing")
        item(state == "done", f"{access} of a register completes ({state})")

    if valid_cycles is None:
        item(False, "beam_valid count missing")
    else:
        item(valid_cycles > 0, f"lane words reach the beams ({valid_cycles} cycles with a beam_valid high)")

    close()


if __name__ == "__main__":
    main()
