# ============================================================================
# views_report.py
# Hand-off manifest, read-back summary and report collection
# ============================================================================

import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

NAME = "views"

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES   = ["func", "shift"]
NAME = "pallene"
WINDOWS = [NAME, f"{NAME}-fft"]
RAILS   = ["VDD", "VSS"]
SHARE   = 0.70

# Nominal conditions that each corner's timing model must carry
CONDITIONS = {"slow_1p08V_125C": (1.08, 125.0), "typ_1p20V_25C": (1.20, 25.0), "fast_1p32V_m40C": (1.32, -40.0)}


class Summary:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, good, name, text):
        verdict = "PASS" if good else "FAIL"
        self.failed += not good
        self.lines.append(f"{verdict:<5} {name:<34} {text}")

    def text(self, line=""):
        self.lines.append(line)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Read-back verdicts from the tool logs
# ----------------------------------------------------------------------------

def readback(views, summary):
    expected = (["pallene_chip.gds", "pallene_chip.lef", "pallene_chip.v", "pallene_chip.pg.v", "timing"]
                + [f"pallene_chip_{corner}.lib" for corner in CORNERS]
                + [f"{corner}.spef" for corner in CORNERS]
                + [f"pallene_chip_{mode}.sdc" for mode in MODES])
    verdicts = {view: [] for view in expected}
    slacks = {}
    for log in sorted((views / "logs").glob("*.log")):
        for line in log.read_text(errors="replace").splitlines():
            found = re.match(r"readback: (PASS|FAIL) (\S+) (.*)$", line)
            if found:
                verdicts.setdefault(found.group(2), []).append((found.group(1) == "PASS", found.group(3)))
            found = re.match(r"readback: slack (\S+) (\S+) setup (\S+) hold (\S+)$", line)
            if found:
                slacks[(found.group(1), found.group(2))] = (float(found.group(3)), float(found.group(4)))

    # Pad order table and its copy in the integration notes
    log = views / "logs" / "pad_order.log"
    text = log.read_text(errors="replace") if log.is_file() else ""
    written = re.search(r"^pad_order: (\d+) pads written", text, flags=re.M)
    verdicts["pad_order.csv"] = [(bool(written) and "pad_order: FAIL" not in text,
                                  "; ".join(re.findall(r"^pad_order: (.*)$", text, flags=re.M)) or "no pad_order.log")]

    summary.text("Read-back of each view")
    summary.text()
    for view, items in verdicts.items():
        if not items:
            summary.item(False, view, "no read-back verdict in views/logs (the reading session did not finish)")
        for good, text in items:
            summary.item(good, view, text)
    return slacks


