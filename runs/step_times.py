#!/usr/bin/env python3
# ============================================================================
# step_times.py : stage, sign-off check and DRC deck times of a build
# ============================================================================

import argparse
import json
import os
import sys
from pathlib import Path

STAGES = ["synth", "floorplan", "macros", "pins", "pdn", "place", "cts", "cts_repair", "hold",
          "route", "detail_route", "eco_extract", "eco", "eco_hold_extract", "eco_hold",
          "eco_hold_check_extract", "eco_hold_check", "final", "gds",
          "timing_model_slow", "timing_model_typ", "timing_model_fast", "abstract"]


def stage_times(folder):
    times = {}
    for stage in STAGES:
        path = folder / f"{stage}.log.time"
        if path.exists():
            words = path.read_text().split()
            if not words:
                raise SystemExit(f"{path} is empty: the stage did not finish")
            times[stage] = float(words[-1])
    return times


# A deck's command file is written as it starts, its log last as it ends
def deck_times(folder):
    times = {}
    for command in sorted(folder.glob("*.log.cmd")):
        log = command.with_suffix("")
        if not log.exists():
            raise SystemExit(f"{command} has no log beside it")
        times[log.stem] = log.stat().st_mtime - command.stat().st_mtime
    return times


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("designs", nargs="+")
    args = parser.parse_args()
    build = Path(args.build)
    print(f"cores: {os.cpu_count()}")

    for design in args.designs:
        stages = stage_times(build / design)
        if not stages:
            raise SystemExit(f"no stage times under {build / design}")
        print(f"\n{design}: flow stages, s")
        for stage, seconds in stages.items():
            print(f"  {stage:<20} {seconds:>8.0f}")
        print(f"  {'total':<20} {sum(stages.values()):>8.0f}")

        report = build / "signoff" / f"{design}-full" / "report.json"
        if not report.exists():
            raise SystemExit(f"{report} is missing")
        checks = json.loads(report.read_text())["checks"]
        print(f"{design}: sign-off checks over 60 s, s")
        for name, check in sorted(checks.items(), key=lambda entry: -entry[1].get("seconds", 0)):
            if check.get("seconds", 0) >= 60:
                print(f"  {name:<20} {check['seconds']:>8.0f}  {check['status']}")

        decks = deck_times(build / "signoff" / f"{design}-full" / "drc")
        print(f"{design}: DRC decks, s")
        for deck, seconds in sorted(decks.items(), key=lambda entry: -entry[1]):
            print(f"  {deck:<20} {seconds:>8.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
