# ============================================================================
# eco_compare.py
# Endpoint slacks of an ECO against its base layout
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="folder of the base layout's slack files")
parser.add_argument("--eco", required=True, help="folder of the changed layout's slack files")
parser.add_argument("--limit", type=float, default=0.020, help="largest loss allowed off the new logic, ns")
parser.add_argument("--out", required=True)
args = parser.parse_args()

SCENES = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]

def slacks(path):
    if not path.is_file():
        sys.exit(f"eco_compare: {path} is missing")
    header, values = None, {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            header = line
            continue
        pin, setup, hold = line.split()
        values[pin] = (float(setup), float(hold))
    if header is None or not values:
        sys.exit(f"eco_compare: {path} holds no slacks")
    return header, values

# Endpoints and worst paths through the new cells
def new_logic(path):
    if not path.is_file():
        sys.exit(f"eco_compare: {path} is missing")
    endpoints, tapped, worst, pin = set(), set(), [], None
    text = path.read_text()
    for block in text.split("### ")[1:]:
        first = block.split("\n", 1)[0].split()
        if first[0] in ("endpoints", "tapped"):
            for line in block.splitlines()[1:]:
                match = re.match(r"(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \((MET|VIOLATED)\)", line)
                if match:
                    (endpoints if first[0] == "endpoints" else tapped).add(match.group(1))
            continue
        pin, delay = first
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        worst.append((pin, delay, start.group(1) if start else "-", end.group(1) if end else "-",
                      float(slack.group(1)) if slack else None))
    return endpoints, tapped, worst

lines, failed = [], 0
for mode, corner in SCENES:
    name = f"{mode}_{corner}.txt"
    base_header, base = slacks(Path(args.base) / name)
    eco_header, eco = slacks(Path(args.eco) / name)
    endpoints, tapped, worst = new_logic(Path(args.eco) / f"{name}.paths")
    lines.append(f"{mode} {corner}: base {base_header[2:]}; eco {eco_header[2:]}")

    # Paths through the new cells
    for pin, delay, start, end, slack in worst:
        if slack is None:
            lines.append(f"  new logic {pin} {delay}: no path")
            continue
        lines.append(f"  new logic {pin} {'setup' if delay == 'max' else 'hold'} {slack:.3f} ns, {start} to {end}")
        if slack < 0:
            failed += 1
            lines.append(f"  FAIL new logic {pin}: negative slack")

    # Every other endpoint against the base
    losses = []
    for pin, (setup, hold) in eco.items():
        if pin not in base:
            continue
        old_setup, old_hold = base[pin]
        for kind, old, new in (("setup", old_setup, setup), ("hold", old_hold, hold)):
            if abs(old) > 1e29 or abs(new) > 1e29:
                continue
            if old - new > args.limit:
                losses.append((old - new, kind, pin, old, new))
    losses.sort(reverse=True)
    # A loss off the new cells misses the target, whether or not its path
    # runs through a net that the change taps, and is counted as a failure
    def place(pin):
        if pin in endpoints:
            return "new logic"
        return "FAIL tapped net" if pin in tapped else "FAIL elsewhere"
    others = [loss for loss in losses if loss[2] not in endpoints]
    elsewhere = [loss for loss in others if loss[2] not in tapped]
    lines.append(f"  {len(losses)} endpoints lose more than {args.limit * 1000:.0f} ps: "
                 f"{len(losses) - len(others)} behind the new cells, {len(others) - len(elsewhere)} behind "
                 f"a tapped net alone, {len(elsewhere)} elsewhere")
    for loss, kind, pin, old, new in losses[:12] + [loss for loss in elsewhere if loss not in losses[:12]][:8]:
        lines.append(f"  {place(pin)} {pin} {kind} {old:.3f} -> {new:.3f} ns (-{loss * 1000:.0f} ps)")
    failed += len(others)

lines.append(f"eco_compare: {'PASS' if not failed else 'FAIL'}, {failed} failures")
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
