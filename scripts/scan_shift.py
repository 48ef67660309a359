#!/usr/bin/env python3
# Scan shift check

import argparse
import collections
import glob
import os
import re
import shlex
import subprocess
import sys
import time

BUFFERS = re.compile(r"^(BUF|HB\d)")
INVERTERS = re.compile(r"^(CK)?INV")
SCAN_FLOP = re.compile(r"^SDFH")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def say(text):
    print(f"scan shift: {text}", flush=True)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = {}
        self.loads = collections.defaultdict(list)


def split_top_level(text, separator=","):
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    if expression.startswith("\\"):
        return [unescape(expression)]
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
    if select:
        name, high, low = select.group(1), int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    bit = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", expression)
    if bit:
        return [f"{bit.group(1)}[{bit.group(2)}]"]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def parse_pins(text):
    pins = {}
    for part in split_top_level(text):
        match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", part, re.S)
        if match:
            pins[match.group(1)] = match.group(2).strip()
    return pins


def parse_netlist(path):
    with open(path) as source:
        text = source.read()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                if declaration.group(2):
                    for name in declaration.group(5).split(","):
                        module.widths[unescape(name)] = (int(declaration.group(3)), int(declaration.group(4)))
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"scan shift: {path}: assign statements are not handled ({statement[:60]})")
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                continue
            cell, name = instance.group(1), unescape(instance.group(2))
            bits = {}
            for pin, expression in parse_pins(instance.group(3)).items():
                nets = expand(expression, module.widths)
                if len(nets) == 1:
                    bits[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        bits[f"{pin}[{index}]"] = net
            module.instances[name] = (cell, bits)
            for pin, net in bits.items():
                module.loads[net].append((name, pin))
        modules[module.name] = module
    return modules


# scan terminals reached through buffers and inverters
def follow(module, net, stop):
    found = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        net, inversions = queue.pop()
        if stop(None, net):
            found.append((None, net, inversions))
        for name, pin in module.loads.get(net, []):
            cell, bits = module.instances[name]
            if pin == "A" and (BUFFERS.match(cell) or INVERTERS.match(cell)):
                output = bits.get("Y")
                if output and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + (1 if INVERTERS.match(cell) else 0)))
            elif stop((name, pin), net):
                found.append(((name, pin), net, inversions))
    return found


# chains from scan_in to scan_out, with each slice instance as one segment
def trace(module, chains, slice_chains=None):
    def terminal(load, net):
        if load is None:
            return net.startswith("scan_out[")
        name, pin = load
        cell = module.instances[name][0]
        if SCAN_FLOP.match(cell):
            return pin == "SI"
        return slice_chains is not None and pin.startswith("scan_in[")

    results = {}
    for chain in range(chains):
        items = []
        inversions = 0
        net = f"scan_in[{chain}]"
        problem = None
        while True:
            found = follow(module, net, terminal)
            if len(found) != 1:
                names = ", ".join(load[0] if load else reached for load, reached, _ in found) or "nothing"
                problem = f"after {len(items)} elements, {net} reaches {names}"
                break
            load, reached, steps = found[0]
            inversions += steps
            if load is None:
                if reached != f"scan_out[{chain}]":
                    problem = f"ends at {reached}"
                break
            name, pin = load
            cell, bits = module.instances[name]
            if SCAN_FLOP.match(cell):
                items.append(("flop", name))
                inversions += 1
                net = bits.get("QN")
            else:
                segment = int(pin[len("scan_in["):-1])
                items.append(("slice", name, segment))
                net = bits.get(f"scan_out[{segment}]")
            if net is None or len(items) > 1000000:
                problem = f"open output at {name}"
                break
        results[chain] = (items, inversions, problem)
    return results


def enable_reach(module, port):
    reached = {load for load, _, _ in follow(module, port, lambda load, net: load is not None and load[1] == "SE")}
    flops = [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in flops if (name, "SE") not in reached]
    return len(flops), missing


