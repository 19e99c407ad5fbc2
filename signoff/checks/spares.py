# ============================================================================
# spares.py
# Spare cells used and left by a metal-only change
# ============================================================================

import argparse
import os
import re
import sys
import time
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

NAME = "spares"
TIE_NAME = re.compile(r"^spare_(.+)_tie\d+$")


class CannotRun(Exception):
    pass


def read_block(path):
    if not Path(path).is_file():
        raise CannotRun(f"no database {path}")
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise CannotRun(f"{path} holds no block")
    return database, block


# Group of a spare cell or tie cell from its name, spare_<group>_<cell> or
# spare_<group>_tie<k>, else None
def group_of(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if name.startswith("spare_") and name.endswith("_" + master):
        return name[len("spare_"):-len(master) - 1]
    match = TIE_NAME.match(name)
    return match.group(1) if match else None


def centre(inst, micron):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 * micron, (box.yMin() + box.yMax()) / 2 * micron)


def main():
    parser = argparse.ArgumentParser(description="Spare cells used and left by a metal-only change")
    parser.add_argument("--base", required=True, help="database before the change")
    parser.add_argument("--changed", required=True, help="database after the change")
    parser.add_argument("--limit", type=float, default=floorplan.SPARE_REACH_UM, help="spare reach in um")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()
    start = time.time()
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    try:
        base_database, base = read_block(args.base)
        changed_database, changed = read_block(args.changed)
        micron = 1.0 / changed.getDbUnitsPerMicron()

        # Spare cells of the base database by group
        groups = {}
        ties = {}
        spares_in_base = set()
        for inst in base.getInsts():
            group = group_of(inst)
            if floorplan.is_spare(inst):
                spares_in_base.add(inst.getName())
                groups.setdefault(group, []).append(inst.getName())
            elif group is not None and TIE_NAME.match(inst.getName()):
                ties[group] = ties.get(group, 0) + 1
        if not spares_in_base:
            raise CannotRun(f"no spare cells (outputs open, inputs tied) in {args.base}")

        # Spare cells left and the cells they must reach. A cell that only
        # the change leaves with open outputs, such as a tie cell whose loads
        # were all cut, counts as neither, since no later fix can use it.
        spares_left = set()
        cells, cell_names = [], []
        spare_points = []
        new_spares = []
        missing = []
        for name in spares_in_base:
            if changed.findInst(name) is None:
                missing.append(name)
        for inst in changed.getInsts():
            if floorplan.classify(inst.getMaster()) != "cell" or not inst.isPlaced():
                continue
            if floorplan.is_spare(inst):
                if inst.getName() in spares_in_base:
                    spares_left.add(inst.getName())
                    spare_points.append(centre(inst, micron))
                else:
                    new_spares.append(inst.getName())
            else:
                cells.append(centre(inst, micron))
                cell_names.append(inst.getName())
    except CannotRun as error:
        print(f"FAIL {NAME}: cannot run: {error}")
        print(f"{NAME}: 0 passed, 1 failed")
        sys.stdout.flush()
        os._exit(1)

    # Groups
    say(f"{NAME}: base {args.base}, changed {args.changed}")
    say(f"{'group':<10} {'cells':>6} {'ties':>5} {'used':>5} {'left':>5}  used cells")
    total_cells = total_used = 0
    for group in sorted(groups, key=lambda name: (name is None, re.sub(r"\d+", lambda digits: digits.group().zfill(6),
                                                                   str(name)))):
        members = groups[group]
        used = sorted(name for name in members if name not in spares_left)
        total_cells += len(members)
        total_used += len(used)
        label = "unnamed" if group is None else group
        say(f"{label:<10} {len(members):>6} {ties.get(group, 0):>5} {len(used):>5} {len(members) - len(used):>5}  "
            + " ".join(used))
    say(f"{'total':<10} {total_cells:>6} {sum(ties.values()):>5} {total_used:>5} {total_cells - total_used:>5}  "
        f"in {len(groups)} groups")
    if new_spares:
        say(f"{NAME}: {len(new_spares)} cells with open outputs in the change only, not counted: "
            + " ".join(sorted(new_spares)))

    # Reach of the spares left
    passed = failed = 0
    if missing:
        say(f"FAIL missing: {len(missing)} spare cells of the base are not in the change "
            f"({', '.join(sorted(missing)[:5])})")
        failed += 1
    if not spare_points or not cells:
        say(f"FAIL reach: {len(spare_points)} spare cells and {len(cells)} other cells left in {args.changed}")
        failed += 1
    else:
        points = numpy.array(cells)
        distance = floorplan.nearest_spare(points, numpy.array(spare_points))
        beyond = numpy.nonzero(distance > args.limit)[0]
        farthest = int(distance.argmax())
        say(f"reach: farthest cell {cell_names[farthest]} at ({points[farthest][0]:.1f}, {points[farthest][1]:.1f}) um "
            f"is {distance[farthest]:.1f} um from a spare cell left, limit {args.limit:.0f} um")
        if len(beyond):
            say(f"FAIL reach: {len(beyond)} of {len(cells)} cells beyond {args.limit:.0f} um of a spare cell left")
            for index in beyond[numpy.argsort(-distance[beyond])][:20]:
                say(f"  {cell_names[index]} at ({points[index][0]:.1f}, {points[index][1]:.1f}) um: "
                    f"{distance[index]:.1f} um")
            failed += 1
        else:
            say(f"pass reach: every one of {len(cells)} cells within {args.limit:.0f} um of a spare cell left")
            passed += 1

    say(f"{NAME}: wall time {time.time() - start:.0f} s")
    say(f"{NAME}: {passed} passed, {failed} failed")
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    sys.stdout.flush()
    os._exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL {NAME}: the check stopped: {type(error).__name__}: {error}")
        print(f"{NAME}: 0 passed, 1 failed")
        sys.stdout.flush()
        os._exit(1)