# The fast model must not carry the slow delays, which a session with
# several corners loaded would give it
def liberty_models(views, summary):
    totals = {}
    for corner in CORNERS:
        path = views / "liberty" / f"pallene_chip_{corner}.lib"
        if not path.is_file():
            summary.item(False, path.name, "not written")
            continue
        text = path.read_text()
        voltage = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
        delays = [float(value) for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\(([^)]*)\)", text)
                  for value in re.findall(r"[-0-9.eE]+", table)]
        wanted = CONDITIONS[corner]
        good = (voltage and temperature and delays and abs(float(voltage.group(1)) - wanted[0]) < 1e-3
                and abs(float(temperature.group(1)) - wanted[1]) < 1e-3)
        totals[corner] = sum(delays)
        summary.item(good, path.name, f"nominal {voltage.group(1) if voltage else '?'} V, "
                                      f"{temperature.group(1) if temperature else '?'} C, "
                                      f"{len(delays)} delay values summing to {sum(delays):.3f} ns")
    if len(totals) == len(CORNERS):
        slow, typ, fast = (totals[corner] for corner in CORNERS)
        summary.item(slow > typ > fast, "liberty corner order",
                     f"delay sums slow {slow:.3f} > typ {typ:.3f} > fast {fast:.3f} ns")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def manifest(views, build, signoff, summary):
    sources = {
        "pallene_chip.gds": f"copy of {build}/6_final.gds, the sealed and filled layout that DRC and LVS judge",
        "pallene_chip.lef": "write_abstract_lef of 6_final.odb",
        "pallene_chip.v": f"copy of {build}/6_final.v, the final netlist without fill and decap",
        "pallene_chip.pg.v": "write_verilog -include_pwr_gnd of 6_final.odb, every physical cell kept",
        "pad_order.csv": "flow/pad_order.py on 6_final.odb",
    }
    for corner in CORNERS:
        sources[f"liberty/pallene_chip_{corner}.lib"] = (
            f"write_timing_model, functional mode, {corner} alone in its session, with its SPEF")
        sources[f"spef/{corner}.spef"] = (
            f"copy of sign-off's extraction {signoff}/{NAME}/parasitics/{corner}.spef of the same database")
    for mode in MODES:
        sources[f"sdc/pallene_chip_{mode}.sdc"] = (
            f"write_sdc after constraints/{mode}.sdc with propagated clocks, slow corner session")

    final = build / "6_final.odb"
    lines = ["# Hand-off views of pallene_chip",
             f"# Final database {final}, sha256 {sha256(final) if final.is_file() else 'missing'}", ""]
    lines.append(f"{'sha256':<64}  {'bytes':>11}  view, source")
    for view, source in sources.items():
        path = views / view
        if path.is_file():
            lines.append(f"{sha256(path)}  {path.stat().st_size:>11}  {view}, {source}")
        else:
            lines.append(f"{'missing':<64}  {'':>11}  {view}, {source}")
            summary.item(False, view, "not written")

    # Byte-for-byte copies
    for view, original in (("pallene_chip.gds", build / "6_final.gds"), ("pallene_chip.v", build / "6_final.v")):
        if (views / view).is_file() and original.is_file():
            summary.item(sha256(views / view) == sha256(original), f"{view} copy",
                         f"sha256 against {original}")

    # The copied parasitics belong to this database only if sign-off
    # extracted them from the same bytes
    exported = signoff / NAME / "layout" / "final.odb"
    if exported.is_file() and final.is_file():
        same = sha256(exported) == sha256(final)
        summary.item(same, "spef source", f"sign-off's {exported} {'equals' if same else 'differs from'} {final}")
        lines.append("")
        lines.append(f"# The SPEF files were extracted by sign-off from {exported}, "
                     f"{'byte for byte' if same else 'NOT'} the final database.")
    else:
        summary.item(False, "spef source", f"cannot compare {exported} with {final}")
    (views / "manifest.txt").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def timing_reports(views, signoff, slacks, summary):
    figures = {}
    report = signoff / NAME / "report.json"
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
    else:
        summary.item(False, "sign-off report.json", f"{report} does not exist")

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            target = views / "reports" / "timing" / f"{mode}_{corner}"
            target.mkdir(parents=True, exist_ok=True)
            source = signoff / NAME / "timing" / mode / corner
            copied = []
            for name in ("setup.rpt", "hold.rpt", "sta.tsv"):
                if (source / name).is_file():
                    shutil.copy(source / name, target / f"signoff_{name}")
                    copied.append(name)
            violations = {"max": 0, "min": 0}
            if (source / "sta.tsv").is_file():
                for line in (source / "sta.tsv").read_text().splitlines():
                    words = line.split("\t")
                    if words[0] == "slack" and len(words) > 4 and float(words[4]) < 0:
                        violations[words[1]] += 1
            local = [name for name in ("summary.rpt", "setup_worst10.rpt", "hold_worst10.rpt")
                     if (target / name).is_file()]
            good = len(copied) == 3 and len(local) == 3
            summary.item(good, f"timing {mode} {corner}",
                         f"sign-off's {', '.join(copied) or 'nothing'} and the read-back's {', '.join(local) or 'nothing'}")
            signoff_setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            signoff_hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            setup, hold = slacks.get((mode, corner), (None, None))
            rows.append((mode, corner, signoff_setup, setup, signoff_hold, hold, violations["max"], violations["min"]))
            if signoff_setup is None or signoff_hold is None:
                summary.item(False, f"sign-off slack {mode} {corner}", "not in report.json")

    def number(value):
        return f"{value:>10.6f}" if value is not None else f"{'missing':>10}"

    table = ["Worst slack in ns: sign-off's figures from report.json beside the read-back of the views",
             "",
             f"{'mode':<6} {'corner':<16} {'setup':>10} {'read-back':>10} {'hold':>10} {'read-back':>10} "
             f"{'setup viol':>10} {'hold viol':>10}"]
    for mode, corner, signoff_setup, setup, signoff_hold, hold, late, early in rows:
        table.append(f"{mode:<6} {corner:<16} {number(signoff_setup)} {number(setup)} {number(signoff_hold)} "
                     f"{number(hold)} {late:>10} {early:>10}")
    table.append("")
    table.append("Violating endpoints are counted from sign-off's sta.tsv.")
    (views / "reports" / "timing" / "summary.txt").write_text("\n".join(table) + "\n")
    return table


