#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Four-state reset check of the chip's control outputs
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402

NAME = "xcheck"
BENCH = "tb/xcheck_tb.sv"
OUTPUTS = ["tx_valid", "tx_sym", "tx_clk", "spi_miso", "irq", "bist_inject"]


def summary(passed, failed):
    print(f"{NAME}: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


def fail_early(message):
    print(f"{NAME}: FAIL {message}")
    return summary(0, 1)


def rtl_files(root, rtl_dir):
    if rtl_dir:
        files = sorted(Path(rtl_dir).glob("*.sv"))
    elif (root / "design.json").is_file():
        files = [Path(name) for name in json.loads((root / "design.json").read_text())["files"]]
    else:
        files = sorted(Path("rtl").glob("*.sv"))
    if not files:
        raise kit_models.ModelError("no RTL files found")
    for path in files:
        if not path.is_file():
            raise kit_models.ModelError(f"{path} is missing")
    return files


# Icarus stops at some SystemVerilog that the RTL may legally use. A module
# named with --yosys is read by Yosys and handed to Icarus as plain Verilog,
# which leaves the source untouched but is more pessimistic on X than the RTL.
# Modules named with --inline are read with it and flattened into it.
def through_yosys(path, others, folder, inline):
    target = folder / f"{path.stem}_yosys.v"
    boxes = " ".join(f"--blackboxed-module {other.stem}" for other in others
                     if other.stem != path.stem and other.stem not in inline)
    files = " ".join(str(other) for other in others)
    command = ["yosys", "-q", "-p",
               f"read_liberty -lib {kit_models.liberty()}; read_slang --top {path.stem} {boxes} {files}; "
               f"hierarchy -top {path.stem}; proc; flatten; opt_clean; write_verilog -noattr {target}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not target.is_file():
        raise kit_models.ModelError(f"Yosys could not read {path}: {result.stdout[-400:]}{result.stderr[-400:]}")
    return target


def main():
    parser = argparse.ArgumentParser(description="Four-state check of control outputs after reset (Icarus)")
    parser.add_argument("--build", default="build/work_checks/xcheck", help="build folder")
    parser.add_argument("--rtl-dir", help="read every .sv file here instead of the design's list")
    parser.add_argument("--yosys", action="append", default=[], metavar="MODULE",
                        help="pass this module through Yosys before Icarus")
    parser.add_argument("--inline", action="append", default=[], metavar="MODULE",
                        help="flatten this module into the modules passed through Yosys")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    root = Path.cwd()
    folder = Path(args.build)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # Sources
    try:
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            raise kit_models.ModelError("iverilog or vvp is not installed")
        bench = Path(BENCH)
        if not bench.is_file():
            raise kit_models.ModelError(f"{BENCH} is missing")
        sources = []
        files = rtl_files(root, args.rtl_dir)
        for path in files:
            if path.stem in args.yosys:
                sources.append(through_yosys(path, files, folder, args.inline))
                print(f"{NAME}: note: {path} read through Yosys")
            else:
                sources.append(path)
        missing = set(args.yosys + args.inline) - {path.stem for path in files}
        if missing:
            raise kit_models.ModelError(f"--yosys names no RTL file: {', '.join(sorted(missing))}")
        models = kit_models.cell_models(folder) + kit_models.sram_models() + kit_models.io_models()
    except kit_models.ModelError as error:
        return fail_early(str(error))

    # Compile
    image = folder / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(image),
               str(bench)] + [str(path) for path in sources + models]
    (folder / "compile.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        stops = [line for line in (result.stdout + result.stderr).splitlines()
                 if re.match(r"\S+:\d+: (error|sorry)", line) and "constant selects in always_" not in line]
        for line in stops[:20]:
            print(f"{NAME}: icarus: {line}")
        return fail_early(f"Icarus could not compile the RTL ({len(stops)} errors, see {folder}/compile.log)")

    # Run
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail_early(f"the simulation ran past {args.timeout} s")
    (folder / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK")]
    if "XCHECK DONE" not in lines:
        return fail_early(f"the simulation ended without its result (exit {result.returncode}, see {folder}/run.log)")

    # Verdict
    passed = failed = 0
    for output in OUTPUTS:
        found = [line for line in lines if re.match(rf"XCHECK (PASS|FAIL) {output}\b", line)]
        if len(found) != 1:
            print(f"{NAME}: FAIL {output} has {len(found)} result lines")
            failed += 1
        elif found[0].startswith("XCHECK PASS"):
            print(f"{NAME}: pass {found[0][12:]}")
            passed += 1
        else:
            print(f"{NAME}: FAIL {found[0][12:]}")
            failed += 1
    return summary(passed, failed)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{NAME}: FAIL the check stopped: {type(error).__name__}: {error}")
        sys.exit(summary(0, 1))
