# ============================================================================
# tree_report.py
# Clock tree cells by size and hold cells by stage
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb

STAGES = [
    ("tree, functional repair", "5_1_cts.odb"),
    ("tree, shift repair", "5_cts.odb"),
    ("routing", "6_route.odb"),
    ("ECO", "7_eco.odb"),
]

TREE = re.compile(r"^(clkbuf|clkload|eco_leaf|eco_fanout|clock_far|forwarded_clock_buffer|test_clock_buffer|.*_clock_buffer$)")
BALANCE = re.compile(r"^delaybuf_|.*(_balance\d*_delay\d+|_clock\d*_delay\d+|_test_balance_delay\d+)$")
# Hold repair names its cells holdN; the ECO stage's shift-mode delay cells,
# placed from the shift session's 'delay' lines, are eco_delay_N
HOLD = re.compile(r"^(hold\d+|eco_delay_\d+)")


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"tree_report: FAIL {path} holds no block")
    return chip.getBlock()


def cells(block, pattern):
    micron = 1.0 / block.getDbUnitsPerMicron()
    found = {}
    for inst in block.getInsts():
        if pattern.match(inst.getName()):
            master = inst.getMaster()
            found[inst.getName()] = (master.getName(), master.getWidth() * master.getHeight() * micron * micron)
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock tree cells by size and hold cells by stage")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    missing = [name for _, name in STAGES if not (build / name).is_file()]
    if missing:
        sys.exit(f"tree_report: FAIL missing {', '.join(missing)} in {build}")

    blocks = {name: read_block(build / name) for _, name in STAGES}
    final = blocks["7_eco.odb"]

    print("Clock tree cells of the ECO database, by master")
    print(f"{'master':28s} {'tree':>6s} {'balance':>8s} {'area um2':>10s}")
    tree = cells(final, TREE)
    balance = cells(final, BALANCE)
    by_master = Counter(master for master, _ in tree.values())
    by_balance = Counter(master for master, _ in balance.values())
    area = Counter()
    for master, value in list(tree.values()) + list(balance.values()):
        area[master] += value
    for master in sorted(set(by_master) | set(by_balance)):
        print(f"{master:28s} {by_master[master]:6d} {by_balance[master]:8d} {area[master]:10.0f}")
    print(f"{'total':28s} {len(tree):6d} {len(balance):8d} {sum(area.values()):10.0f}")

    print()
    print("Hold cells by stage")
    print(f"{'stage':28s} {'added':>6s} {'removed':>8s} {'held':>6s} {'area um2':>10s}")
    previous = {}
    for label, name in STAGES:
        held = cells(blocks[name], HOLD)
        added = [cell for cell in held if cell not in previous]
        removed = [cell for cell in previous if cell not in held]
        print(f"{label:28s} {len(added):6d} {len(removed):8d} {len(held):6d} "
              f"{sum(value for _, value in held.values()):10.0f}")
        previous = held


if __name__ == "__main__":
    main()