def read_table(path):
    table = collections.defaultdict(list)
    with open(path) as source:
        for line in source:
            if line.strip():
                chain, name = line.split(None, 1)
                table[int(chain)].append(name.strip().replace("\\", ""))
    return table


def chain_count(module):
    high, low = module.widths["scan_in"]
    return abs(high - low) + 1


# traced chains against the flow's table
def check_level(label, module, table, slice_info=None):
    failures = []
    chains = chain_count(module)
    results = trace(module, chains, slice_info)
    expected = {}
    used_segments = collections.Counter()
    for chain in range(chains):
        items, inversions, problem = results[chain]
        flops = [item[1] for item in items if item[0] == "flop"]
        segments = [item for item in items if item[0] == "slice"]
        length = len(flops)
        segment_inversions = 0
        for _, instance, segment in segments:
            used_segments[(instance, segment)] += 1
            segment_length, segment_invert = slice_info[segment]
            length += segment_length
            segment_inversions += segment_invert
        if problem:
            failures.append(f"{label} chain {chain}: {problem}")
        listed = table.get(chain)
        if listed is not None and listed != flops:
            position = next((index for index, (a, b) in enumerate(zip(listed, flops)) if a != b), min(len(listed), len(flops)))
            failures.append(f"{label} chain {chain}: netlist differs from the scan table at flop {position} "
                            f"({len(flops)} flops traced, {len(listed)} listed)")
        # Take the table's length where the trace broke, so that the simulation still runs.
        if problem and listed is not None:
            length = len(listed)
            inversions = len(listed)
        invert = (inversions + segment_inversions) % 2
        expected[chain] = (length, invert)
        detail = f", {len(segments)} slice segments" if segments else ""
        say(f"{label} chain {chain}: expects {length} flops, {'inverting' if invert else 'not inverting'}{detail}")
    if slice_info is not None:
        instances = sorted({name for name, (cell, _) in module.instances.items() if cell == "bfe_slice"})
        for instance in instances:
            for segment in slice_info:
                if used_segments[(instance, segment)] != 1:
                    failures.append(f"{label}: {instance} chain {segment} is in {used_segments[(instance, segment)]} chains")
    total, missing = enable_reach(module, "scan_en")
    say(f"{label}: scan_en reaches {total - len(missing)} of {total} scan flops")
    if missing:
        failures.append(f"{label}: scan_en misses {len(missing)} scan flops, first {missing[0]}")
    return expected, failures


def strip_physical(source_path, target_path):
    if os.path.realpath(source_path) == os.path.realpath(target_path):
        raise SystemExit(f"scan shift: {source_path} would be overwritten by its own copy")
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            if PHYSICAL.match(line.strip()) and line.rstrip().endswith("();"):
                continue
            target.write(line)


