# ============================================================================
# antenna_strict.py
# Antenna ratios of the final GDS with a protection diode counted only where
# the layers built so far join it to the gate
# ============================================================================
#
# The kit's antenna deck counts a net as protected when a diode of more than
# 0.16 um2 sits anywhere on it, even where only a higher metal joins the
# diode to the gate. During manufacture the gate then sees the charge of the
# lower layers unprotected. The flow puts a diode beside each SRAM input and
# beside each gate that an SRAM output drives (route.tcl); this check shows
# whether any net in the GDS still breaks the ratio limits of the layers
# below its diode's first joining layer.
#
# The deck is derived from the kit's own at run time, in the work folder:
#   - the net-wide diode flag is cleared, so every net is judged against the
#     limits without a diode (Ant.b 200 and Ant.d 20 in the kit's rules);
#   - each layer's ratio counts as zero on a net where the layers up to and
#     including that one join a diode of more than 0.16 um2 to the gate;
#   - the deck's own folder is named, since the copy runs from elsewhere.
# Each of the three edits must match exactly once, or the check fails.
#
# The check passes with no item in the report. Any item fails it and is
# listed with its rule and location. A missing tool, deck, GDS or report,
# or a report that cannot be read, fails it too.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

NAME = "antenna_strict"


class CannotRun(Exception):
    pass


def finish(passed, failed):
    print(f"{NAME}: {passed} passed, {failed} failed")
    sys.stdout.flush()
    os._exit(1 if failed or not passed else 0)


def kit_deck_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    folder = Path(root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    if not (folder / "antenna.drc").is_file():
        raise CannotRun(f"no antenna deck in {folder}")
    return folder


# The three edits, each as (description, pattern, replacement); the pattern
# must occur exactly once in the kit's deck
def strict_deck(folder):
    text = (folder / "antenna.drc").read_text()
    edits = [
        ("net-wide diode flag cleared",
         re.compile(re.escape("area(d) > 0.16 ? 1 : 0")), "0"),
        ("diode layer joined to each layer's ratio",
         re.compile(re.escape("{ var =>")), '{ "d" => diode, var =>'),
        ("layer ratio zero where a diode is joined",
         re.compile(re.escape("area(#{var})")), "area(d) > 0.16 ? 0 : area(#{var})"),
        ("deck folder named",
         re.compile(r"^( *)script_dir = .*$", re.M), r"\1script_dir = '" + str(folder) + "'"),
    ]
    for description, pattern, replacement in edits:
        found = len(pattern.findall(text))
        if found != 1:
            raise CannotRun(f"edit '{description}': pattern found {found} times in the kit's deck, expected once")
        text = pattern.sub(replacement, text)
    return text


def run_deck(deck, gds, topcell, report, threads, log):
    command = ["klayout", "-b", "-r", str(deck),
               "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    print("running: " + " ".join(command))
    sys.stdout.flush()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CannotRun(f"klayout ended with status {status} (log {log})")
    if not report.is_file():
        raise CannotRun(f"klayout wrote no report {report}")


# Items of the report by category, with the first value of each item
def read_report(report):
    try:
        tree = ElementTree.parse(report)
    except ElementTree.ParseError as error:
        raise CannotRun(f"report {report} cannot be read: {error}")
    root = tree.getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CannotRun(f"report {report} has no categories or items section")
    rules = [category.findtext("name") for category in categories.iter("category")]
    if not any(rule and rule.startswith("Ant.b_") for rule in rules):
        raise CannotRun(f"report {report} names no Ant.b rule: the deck did not run its ratio rules")
    found = []
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = item.find("values")
        first = ""
        if values is not None:
            value = values.find("value")
            if value is not None and value.text:
                first = value.text.strip()
        found.append((category, first))
    return rules, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    passed = failed = 0
    try:
        gds = Path(args.gds)
        if not gds.is_file():
            raise CannotRun(f"no GDS {gds}")
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        deck = work / "antenna_strict.drc"
        deck.write_text(strict_deck(kit_deck_dir()))
        report = work / "antenna_strict.lyrdb"
        if report.exists():
            report.unlink()
        run_deck(deck, gds.resolve(), args.topcell, report, args.threads, work / "antenna_strict.log")
        rules, found = read_report(report)
    except CannotRun as error:
        print(f"FAIL {NAME}: cannot run: {error}")
        finish(passed, failed + 1)

    print(f"{len(rules)} rules in the report, {len(found)} items")
    by_rule = Counter(category for category, _ in found)
    for category, _ in found:
        if not category:
            print("FAIL an item without a rule")
            finish(passed, failed + 1)
    for rule in sorted(by_rule):
        print(f"FAIL {rule}: {by_rule[rule]} items")
        failed += 1
    for category, first in found[:40]:
        print(f"  {category}: {first}")
    if not found:
        print(f"PASS no net over a ratio limit in {args.gds} ({args.topcell})")
        passed += 1
    finish(passed, failed)


if __name__ == "__main__":
    main()