def ir_reports(views, signoff, summary):
    target = views / "reports" / "ir"
    target.mkdir(parents=True, exist_ok=True)
    table = [f"{'window':<12} {'rail':<5} {'worst drop mV':>14} {'drop %':>8} {'average mV':>11} {'power W':>10}"]
    for window in WINDOWS:
        for rail in RAILS:
            source = signoff / window / "ir" / f"{rail}.log"
            if not source.is_file():
                summary.item(False, f"ir {window} {rail}", f"{source} does not exist")
                continue
            shutil.copy(source, target / f"{window}_{rail}.log")
            text = source.read_text()
            worst = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V", text)
            share = re.search(r"Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", text)
            average = re.search(r"Average IR drop\s*:\s*([0-9.eE+-]+)\s*V", text)
            power = re.search(r"Total power\s*:\s*([0-9.eE+-]+)\s*W", text)
            if not (worst and share and average and power):
                summary.item(False, f"ir {window} {rail}", f"{source} has no complete IR report")
                continue
            summary.item(True, f"ir {window} {rail}", f"worst {1e3 * float(worst.group(1)):.2f} mV, {share.group(1)}%")
            table.append(f"{window:<12} {rail:<5} {1e3 * float(worst.group(1)):>14.3f} {float(share.group(1)):>8.2f} "
                         f"{1e3 * float(average.group(1)):>11.3f} {float(power.group(1)):>10.4f}")
    (target / "summary.txt").write_text("Static IR drop from sign-off's ir folders\n\n" + "\n".join(table) + "\n")


def check_reports(views, build, checks, summary):
    target = views / "reports" / "checks"
    target.mkdir(parents=True, exist_ok=True)
    final = build / "6_final.odb"
    stamp = final.stat().st_mtime if final.is_file() else None
    for name in ["scan_shift.log", "floorplan.log"] + [f"current_density_{window}.log" for window in WINDOWS] + ["status.txt"]:
        source = checks / name
        if not source.is_file():
            summary.item(False, f"check-final {name}", f"{source} does not exist; run make check-final first")
            continue
        if stamp is None or source.stat().st_mtime < stamp:
            summary.item(False, f"check-final {name}", f"{source} is older than {final}")
            continue
        shutil.copy(source, target / name)
        text = source.read_text(errors="replace")
        if name == "status.txt":
            summary.item(True, "check-final status", f"collected: {text.strip()}")
        else:
            tally = re.search(r"^\w+: (\d+) passed, (\d+) failed", text, flags=re.M)
            summary.item(tally is not None, f"check-final {name}",
                         f"collected: {tally.group(1)} passed, {tally.group(2)} failed" if tally
                         else "collected, but it holds no tally line")

    # Current density as a share of the LEF's DC limit
    table = [f"{'window':<12} {'net':<5} {'layer':<10} {'% of 70% limit':>15} {'% of DC limit':>14}  worst"]
    for window in WINDOWS:
        source = checks / f"current_density_{window}.log"
        if not source.is_file():
            continue
        found = 0
        for line in source.read_text(errors="replace").splitlines():
            match = re.match(r"current_density: (?:pass|FAIL) (\S+) (\S+): worst ([0-9.]+)% of the 70% limit, (.*)$", line)
            if match:
                found += 1
                share = float(match.group(3))
                table.append(f"{window:<12} {match.group(1):<5} {match.group(2):<10} {share:>15.1f} "
                             f"{share * SHARE:>14.1f}  {match.group(4)}")
        if not found:
            summary.item(False, f"current density {window}", f"{source} holds no layer figures")
    (views / "reports" / "current_density.txt").write_text(
        "Worst supply wire and via of each layer, from the current density check of check-final\n\n"
        + "\n".join(table) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    global NAME, WINDOWS
    parser = argparse.ArgumentParser(description="Hand-off manifest, read-back summary and reports")
    parser.add_argument("--views", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off output folder holding pallene and pallene-fft")
    parser.add_argument("--checks", required=True, help="check-final's output folder")
    parser.add_argument("--name", default=NAME, help="the sign-off run's name, whose window runs end in -fft")
    args = parser.parse_args()
    NAME = args.name
    WINDOWS = [NAME, f"{NAME}-fft"]
    views, build, signoff, checks = (Path(path) for path in (args.views, args.build, args.signoff, args.checks))

    summary = Summary()
    slacks = readback(views, summary)
    liberty_models(views, summary)
    summary.text()
    summary.text("Views and sources")
    summary.text()
    manifest(views, build, signoff, summary)
    summary.text()
    summary.text("Reports")
    summary.text()
    table = timing_reports(views, signoff, slacks, summary)
    ir_reports(views, signoff, summary)
    check_reports(views, build, checks, summary)
    summary.text()
    summary.lines += table
    summary.text()
    summary.text(f"{NAME}: {summary.failed} failed")
    (views / "readback.txt").write_text("\n".join(summary.lines) + "\n")
    print("\n".join(summary.lines))
    return 1 if summary.failed else 0


if __name__ == "__main__":
    sys.exit(main())