def build_models(model_dir, netlists, target_path, clock_to_output):
    used = set()
    for path in netlists:
        with open(path) as source:
            for line in source:
                match = re.match(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s", line)
                if match:
                    used.add(match.group(1))
    blocks = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v"))):
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives[match.group(1)] = match.group(0)
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            blocks[match.group(1)] = match.group(0)

    # Give flop outputs a small delay, because the clock tree's buffers take zero time as delta
    # cycles and data could otherwise pass two flops on one edge.
    delay = f"#{clock_to_output} "
    with open(target_path, "w") as target:
        target.write("`timescale 1ns/1ps\n")
        target.write("\n".join(primitives.values()) + "\n")
        for cell in sorted(used):
            base, flavor = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell).groups()
            if base not in blocks:
                if PHYSICAL.match(base):
                    continue
                raise SystemExit(f"scan shift: no model for {cell}")
            block = blocks[base].replace(f"{base}_ASAP7_75t_R", cell, 1)
            block = re.sub(r"^(\s*buf\s+)\((QN?),", lambda match: f"{match.group(1)}{delay}({match.group(2)},", block, flags=re.M)
            target.write(block + "\n")
    return len(used)


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True, choices=["bfe_slice", "bfe_top"])
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--chains", required=True, help="the flow's scan_chains.txt of the level")
    parser.add_argument("--slice-netlist", help="slice netlist, for the top")
    parser.add_argument("--slice-chains", help="the slice's scan_chains.txt, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--extra", type=int, default=64, help="shifts beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock-to-output", default="0.02", help="flop output delay in ns")
    parser.add_argument("--simulate", default=os.environ.get("SCAN_SIMULATE"),
                        help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    started = time.time()
    failures = []

    # copy the netlists without fill and tap cells
    netlists = []
    slice_info = None
    if args.top == "bfe_top":
        if not (args.slice_netlist and args.slice_chains):
            raise SystemExit("scan shift: the top needs --slice-netlist and --slice-chains")
        slice_copy = os.path.join(args.work, "bfe_slice.v")
        strip_physical(args.slice_netlist, slice_copy)
        netlists.append(slice_copy)
    level_copy = os.path.join(args.work, f"{args.top}.v")
    strip_physical(args.netlist, level_copy)
    netlists.append(level_copy)
    say(f"netlist {args.netlist}, copied to {level_copy}")

    # trace the slice chains first
    if args.top == "bfe_top":
        say(f"tracing {args.slice_netlist}")
        slice_module = parse_netlist(slice_copy)["bfe_slice"]
        slice_info, slice_failures = check_level("bfe_slice", slice_module, read_table(args.slice_chains))
        failures += slice_failures

    # trace the level
    say(f"tracing {args.netlist}")
    module = parse_netlist(level_copy)[args.top]
    expected, level_failures = check_level(args.top, module, read_table(args.chains), slice_info)
    failures += level_failures
    for failure in failures:
        say(f"trace: {failure}")
    say(f"trace: {len(failures)} faults, {time.time() - started:.0f} s")

    # write the chain table for the testbench
    table_path = os.path.join(args.work, "chains.hex")
    with open(table_path, "w") as table:
        for chain in sorted(expected):
            length, invert = expected[chain]
            table.write(f"{(length << 1) | invert:08x}\n")
    if args.trace_only:
        say("FAIL" if failures else "PASS")
        return 1 if failures else 0
    if not args.simulate:
        say("FAIL: no simulator command (--simulate or SCAN_SIMULATE)")
        return 2

    # build the cell models the netlists use
    models = os.path.join(args.work, "cells.v")
    count = build_models(args.models, netlists, models, args.clock_to_output)
    say(f"{count} cell models in {models}")

    # simulate
    shifts = max(length for length, _ in expected.values()) + args.extra
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as files:
        if args.top == "bfe_top":
            files.write("+define+SCAN_TOP\n")
        for path in [models] + [os.path.abspath(macro) for macro in args.macros] + netlists + [args.testbench]:
            files.write(os.path.abspath(path) + "\n")
        files.write(f"+chains={os.path.abspath(table_path)}\n+shifts={shifts}\n")
    command = shlex.split(args.simulate.format(files=file_list, top="scan_shift_tb", seed=args.seed))
    log_path = os.path.join(args.work, "sim.log")
    say(f"simulating {shifts} shifts, log in {log_path}")
    simulated = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        verdict = None
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan shift"):
                print(line.rstrip(), flush=True)
                if "PASS" in line or "FAIL" in line:
                    verdict = "PASS" if "PASS" in line else "FAIL"
        status = process.wait()
    say(f"simulation exit {status}, {time.time() - simulated:.0f} s")
    if status != 0 or verdict != "PASS":
        failures.append(f"simulation {verdict or 'ended without a verdict'} (exit {status})")

    say(f"{'FAIL' if failures else 'PASS'} {args.top}, {time.time() - started:.0f} s")
    for failure in failures:
        say(f"  {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
