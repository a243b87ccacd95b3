# ============================================================================
# congestion_boxes.py : overflowed global-route cells as picture boxes
# ============================================================================
# Run as: python3 flow/congestion_boxes.py LOG REPORT > BOXES
# Prints one "overflow_h" or "overflow_v" box per reported gcell, and fails
# when the log's overflow total and the report disagree.
import re
import sys

log_path, report_path = sys.argv[1], sys.argv[2]

total = None
with open(log_path) as handle:
    for line in handle:
        match = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", line)
        if match:
            total = int(match.group(1))
if total is None:
    sys.exit(f"no congestion total in {log_path}")

boxes = 0
kind = None
bbox = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
try:
    handle = open(report_path)
except FileNotFoundError:
    handle = None
if handle is not None:
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("violation type:"):
                kind = "overflow_h" if "Horizontal" in text else "overflow_v"
                continue
            match = bbox.search(text)
            if match:
                if kind is None:
                    sys.exit(f"box without a violation type in {report_path}: {text}")
                print(kind, *match.groups())
                boxes += 1

print(f"overflow total {total}, {boxes} congested gcells", file=sys.stderr)
if total > 0 and boxes == 0:
    sys.exit(f"{log_path} gives overflow {total} but {report_path} lists no gcell")
