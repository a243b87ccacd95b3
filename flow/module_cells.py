#!/usr/bin/env python3
# ============================================================================
# module_cells.py : cell count by RTL module at both levels
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path


def count(design, work):
    work.mkdir(parents=True, exist_ok=True)
    environment = os.environ | {"DESIGN": design, "BUILD_DIR": str(work), "TMPDIR": "/tmp"}
    subprocess.run(["yosys", "-q", "-l", str(work / "module_cells.log"), "-c", "flow/module_cells.tcl"],
                   env=environment, check=True, stdout=subprocess.DEVNULL)
    text = (work / "module_cells.txt").read_text()
    modules = collections.OrderedDict()
    for name, cells in re.findall(r"^=== (\S+) ===\n(?:.*\n)*?\s+(\d+) cells$", text, re.M):
        module = name.split("$")[0].lstrip("\\")
        instances, total = modules.get(module, (0, 0))
        modules[module] = (instances + 1, total + int(cells))
    if not modules:
        raise SystemExit(f"no module counts in {work / 'module_cells.txt'}")
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/module_cells")
    args = parser.parse_args()
    for design in ("agc_port", "niwot_agc"):
        modules = count(design, Path(args.work) / design)
        print(f"{design}")
        print(f"  {'module':<20} {'instances':>9} {'cells':>8}")
        for module, (instances, cells) in sorted(modules.items()):
            print(f"  {module:<20} {instances:>9} {cells:>8}")
        print(f"  {'total':<20} {'':>9} {sum(cells for _, cells in modules.values()):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
