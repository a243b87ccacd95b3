#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of the top and four partitions
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from spef_stitch import StitchError, stitch

REPO = Path(__file__).resolve().parent.parent
INSTANCES = ["u_port0", "u_port1", "u_port2", "u_port3"]
CLOCKS = {
    "func": ["core_clk", "cfg_clk"] + [f"rx_clk_{lane}" for lane in range(16)],
    "shift": ["scan_clk"],
}
ROUTED_NAMES = ["final.v", "route.v", "6_final.v", "detail_route.v"]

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


# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

def routed_netlist(build, design):
    override = os.environ.get(f"FLAT_NETLIST_{design}")
    if override:
        return Path(override)
    for name in ROUTED_NAMES:
        path = build / design / name
        if path.is_file():
            return path
    return None


# The corner's final extraction and no other. The same folder also holds
# the nominal final.spef, the stage SPEFs and the partition's view SPEFs.
def spef_for(netlist, corner):
    override = os.environ.get(f"FLAT_SPEF_{netlist.parent.name}_{corner}")
    path = Path(override) if override else netlist.parent / f"final_{corner}.spef"
    return path if path.is_file() else None


# Until routed netlists exist, the placed databases are written out as
# netlists in the scratch folder; the databases are only read
def export_netlist(build, design, work):
    database = build / design / "place.odb"
    if not database.is_file():
        return None, f"no {database}"
    netlist = work / f"{design}.place.v"
    script = work / f"export_{design}.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not netlist.is_file():
        return None, f"openroad write_verilog of {database} failed: {result.stderr.strip()[-300:]}"
    return netlist, None


# Drivers without parasitics are allowed only where nothing is connected
# (unused macro outputs and top inputs)
ANNOTATION = r"""
proc connected {name} {
  set pin [lindex [get_pins -quiet $name] 0]
  if {$pin eq ""} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    return 1
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  return [expr {$loads > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set section ""
set open    {}
set partial {}
set idle    0
set found   {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section open
    lappend found $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    lappend found $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial $name
    } elseif {$section eq "open" && [connected $name]} {
      lappend open $name
    } elseif {$section eq "open"} {
      incr idle
    }
  }
}
if {$found ne [list [expr {[llength $open] + $idle}] [llength $partial]]} {
  puts "ANNOTATION unparsed report_parasitic_annotation"
} else {
  puts "ANNOTATION [llength $open] [llength $partial] $idle"
}
foreach name [lrange $open 0 4] {
  puts "UNANNOTATED $name"
}
foreach name [lrange $partial 0 4] {
  puts "PARTIAL $name"
}
"""


SESSION = r"""
source flow/kit.tcl
set corner {corner}
read_liberty $cell_lib($corner)
foreach macro {{RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}} {{
  read_liberty [sram_lib $macro $corner]
}}
read_verilog {port_netlist}
read_verilog {top_netlist}
link_design niwot_agc
{parasitics}
{annotation}
{tree_built}
read_sdc constraints/niwot_agc.{mode}.sdc
{crossings}
{propagate}

proc figures {{clock side}} {{
  set worst      ""
  set worst_from ""
  set worst_to   ""
  foreach end [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1] {{
    set slack [get_property $end slack]
    if {{$worst eq "" || $slack < $worst}} {{
      set worst $slack
      set start_clock [get_property $end startpoint_clock]
      set worst_from [expr {{$start_clock eq "" || $start_clock eq "NULL" ? "none" : [get_name $start_clock]}}]
      set worst_to   [get_full_name [get_property $end endpoint]]
    }}
  }}
  set negative {{}}
  foreach end [find_timing_paths -to [get_clocks $clock] -path_delay $side -slack_max 0.0 \
                 -group_path_count 1000000 -endpoint_path_count 1] {{
    set pin   [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {{![dict exists $negative $pin] || $slack < [dict get $negative $pin]}} {{
      dict set negative $pin $slack
    }}
  }}
  set total 0.0
  dict for {{pin slack}} $negative {{
    set total [expr {{$total + $slack}}]
  }}
  if {{$worst eq ""}} {{
    puts "RESULT $clock $side none"
  }} else {{
    puts [format "RESULT %s %s %.4f %.4f %d %s %s" $clock $side $worst $total [dict size $negative] $worst_from $worst_to]
  }}
}}

foreach clock {{{clocks}}} {{
  if {{[llength [get_clocks -quiet $clock]] == 0}} {{
    puts "RESULT $clock missing"
    continue
  }}
  figures $clock max
  figures $clock min
}}
puts "SESSION END"
"""


