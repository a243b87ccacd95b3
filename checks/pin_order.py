#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin sides and order of both routed levels
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PIN_TABLES = REPO / "flow" / "pins"
DESIGNS = ["agc_port", "niwot_agc"]
PARTITIONS = 4
LANES_PER_PARTITION = 4

passed = 0
failed = 0
report_lines = []


def say(text=""):
    report_lines.append(text)
    print(text)


def item(ok, text):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    say(f"{'PASS' if ok else 'FAIL'} {text}")


# ----------------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------------

def read_table(path):
    """Pins of one edge table, west to east."""
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["group", "centre", "pin"]:
        raise SystemExit(f"FAIL {path}: unexpected header {rows[0] if rows else 'none'}")
    groups = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != 3:
            raise SystemExit(f"FAIL {path}:{number}: cannot read {row}")
        group, centre, pin = row
        members = groups.setdefault(group, (float(centre), []))[1]
        bus = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pin)
        if bus:
            name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if first <= last else -1
            members.extend(f"{name}[{bit}]" for bit in range(first, last + step, step))
        else:
            members.append(pin)
    order = []
    for centre, members in sorted(groups.values(), key=lambda group: group[0]):
        order.extend(members)
    return order


def partition_pin_at_top(pin, partition):
    """Name of the block pin above a partition's south pin."""
    lane = re.fullmatch(r"(rx_clk|rx_rst_n|rx_data|rx_marker)_(\d+)(\[\d+\])?", pin)
    if lane:
        number = partition * LANES_PER_PARTITION + int(lane.group(2))
        return f"{lane.group(1)}_{number}{lane.group(3) or ''}"
    beam = re.fullmatch(r"(beam_data|beam_valid|beam_frame)(\[\d+\])?", pin)
    if beam:
        return f"{beam.group(1)}_{partition}{beam.group(2) or ''}"
    raise SystemExit(f"FAIL partition south pin {pin} has no block pin")


def expected_edges(design):
    """{edge: pins west to east} from the tables."""
    edges = {}
    for path in sorted(PIN_TABLES.glob(f"{design}.*.csv")):
        edges[path.stem.split(".")[-1]] = read_table(path)
    # The top's lanes, lane resets and beams stand over the partitions'
    # own, u_port0 at the west end: partition p carries lanes 4p to 4p+3
    # and beam p
    if design == "niwot_agc":
        partition_south = read_table(PIN_TABLES / "agc_port.south.csv")
        edges["south"] = [partition_pin_at_top(pin, partition)
                          for partition in range(PARTITIONS)
                          for pin in partition_south]
    if not edges:
        raise SystemExit(f"FAIL no pin tables for {design} in {PIN_TABLES}")
    return edges


# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def read_def_pins(path):
    """Die box and {pin: record} from the PINS section of a DEF."""
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                    text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^PINS (\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not die or not units or not section:
        raise SystemExit(f"FAIL {path}: no DIEAREA, UNITS or PINS section")
    die = tuple(int(value) for value in die.groups())
    dbu = int(units.group(1))
    entries = [entry.strip() for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)
               if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise SystemExit(f"FAIL {path}: PINS says {section.group(1)}, found {len(entries)}")
    pins = {}
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        layers = set()
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            rects = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not rects or not place:
                raise SystemExit(f"FAIL {path}: cannot read pin {name}")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in rects:
                x1, y1 = orient(int(corners[0]), int(corners[1]), orientation)
                x2, y2 = orient(int(corners[2]), int(corners[3]), orientation)
                shapes.append((layer, origin_x + min(x1, x2), origin_y + min(y1, y2),
                               origin_x + max(x1, x2), origin_y + max(y1, y2)))
                layers.add(layer)
        pins[name] = {"use": use, "shapes": shapes, "layers": sorted(layers)}
    return die, dbu, pins


def pin_edge(shapes, die):
    """Edge a signal pin touches, and its place along that edge."""
    low_x, low_y, high_x, high_y = die
    touching = []
    for _, x1, y1, x2, y2 in shapes:
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        if y1 <= low_y:
            touching.append(("south", centre_x))
        if y2 >= high_y:
            touching.append(("north", centre_x))
        if x1 <= low_x:
            touching.append(("west", centre_y))
        if x2 >= high_x:
            touching.append(("east", centre_y))
    edges = {edge for edge, _ in touching}
    if len(edges) != 1:
        return None, None
    return touching[0]


# ----------------------------------------------------------------------------
# Report helpers
# ----------------------------------------------------------------------------

def runs(pins):
    """Pins in order, consecutive bits of a bus as one range."""
    text = []
    index = 0
    while index < len(pins):
        bus = re.fullmatch(r"(.*)\[(\d+)\]", pins[index])
        end = index
        if bus:
            step = 0
            while end + 1 < len(pins):
                following = re.fullmatch(r"(.*)\[(\d+)\]", pins[end + 1])
                if not following or following.group(1) != bus.group(1):
                    break
                delta = int(following.group(2)) - int(re.fullmatch(r".*\[(\d+)\]", pins[end]).group(1))
                if abs(delta) != 1 or (step and delta != step):
                    break
                step = delta
                end += 1
        if end > index:
            last = re.fullmatch(r".*\[(\d+)\]", pins[end]).group(1)
            text.append(f"{bus.group(1)}[{bus.group(2)}:{last}]")
        else:
            text.append(pins[index])
        index = end + 1
    return text


def wrap(words, indent="    ", width=78):
    lines = []
    line = indent
    for word in words:
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += word + " "
    if line.strip():
        lines.append(line.rstrip())
    return lines


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

def check_level(design, def_path):
    say(f"== {design}: {def_path}")
    die, dbu, pins = read_def_pins(def_path)
    expected = expected_edges(design)
    side_of = {}
    for edge, order in expected.items():
        for pin in order:
            if pin in side_of:
                raise SystemExit(f"FAIL {design}: {pin} is in the {side_of[pin]} and {edge} tables")
            side_of[pin] = edge

    placed = {}
    supplies = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((name, pin))
            continue
        edge, position = pin_edge(pin["shapes"], die)
        placed[name] = (edge, position, pin["layers"])

    # Supply pins
    for name, pin in supplies:
        say(f"supply {name} ({pin['use'].lower()}): {len(pin['shapes'])} shapes on "
            f"{', '.join(pin['layers'])}")

    # Order along each edge, west to east or south to north
    found_order = {}
    for edge in ("south", "north", "west", "east"):
        on_edge = sorted((position, name) for name, (side, position, _) in placed.items() if side == edge)
        found_order[edge] = [name for _, name in on_edge]
        say(f"{edge} edge, {len(on_edge)} pins, {'west to east' if edge in ('south', 'north') else 'south to north'}:")
        for line in wrap(runs(found_order[edge])):
            say(line)
        positions = [position for position, _ in on_edge]
        shared = len(positions) - len(set(positions))
        if shared:
            item(False, f"{design} {edge}: {shared} pins share a place with another")

    # Sides
    off_boundary = sorted(name for name, (side, _, _) in placed.items() if side is None)
    no_side = sorted(name for name, (side, _, _) in placed.items() if side and name not in side_of)
    wrong_side = sorted((name, side, side_of[name]) for name, (side, _, _) in placed.items()
                        if side and name in side_of and side != side_of[name])
    missing = sorted(name for name in side_of if name not in placed)
    for name in off_boundary:
        say(f"  {name}: not on one die edge")
    for name in no_side:
        say(f"  {name}: on the {placed[name][0]} edge, in no pin table")
    for name, side, table_side in wrong_side:
        say(f"  {name}: on the {side} edge, the tables put it on the {table_side}")
    for name in missing:
        say(f"  {name}: in the {side_of[name]} table, not in the layout")
    item(not (off_boundary or no_side or wrong_side or missing),
         f"{design} sides: {len(placed)} signal pins, {len(wrong_side)} on a wrong edge, "
         f"{len(off_boundary)} off the boundary, {len(no_side)} in no table, {len(missing)} missing")

    # Order against the tables
    for edge, order in expected.items():
        wanted = [name for name in order if placed.get(name, (None,))[0] == edge]
        found = [name for name in found_order[edge] if name in side_of and side_of[name] == edge]
        moved = [index for index, (want, got) in enumerate(zip(wanted, found)) if want != got]
        if moved:
            first = moved[0]
            say(f"  {edge} order departs at position {first}: table "
                f"{' '.join(wanted[max(0, first - 1):first + 3])}, layout "
                f"{' '.join(found[max(0, first - 1):first + 3])}")
        source = "the partitions' south table, u_port0 to u_port3" \
            if design == "niwot_agc" and edge == "south" else f"{design}.{edge}.csv"
        item(not moved and len(wanted) == len(found),
             f"{design} {edge} order: {len(found)} pins against {source}, {len(moved)} out of place")
    say()


def main():
    parser = argparse.ArgumentParser(description="Pin sides and order of both routed levels")
    parser.add_argument("--build", default="build", help="build folder holding <design>/final.def")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="DESIGN=PATH",
                        help="read this DEF for a design in place of its final.def")
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()

    sources = {design: Path(args.build) / design / "final.def" for design in DESIGNS}
    for override in args.defs:
        design, _, path = override.partition("=")
        if design not in sources or not path:
            raise SystemExit(f"FAIL --def {override}: expected one of {', '.join(DESIGNS)}=PATH")
        sources[design] = Path(path)
    for design, path in sources.items():
        if not path.is_file():
            raise SystemExit(f"FAIL {design}: no layout at {path}")

    for design, path in sources.items():
        check_level(design, path)
    say(f"{passed} passed, {failed} failed")

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(report_lines) + "\n")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
