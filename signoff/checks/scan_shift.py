#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402
import netlist  # noqa: E402

NAME = "scan_shift"

CHAINS        = 4
BALANCE_FLOPS = 2
SHIFT_PERIOD  = 40.0
Q_DELAY_NS    = 0.1
EXTRA_CYCLES  = 64


class CannotRun(Exception):
    pass


class Verdict:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, text):
        self.passed += good
        self.failed += not good
        print(f"{NAME}: {'pass' if good else 'FAIL'} {name}: {text}")

    def finish(self):
        print(f"{NAME}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


def some(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def netlist_from_odb(odb, folder):
    target = folder / "netlist.v"
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {Path(odb).resolve()}\nwrite_verilog {target.resolve()}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    (folder / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not target.is_file():
        raise CannotRun(f"OpenROAD could not write the netlist of {odb} (see {folder}/write_netlist.log)")
    return target


def library_cells():
    paths = [kit_models.liberty(), kit_models.kit_file("sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    paths += [kit_models.kit_file("sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib") for name in kit_models.SRAM_MACROS]
    return netlist.read_liberty(paths)


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Tracer:
    """Follows scan data forward through buffers, inverters and latches."""

    def __init__(self, graph):
        self.graph = graph
        self.cells = graph.cells
        self.instances = graph.module.instances

    def through(self, instance, pin):
        """Outputs that pass the value on this input pin, with their inversion."""
        cell = self.cells[self.instances[instance][0]]
        passes = []
        for output, function in cell.functions.items():
            compact = function.replace(" ", "")
            if compact in (pin, f"({pin})"):
                passes.append((output, False))
            elif compact in (f"!{pin}", f"!({pin})", f"{pin}'"):
                passes.append((output, True))
            elif cell.latch_data == pin and compact in ("IQ", "IQN"):
                passes.append((output, compact == "IQN"))
        return passes

    def forward(self, net):
        """Every net that the value on net reaches through buffers, inverters and latches."""
        reached, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in reached:
                continue
            reached.add(current)
            for instance, pin in self.graph.loads.get(current, []):
                for output, _ in self.through(instance, pin):
                    following = self.graph.net_of(instance, output)
                    if following:
                        stack.append(following)
        return reached

    def reach(self, net, inverted=False):
        """Scan inputs reached from net, with their inversion, and the latches passed."""
        scan_ins, latches = [], []
        stack, seen = [(net, inverted)], set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.graph.loads.get(current, []):
                cell = self.cells[self.instances[instance][0]]
                if cell.scan_in == pin:
                    scan_ins.append((instance, parity))
                    continue
                for output, flips in self.through(instance, pin):
                    if cell.latch_data == pin:
                        latches.append(instance)
                    following = self.graph.net_of(instance, output)
                    if following:
                        stack.append((following, parity ^ flips))
        return scan_ins, latches


def port_net(graph, port, side):
    """The core-side net of a top port bit: behind its pad, if there is one."""
    net = graph.find(port)
    if side == "in":
        for instance, pin in graph.loads.get(net, []):
            cell = graph.cells[graph.module.instances[instance][0]]
            outputs = [output for output, function in cell.functions.items() if function.replace(" ", "") == pin]
            if outputs:
                return graph.net_of(instance, outputs[0]), instance
        return net, None
    for instance, pin in graph.drivers.get(net, []):
        cell = graph.cells[graph.module.instances[instance][0]]
        source = cell.functions.get(pin, "").replace(" ", "")
        if source in cell.directions:
            return graph.net_of(instance, source), instance
    return net, None


def trace_chain(tracer, start, end_net):
    """Follow one chain from its start net; return (flops, latches, inverted, problem)."""
    flops, latches = [], []
    net, parity = start, False
    while True:
        scan_ins, passed = tracer.reach(net, parity)
        latches += passed
        if len(scan_ins) > 1:
            where = flops[-1] if flops else "its input"
            return flops, latches, parity, f"forks after {where} into {some(name for name, _ in scan_ins)}"
        if not scan_ins:
            return flops, latches, parity, "reaches no scan input"
        instance, parity = scan_ins[0]
        if instance in flops:
            return flops, latches, parity, f"loops back to {instance}"
        flops.append(instance)

        cell = tracer.cells[tracer.instances[instance][0]]
        outputs = [(tracer.graph.net_of(instance, pin), parity ^ inverted)
                   for pin, inverted in cell.scan_out.items() if tracer.graph.net_of(instance, pin)]
        onward = [(following, flips) for following, flips in outputs if tracer.reach(following, flips)[0]]
        if onward:
            net, parity = onward[0]
            continue

        # The last flop drives the scan output port
        ends = [(following, flips) for following, flips in outputs if end_net in tracer.forward(following)]
        if not ends:
            return flops, latches, parity, f"ends at {instance}, which does not drive the scan output"
        return flops, latches, ends[0][1], None


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def write_bench(module, folder, args, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        width, high, low = module.widths[port]
        span = f"[{high}:{low}] " if width > 1 else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append(f"    {kind} {span}{port};")
        connections.append(f"        .{port} ({port})")
    lines += ["", f"    {module.name} dut (", ",\n".join(connections), "    );", ""]
    lines += [f"    reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];", "    integer cycle;", ""]
    lines += ["    initial begin", '        $readmemh("pattern.hex", pattern);']
    for port in module.ports:
        if module.directions[port] == "input":
            lines.append(f"        {port} = 0;")
    lines += [f"        {args.test_mode} = 1'b1;", f"        {args.scan_enable} = 1'b1;", f"        {args.reset} = 1'b1;"]
    # The scan inputs change 1 ns after each rising edge, inside the shift
    # mode's input window of 0 to 10 ns, so that a chain head latch open
    # while the clock is high takes each bit before the edge that shifts it
    for chain in range(CHAINS):
        lines.append(f"        {args.scan_in}[{chain}] = pattern[0][{chain}];")
    lines += [f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    lines += [f"            #{SHIFT_PERIOD / 2} {args.clock} = 1'b1;",
              f"            #1 if (cycle + 1 < {cycles}) begin"]
    for chain in range(CHAINS):
        lines.append(f"                {args.scan_in}[{chain}] = pattern[cycle + 1][{chain}];")
    outputs = ", ".join(f"{args.scan_out}[{chain}]" for chain in reversed(range(CHAINS)))
    lines += ["            end",
              f"            #{SHIFT_PERIOD / 2 - 1} {args.clock} = 1'b0;",
              f'            $display("SHIFT %0d %b", cycle, {{{outputs}}});',
              "        end",
              '        $display("SHIFT DONE");',
              "        $finish;",
              "    end", "", "endmodule", ""]
    bench = folder / "scan_shift_tb.v"
    bench.write_text("\n".join(lines))
    return bench


def simulate(args, folder, netlist_file, module, cycles, pattern):
    (folder / "pattern.hex").write_text("".join(f"{value:x}\n" for value in pattern))
    bench = write_bench(module, folder, args, cycles)
    models = kit_models.cell_models(folder, Q_DELAY_NS) + kit_models.sram_models() + kit_models.io_models(folder)
    modelled = set()
    for path in models:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    missing = {master: pins for master, pins in args.stubs.items() if master not in modelled}
    if missing:
        stubs = folder / "physical_cells.v"
        stubs.write_text("".join(f"module {master} ({', '.join(sorted(pins))});\n"
                                 + "".join(f"    input {pin};\n" for pin in sorted(pins)) + "endmodule\n"
                                 for master, pins in sorted(missing.items())))
        models.append(stubs)
    sources = [str(bench.resolve()), str(Path(netlist_file).resolve())] + [str(Path(path).resolve()) for path in models]
    if args.simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "scan_shift_tb", "-Mdir", "verilated", "-o", "scan_shift"] + sources
        run = ["./verilated/scan_shift", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed + 1}"]
    else:
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", "scan_shift.vvp"] + sources
        run = ["vvp", "-n", "scan_shift.vvp"]
    if shutil.which(command[0]) is None:
        raise CannotRun(f"{command[0]} is not installed")
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "rror" in line][:5]
        raise CannotRun(f"{args.simulator} could not build the bench: {' | '.join(errors)} (see {folder}/build.log)")
    try:
        result = subprocess.run(run, cwd=folder, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the shift simulation ran past {args.timeout} s")
    (folder / "run.log").write_text(result.stdout + result.stderr)
    samples = {}
    for line in result.stdout.splitlines():
        match = re.match(r"SHIFT (\d+) (\S+)$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)
    if "SHIFT DONE" not in result.stdout or len(samples) != cycles:
        raise CannotRun(f"the shift simulation ended after {len(samples)} of {cycles} cycles (see {folder}/run.log)")
    return [samples[cycle] for cycle in range(cycles)]


def arrival(pattern, samples, chain, length):
    """Whether the chain's input pattern arrives intact after length cycles, and the delay that fits if not."""
    bits_in = [(value >> chain) & 1 for value in pattern]
    bits_out = [sample[CHAINS - 1 - chain] for sample in samples]

    # The first bit is not compared: a head latch has not yet been open
    # when the first edge shifts
    def fits(delay, invert):
        compared = 0
        for cycle in range(delay, len(bits_out)):
            expected = bits_in[cycle - delay + 1] ^ invert
            if bits_out[cycle] != str(expected):
                return False
            compared += 1
        return compared >= EXTRA_CYCLES // 2

    if length > 0 and fits(length, 0):
        return True, None
    for delay in range(1, len(bits_out) - EXTRA_CYCLES // 2 + 1):
        for invert in (0, 1):
            if fits(delay, invert):
                return False, f"arrives after {delay} cycles" + (" inverted" if invert else "")
    unknown = sum(bit not in "01" for bit in bits_out)
    return False, f"never arrives intact ({unknown} unknown samples)"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat gate netlist")
    source.add_argument("--odb", help="database whose netlist is written first")
    parser.add_argument("--build", default="build/work_checks/scan_shift")
    parser.add_argument("--top", default="pallene_chip")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="rx_data")
    parser.add_argument("--scan-out", default="tx_data")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--exceptions", help="file of flops that are off the chains by design, "
                                              "a flop and its reason on each line")
    args = parser.parse_args()
    verdict = Verdict()

    folder = Path(args.build)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # Netlist and cells
    if args.odb:
        if not Path(args.odb).is_file():
            raise CannotRun(f"database {args.odb} does not exist")
        netlist_file = netlist_from_odb(args.odb, folder)
    else:
        netlist_file = Path(args.netlist)
        if not netlist_file.is_file():
            raise CannotRun(f"netlist {netlist_file} does not exist")
    try:
        modules = netlist.read_verilog(netlist_file)
        cells = library_cells()
    except netlist.ReadError as error:
        raise CannotRun(str(error))
    if args.top not in modules:
        raise CannotRun(f"{netlist_file} has no module {args.top}")
    module = modules[args.top]
    inner = {master for master, _ in module.instances.values() if master in modules}
    if inner:
        raise CannotRun(f"{args.top} instantiates modules of the netlist ({some(inner)}); give a flat netlist")
    for port in (args.clock, args.reset, args.test_mode, args.scan_enable, args.scan_in, args.scan_out):
        if port not in module.directions:
            raise CannotRun(f"{args.top} has no port {port}")
    graph = netlist.Graph(module, cells)

    # Cells with no Liberty are allowed only as physical cells on top ports
    # or on nets of no other cell (bond pads on the pad supplies), which the
    # simulation gets as empty modules.
    port_bits = set()
    for port in module.ports:
        width, high, low = module.widths[port]
        port_bits.update([port] if width == 1 else [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)])
    physical = {}
    for name, (master, pins) in module.instances.items():
        if master in graph.unknown:
            inside = [bit for bits in pins.values() for bit in bits if bit not in port_bits
                      and (graph.loads.get(graph.find(bit)) or graph.drivers.get(graph.find(bit)))]
            if inside:
                raise CannotRun(f"no Liberty for {master}, whose instance {name} is connected inside the chip")
            physical.setdefault(master, set()).update(pins)
    args.stubs = physical

    # Chains
    tracer = Tracer(graph)
    flops = {name for name, (master, _) in module.instances.items() if master in cells and cells[master].flop}

    # A spare flop has every input tied to a constant and holds no state
    # until an ECO connects it, so it is left off the chains
    def constant(bits):
        nets = [graph.find(bit) for bit in bits]
        return bool(nets) and all(graph.drivers.get(net) and all(
            cells[module.instances[driver][0]].functions.get(pin, "").strip() in ("0", "1")
            for driver, pin in graph.drivers[net]) for net in nets)

    spares = {name for name in flops
              if all(constant(bits) for pin, bits in module.instances[name][1].items()
                     if cells[module.instances[name][0]].directions.get(pin) == "input")}
    flops -= spares
    if spares:
        print(f"{NAME}: note: {len(spares)} spare flops with every input tied are left out, such as {some(spares, 3)}")
    chained, lengths = set(), []
    for chain in range(CHAINS):
        start, pad_in = port_net(graph, f"{args.scan_in}[{chain}]", "in")
        end, pad_out = port_net(graph, f"{args.scan_out}[{chain}]", "out")
        members, latches, inverted, problem = trace_chain(tracer, start, end)
        chained.update(members)
        lengths.append(len(members) if problem is None else 0)
        text = (f"{len(members)} flops from {args.scan_in}[{chain}] ({pad_in or 'port'}, net {start}) "
                f"to {args.scan_out}[{chain}] ({pad_out or 'port'}), last {members[-1] if members else 'none'}, "
                f"{len(set(latches))} lockup latches" + (", data inverted at the output" if inverted else ""))
        verdict.item(f"chain {chain}", problem is None, text + (f"; the chain {problem}" if problem else ""))

    traced = [length for length in lengths if length]
    spread = max(traced) - min(traced) if len(traced) == CHAINS else None
    verdict.item("balance", spread is not None and spread <= BALANCE_FLOPS,
                 f"lengths {', '.join(map(str, lengths))}, spread "
                 + (f"{spread}, limit {BALANCE_FLOPS}" if spread is not None else "unknown, since a chain is broken"))
    off = flops - chained

    # An exception must name a flop that exists and is off every chain, so
    # that it cannot hide a chain fault
    excepted = set()
    entries = []
    if args.exceptions:
        for line in Path(args.exceptions).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.strip().partition(" ")
                entries.append((name, reason))
    for name, reason in entries:
        if not reason.strip():
            verdict.item(f"exception {name}", False, "no reason given")
        elif name not in flops:
            verdict.item(f"exception {name}", False, "no such flop in the netlist")
        elif name not in off:
            verdict.item(f"exception {name}", False, "the flop is on a chain")
        else:
            excepted.add(name)
            verdict.item(f"exception {name}", True, f"off the chains by design: {reason.strip()}")
    off -= excepted
    verdict.item("coverage", not off and bool(flops),
                 f"{len(chained & flops)} of {len(flops)} flops on a chain"
                 + (f", {len(excepted)} named exception{'s' if len(excepted) != 1 else ''} off the chains"
                    if excepted else "")
                 + (f"; off every chain: {some(off, 5)}" if off else ""))

    # Shift a full load of the longest chain in and out again
    cycles = 2 * max(lengths + [1]) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [generator.randrange(1 << CHAINS) for _ in range(cycles)]
    try:
        samples = simulate(args, folder, netlist_file, module, cycles, pattern)
    except (CannotRun, kit_models.ModelError) as error:
        verdict.item("shift", False, str(error))
        return verdict.finish()
    for chain in range(CHAINS):
        intact, found = arrival(pattern, samples, chain, lengths[chain])
        compared = cycles - lengths[chain]
        verdict.item(f"shift {chain}", intact,
                     f"{cycles} random bits shifted at {1000 / SHIFT_PERIOD:.0f} MHz, "
                     + (f"{compared} compared, arrive intact at {args.scan_out}[{chain}] after {lengths[chain]} cycles"
                        if intact else f"expected after {lengths[chain]} cycles, {found}"))
    return verdict.finish()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, kit_models.ModelError) as error:
        print(f"{NAME}: FAIL {error}")
        print(f"{NAME}: 0 passed, 1 failed")
        sys.exit(1)
    except Exception as error:
        print(f"{NAME}: FAIL the check stopped: {type(error).__name__}: {error}")
        print(f"{NAME}: 0 passed, 1 failed")
        sys.exit(1)