def annotation(label, lines, spef):
    warnings = [line for line in lines if line.startswith("Warning") and str(spef) in line]
    counts = [line.split()[1:] for line in lines if line.startswith("ANNOTATION ")]
    if len(counts) != 1 or len(counts[0]) != 3 or not all(field.isdigit() for field in counts[0]):
        item(False, f"{label} parasitics: no annotation counts in the session")
        return
    unannotated, partial, idle = (int(field) for field in counts[0])
    named = [line.split(None, 1)[1] for line in lines if line.startswith(("UNANNOTATED ", "PARTIAL "))]
    text = (f"{label} parasitics: {unannotated} connected drivers unannotated, {partial} partially, "
            f"{len(warnings)} SPEF warnings ({idle} drivers without loads)")
    if named:
        text += f", e.g. {' '.join(named[:3])}"
    if warnings:
        text += f", first: {warnings[0]}"
    item(not (unannotated or partial or warnings), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(REPO / "build"))
    parser.add_argument("--work", default=str(REPO / "build" / "checks" / "flat_timing"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    build = Path(args.build)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    os.chdir(REPO)

    netlists = {design: routed_netlist(build, design) for design in ("agc_port", "niwot_agc")}
    routed = all(netlists.values())
    if routed:
        print(f"NOTE routed netlists {netlists['agc_port']} and {netlists['niwot_agc']}")
    else:
        print("NOTE no routed netlists yet: placed databases written out as netlists, "
              "timed without parasitics and with ideal clocks")
        for design in netlists:
            netlist, error = export_netlist(build, design, work)
            if netlist is None:
                item(False, f"netlist of {design}: {error}")
                close()
            netlists[design] = netlist

    # A read_spef -path for each partition leaves every net through a
    # partition pin with one side's parasitics at most, so both extractions
    # are stitched into one flat SPEF for each corner
    stitched = {}
    for corner in ("slow", "fast") if routed else ():
        sources = {design: spef_for(netlists[design], corner) for design in netlists}
        missing = [design for design, path in sources.items() if path is None]
        if missing:
            item(False, f"{corner}: no final_{corner}.spef for {' '.join(missing)} beside the routed netlists")
            continue
        flat_spef = work / f"flat_{corner}.spef"
        try:
            summary = stitch(sources["niwot_agc"], sources["agc_port"], INSTANCES, flat_spef)
        except (OSError, StitchError) as error:
            item(False, f"{corner}: SPEF not stitched: {error}")
            continue
        stitched[corner] = flat_spef
        print(f"NOTE {corner}: {flat_spef} from {sources['niwot_agc']} and {sources['agc_port']} "
              f"({summary['merged nets']} top nets joined to {summary['joined pins']} partition pins, "
              f"{summary['open ports']} partition ports open)")

    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            label = f"{mode} {corner}"
            if routed and corner not in stitched:
                item(False, f"{label}: not timed, no parasitics at {corner}")
                continue
            script = work / f"flat_{mode}_{corner}.tcl"
            script.write_text(SESSION.format(
                corner=corner, mode=mode,
                port_netlist=netlists["agc_port"], top_netlist=netlists["niwot_agc"],
                parasitics=f"read_spef {stitched[corner]}" if routed else "",
                annotation=ANNOTATION if routed else "",
                propagate="set_propagated_clock [all_clocks]" if routed else "",
                # The SDC's port budgets count from the mean register arrival only
                # once the tree is taken as built (sdc.tcl of the sign-off command)
                tree_built="set ::clock_tree_built 1" if routed else "",
                crossings="read_sdc checks/flat_crossings.sdc" if mode == "func" else "",
                clocks=" ".join(CLOCKS[mode])))
            log = work / f"flat_{mode}_{corner}.log"
            try:
                result = subprocess.run(["sta", "-no_init", "-exit", "-threads", str(args.threads), str(script)],
                                        capture_output=True, text=True, timeout=args.timeout)
            except (OSError, subprocess.TimeoutExpired) as error:
                item(False, f"{label}: sta session: {error}")
                continue
            output = result.stdout + result.stderr
            log.write_text(output)
            lines = output.splitlines()
            if result.returncode != 0 or "SESSION END" not in lines:
                errors = [line for line in lines if line.startswith("Error")]
                item(False, f"{label}: sta session failed (rc {result.returncode}, log {log}) {' '.join(errors[:3])}")
                continue
            if routed:
                annotation(label, lines, stitched[corner])
            no_common = sum(1 for line in lines if "No common period" in line)
            if no_common:
                print(f"NOTE {label}: {no_common} warnings of no common period between clocks")

            results = {}
            for line in lines:
                if not line.startswith("RESULT "):
                    continue
                fields = line.split()
                if len(fields) == 3 and fields[2] == "missing":
                    results[(fields[1], "missing")] = None
                    continue
                if len(fields) == 4 and fields[3] == "none":
                    results[(fields[1], fields[2])] = "none"
                    continue
                if len(fields) != 8:
                    item(False, f"{label}: unparsed line: {line}")
                    continue
                try:
                    results[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]), int(fields[5]),
                                                       fields[6], fields[7])
                except ValueError:
                    item(False, f"{label}: unparsed line: {line}")
            for clock in CLOCKS[mode]:
                if (clock, "missing") in results:
                    item(False, f"{label} {clock}: clock not defined")
                    continue
                for side, check in (("max", "setup"), ("min", "hold")):
                    figures = results.get((clock, side))
                    if figures is None:
                        item(False, f"{label} {clock} {check}: no result")
                    elif figures == "none":
                        item(False, f"{label} {clock} {check}: no timed path ends on this clock")
                    else:
                        wns, tns, count, start, endpoint = figures
                        text = f"{label} {clock} {check}: WNS {wns:.3f} ns, TNS {tns:.3f} ns, {count} failing endpoints"
                        if wns < 0:
                            text += f", worst from {start} to {endpoint}"
                        item(wns >= 0, text)
    close()


if __name__ == "__main__":
    main()
