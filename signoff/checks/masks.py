# ============================================================================
# masks.py
# Per-layer comparison of two GDS files
# ============================================================================

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as kdb

NAME = "masks"
LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class CannotRun(Exception):
    pass


# Kit layer names by GDS layer and datatype, as "Metal2.filler"
def kit_layer_names():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    path = Path(root) / LAYER_PROPERTIES
    if not path.is_file():
        raise CannotRun(f"no layer properties file {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        if not name or not source:
            continue
        layer, _, datatype = source.partition("/")
        if not (layer.isdigit() and datatype.isdigit()):
            raise CannotRun(f"layer {name} in {path} has a source {source} that is not layer/datatype")
        names[(int(layer), int(datatype))] = name
    if not names:
        raise CannotRun(f"no layer names in {path}")
    return names


def finish(passed, failed):
    print(f"{NAME}: {passed} passed, {failed} failed")
    sys.stdout.flush()
    sys.exit(1 if failed or not passed else 0)


def read_layout(path, top_name):
    if not Path(path).is_file():
        raise CannotRun(f"no GDS {path}")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path} has no cell {top_name}")
    return layout, top


# Flat shape count of each layer: every cell's shapes times the number of
# times the top cell places it, arrays included
def flat_counts(layout, top):
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = placed.get(index, 0)
        if times == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + times * instance.cell_inst.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(times * layout.cell(index).shapes(layer).size()
                                                  for index, times in placed.items())
    return counts


# Texts carry no area, so they are compared by string and position
def flat_texts(top, layer):
    return Counter((text.string, text.x, text.y) for text in kdb.Texts(top.begin_shapes_rec(layer)).each())


def main():
    parser = argparse.ArgumentParser(description="Per-layer comparison of two GDS files")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", default="pallene_chip")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers that must not change, every datatype")
    parser.add_argument("--changeable", nargs="*", default=[], help="layers that may change, every datatype")
    parser.add_argument("--out", help="table of the changed layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile side in um")
    args = parser.parse_args()
    start = time.time()

    try:
        names = kit_layer_names()
        kit_layers = {name.split(".")[0] for name in names.values()}
        unknown = [layer for layer in args.frozen + args.changeable if layer not in kit_layers]
        if unknown:
            raise CannotRun(f"no kit layer named {', '.join(unknown)}")
        both = set(args.frozen) & set(args.changeable)
        if both:
            raise CannotRun(f"{', '.join(sorted(both))} named both frozen and changeable")

        base, base_top = read_layout(args.base, args.top)
        changed, changed_top = read_layout(args.changed, args.top)
        if abs(base.dbu - changed.dbu) > 1e-12:
            raise CannotRun(f"database units differ: {base.dbu} and {changed.dbu} um")
        print(f"{NAME}: base {args.base}, changed {args.changed}, top {args.top}, "
              f"read in {time.time() - start:.0f} s")
        base_counts = flat_counts(base, base_top)
        changed_counts = flat_counts(changed, changed_top)
        layers = sorted(set(base_counts) | set(changed_counts))
        unmapped = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in names]
        if unmapped:
            raise CannotRun(f"GDS layers {', '.join(unmapped)} have no name in the kit's layer properties")

        # Layer table
        rows = []
        print(f"{'layer':<22} {'gds':>7} {'base':>10} {'changed':>10} {'differ':>8} {'xor um2':>12}  class")
        for key in layers:
            name = names[key]
            kind = "frozen" if name.split(".")[0] in args.frozen else \
                "changeable" if name.split(".")[0] in args.changeable else "unlisted"
            base_layer = base.layer(*key)
            changed_layer = changed.layer(*key)

            # XOR in tiles, merged again after, so a polygon cut by a tile
            # boundary counts once
            difference = kdb.Region()
            tiles = kdb.TilingProcessor()
            tiles.input("a", base, base_top.cell_index(), base_layer)
            tiles.input("b", changed, changed_top.cell_index(), changed_layer)
            tiles.output("o", difference)
            tiles.dbu = base.dbu
            tiles.tile_size(args.tile, args.tile)
            tiles.threads = args.threads
            tiles.queue("_output(o, a ^ b)")
            tiles.execute(f"XOR {name}")
            difference.merge()

            base_texts = flat_texts(base_top, base_layer)
            changed_texts = flat_texts(changed_top, changed_layer)
            text_changes = sum(((base_texts - changed_texts) + (changed_texts - base_texts)).values())
            count = difference.count() + text_changes
            area = difference.area() * base.dbu ** 2
            rows.append((name, key, kind, count, area))
            print(f"{name:<22} {key[0]:>3}/{key[1]:<3} {base_counts.get(key, 0):>10} "
                  f"{changed_counts.get(key, 0):>10} {count:>8} {area:>12.3f}  {kind}")
            sys.stdout.flush()
    except (CannotRun, RuntimeError) as error:
        print(f"FAIL {NAME}: cannot run: {error}")
        finish(0, 1)

    # Verdict, one item for each frozen layer
    passed = failed = 0
    for name, key, kind, count, area in rows:
        if kind == "frozen" and count:
            print(f"FAIL {name}: {count} changed polygons")
            failed += 1
        elif kind == "frozen":
            passed += 1
        elif kind == "unlisted":
            print(f"FAIL {name}: layer {name.split('.')[0]} is named neither frozen nor changeable"
                  + (f", {count} changed polygons" if count else ""))
            failed += 1
    changed_rows = [row for row in rows if row[3]]
    if args.out:
        with open(args.out, "w") as table:
            table.write("layer,gds,class,changed_polygons,xor_um2\n")
            for name, key, kind, count, area in changed_rows:
                table.write(f"{name},{key[0]}/{key[1]},{kind},{count},{area:.3f}\n")
    print(f"{NAME}: {len(rows)} layers compared, {len(changed_rows)} changed "
          f"({', '.join(row[0] for row in changed_rows) or 'none'}), wall time {time.time() - start:.0f} s")
    if not passed:
        print(f"FAIL {NAME}: no frozen layer in either file")
    elif not failed:
        print(f"PASS {NAME}: none of {passed} frozen layers changed")
    finish(passed, failed)


if __name__ == "__main__":
    main()
