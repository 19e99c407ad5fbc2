# ============================================================================
# tree_report.py
# Clock tree cells by size and hold cells by stage
# ============================================================================

import argparse
import json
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
# placed from the shift session's 'delay' lines, are eco_delay_N, and the
# tree stage's delay cells ahead of the scan enable's distribution are
# scan_enable_delayN. The ECO stage's delay cells ahead of the scan
# enable's distribution come from the shift session's 'buffer' lines, as
# eco_buffer_N of a delay cell's master (its electrical buffers are
# sg13g2_buf_*).
HOLD = re.compile(r"^(hold\d+|eco_delay_\d+|scan_enable_delay\d+)$")
SCAN_ENABLE_DELAY = re.compile(r"^eco_buffer_\d+$")


def is_hold(name, master):
    return bool(HOLD.match(name) or (SCAN_ENABLE_DELAY.match(name) and master.startswith("sg13g2_dlygate")))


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
        master = inst.getMaster()
        if (pattern(inst.getName(), master.getName()) if callable(pattern) else pattern.match(inst.getName())):
            found[inst.getName()] = (master.getName(), master.getWidth() * master.getHeight() * micron * micron)
    return found


def hold_endpoint_classes(block):
    """Each hold cell of the block counted once, by the kind of pin that
    its chain of hold cells ends at: an SRAM input, a port register's D
    pin (receive, SPI and transmit ports), another register's D pin, a
    scan pin, or another cell's input. A chain that ends at pins of two
    kinds counts under 'several'. Antenna diodes are not pins here."""
    held = {inst.getName(): inst for inst in block.getInsts()
            if is_hold(inst.getName(), inst.getMaster().getName())}

    def ends(inst, seen):
        found = []
        for output in inst.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            for load in output.getNet().getITerms():
                if not load.isInputSignal():
                    continue
                name = load.getInst().getName()
                if name in held:
                    if name not in seen:
                        seen.add(name)
                        found += ends(load.getInst(), seen)
                elif load.getInst().getMaster().getName() != "sg13g2_antennanp":
                    found.append(load)
        return found

    def kind(iterm):
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.getType() == "BLOCK":
            return "SRAM input"
        if pin in ("SCD", "SCE"):
            return "scan pin"
        if pin == "D":
            if re.search(r"\.u_(rx|spi|tx)_port\.|^core_(tx|spi)", inst.getName()):
                return "port register D"
            return "other register D"
        return "other cell input"

    classes = Counter()
    for inst in held.values():
        kinds = {kind(iterm) for iterm in ends(inst, {inst.getName()})}
        classes["several" if len(kinds) > 1 else (kinds.pop() if kinds else "no load")] += 1
    return classes


CLOCK_INPUTS = {"A", "CLK", "A0", "A1"}


def tree_levels(block):
    """Tree and balance cells by depth below the clock pads, counted in
    tree and balance cells, through clock gates and multiplexers"""
    levels = Counter()
    roots = []
    for port in ("clk", "rx_clk", "spi_sck"):
        pad = block.findInst(f"u_pad_{port}")
        if pad is None or pad.findITerm("p2c").getNet() is None:
            sys.exit(f"tree_report: FAIL no clock pad u_pad_{port}")
        roots.append((pad.findITerm("p2c").getNet(), 0))
    seen = set()
    while roots:
        net, depth = roots.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() not in CLOCK_INPUTS:
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getType() != "CORE" or not re.match(r"sg13g2_(buf|inv|dlygate|slgcp|mux2)", master.getName()):
                continue
            if master.getName().startswith("sg13g2_slgcp") and iterm.getMTerm().getName() != "CLK":
                continue
            counted = bool(TREE.match(inst.getName()) or BALANCE.match(inst.getName()))
            level = depth + 1 if counted else depth
            if counted:
                levels[(level, master.getName())] += 1
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    roots.append((out.getNet(), level))
    return levels


def main():
    parser = argparse.ArgumentParser(description="Clock tree cells by size and hold cells by stage")
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the run")
    parser.add_argument("--clocks", nargs=2, required=True, help="clock_report.tcl's files, func and shift")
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
    print("Tree and balance cells of the ECO database by level below the clock pads")
    levels = tree_levels(final)
    masters = sorted({master for _, master in levels})
    print(f"{'level':>5s} " + " ".join(f"{m.replace('sg13g2_', ''):>14s}" for m in masters))
    for level in sorted({level for level, _ in levels}):
        print(f"{level:5d} " + " ".join(f"{levels[(level, m)]:14d}" for m in masters))

    print()
    print("Hold cells by stage and mode")
    print(f"{'stage':28s} {'added':>6s} {'removed':>8s} {'held':>6s} {'area um2':>10s}")
    previous = {}
    modes = Counter()
    for label, name in STAGES:
        held = cells(blocks[name], is_hold)
        added = [cell for cell in held if cell not in previous]
        removed = [cell for cell in previous if cell not in held]
        print(f"{label:28s} {len(added):6d} {len(removed):8d} {len(held):6d} "
              f"{sum(value for _, value in held.values()):10.0f}")
        for cell in added:
            shift = label == "tree, shift repair" or cell.startswith(("eco_delay_", "eco_buffer_"))
            modes["shift" if shift else "func"] += 1
        previous = held
    kept = set(previous)
    print(f"added in functional mode {modes['func']}, in shift mode {modes['shift']}; "
          f"held at the end {len(kept)}, of them shift-mode delay cells of the ECO "
          f"{sum(1 for cell in kept if cell.startswith(('eco_delay_', 'eco_buffer_')))}")
    classes = hold_endpoint_classes(final)
    print("hold cells of the ECO database by the pin that their chain ends at: " +
          ", ".join(f"{kind} {count}" for kind, count in classes.most_common()))

    print()
    print("Clock nets and insertion delay at the slow corner, sign-off's extraction (clock_report.tcl)")
    for path in args.clocks:
        lines = Path(path).read_text().splitlines()
        if not any(line.startswith("slew ") for line in lines) or not any(line.startswith("insertion ") for line in lines):
            sys.exit(f"tree_report: FAIL {path} has no slew or insertion lines")
        for line in lines:
            print(line)

    print()
    report = json.loads(Path(args.signoff).read_text())
    figures = report.get("figures", {})
    if "clock_power_mw" not in figures or "power_mw" not in figures:
        sys.exit("tree_report: FAIL no clock_power_mw or power_mw in the sign-off report")
    print(f"Sign-off power, tap-pass window: total {figures['power_mw']:.2f} mW, "
          f"clock {figures['clock_power_mw']:.2f} mW")

    chains = build / "5_scan_order.rpt"
    print()
    print("Scan chains by clock leaf (tree stage)")
    if not chains.is_file():
        sys.exit(f"tree_report: FAIL missing {chains}")
    print(chains.read_text().rstrip())


if __name__ == "__main__":
    main()
