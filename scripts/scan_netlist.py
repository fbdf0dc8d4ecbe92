#!/usr/bin/env python3
"""Scan chain tracing and bench generation for a stitched netlist"""

import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys


class CheckError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# Liberty cells: pin directions and functions, flop and latch groups
def read_liberty(paths):
    cells = {}
    group_re = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute_re = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        try:
            handle = open_text(path)
        except OSError as error:
            raise CheckError(f"cannot read Liberty file {path}: {error}")
        with handle:
            for raw in handle:
                line = raw.strip()
                match = group_re.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, {"pins": {}, "ff": None, "latch": None})
                    elif cell is not None and len(stack) == 3:
                        if kind == "pin":
                            cell["pins"].setdefault(name, {})
                        elif kind in ("ff", "latch"):
                            states = [part.strip() for part in name.split(",")]
                            cell[kind] = {"states": states}
                    if line.endswith("}"):
                        stack.pop()
                    continue
                if line.startswith("}"):
                    if stack:
                        stack.pop()
                    if len(stack) < 2:
                        cell = None
                    continue
                match = attribute_re.match(line)
                if not match or cell is None or len(stack) != 3:
                    continue
                kind, name = stack[2]
                key, value = match.group(1), match.group(2).strip()
                if kind == "pin" and key in ("direction", "function"):
                    cell["pins"][name][key] = value
                elif kind in ("ff", "latch") and key in ("next_state", "data_in", "clocked_on", "enable"):
                    cell[kind][key] = value
    if not cells:
        raise CheckError("no cells found in the Liberty files")
    return cells


# Liberty boolean expressions: ! ' * & + | ^ and parentheses
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced expression {expression}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"unknown name {token} in {expression}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = conjunction()
            value = value ^ other if operator == "^" else value | other
        return value

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"cannot parse expression {expression}")
    return result


def classify(cells):
    """Sort cells into scan flops, buffers, inverters and lockup latches, with their polarity"""
    kinds = {}
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
        flop = cell["ff"]
        if flop and "SI" in inputs and "SE" in inputs and "next_state" in flop:
            state, state_bar = (flop["states"] + ["", ""])[:2]
            polarity = {}
            for out in outputs:
                function = cell["pins"][out].get("function", "")
                seen = []
                for shift_in in (0, 1):
                    values = {pin: 0 for pin in inputs}
                    values.update({"SE": 1, "SI": shift_in})
                    next_value = evaluate(flop["next_state"], values)
                    seen.append(evaluate(function, {state: next_value, state_bar: 1 - next_value}))
                if seen in ([0, 1], [1, 0]):
                    polarity[out] = seen[0]
            if polarity:
                kinds[name] = ("flop", "SI", polarity)
            continue
        if len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]].get("function")
            if function and not flop and not cell["latch"]:
                seen = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
                if seen in ([0, 1], [1, 0]):
                    kinds[name] = ("buffer", inputs[0], {outputs[0]: seen[0]})
            continue
        latch = cell["latch"]
        if latch and "data_in" in latch and "D" in inputs:
            state, state_bar = (latch["states"] + ["", ""])[:2]
            polarity = {}
            for out in outputs:
                function = cell["pins"][out].get("function", "")
                seen = [evaluate(function, {state: value, state_bar: 1 - value}) for value in (0, 1)]
                if seen in ([0, 1], [1, 0]):
                    polarity[out] = seen[0]
            if polarity:
                kinds[name] = ("latch", "D", polarity)
    return kinds


# Port bits of a flattened module in Yosys JSON
def port_bit(ports, text):
    match = re.fullmatch(r"\\?([^\[\]]+)(?:\[(\d+)\])?", text.strip())
    if not match or match.group(1) not in ports:
        raise CheckError(f"no port {text}")
    port = ports[match.group(1)]
    index = int(match.group(2)) if match.group(2) is not None else port.get("offset", 0)
    offset = index - port.get("offset", 0)
    if port.get("upto"):
        offset = len(port["bits"]) - 1 - offset
    if not 0 <= offset < len(port["bits"]):
        raise CheckError(f"port bit {text} is out of range")
    return port["bits"][offset], port["direction"]


def expand_chains(ports, specs):
    chains = []
    for spec in specs:
        if ":" not in spec:
            raise CheckError(f"a chain is given as IN:OUT, not {spec}")
        first, last = spec.split(":", 1)
        if "[" in first or "[" in last:
            chains.append((first, last))
            continue
        for name in (first, last):
            if name not in ports:
                raise CheckError(f"no port {name}")
        width = len(ports[first]["bits"])
        if width != len(ports[last]["bits"]):
            raise CheckError(f"{first} and {last} differ in width")
        base_in = ports[first].get("offset", 0)
        base_out = ports[last].get("offset", 0)
        for index in range(width):
            chains.append((f"{first}[{base_in + index}]", f"{last}[{base_out + index}]"))
    return chains


def trace(args):
    cells = read_liberty(args.liberty)
    kinds = classify(cells)
    try:
        with open(args.json) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read netlist {args.json}: {error}")
    if args.top not in design.get("modules", {}):
        raise CheckError(f"no module {args.top} in {args.json}")
    module = design["modules"][args.top]
    ports = module["ports"]

    # Index every net's loads
    loads = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((name, pin))
    port_loads = {}
    for name, port in ports.items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    port_loads.setdefault(bit, []).append(f"{name}[{index + port.get('offset', 0)}]")

    scan_flops = {name for name, cell in module["cells"].items()
                  if kinds.get(cell["type"], ("",))[0] == "flop"}
    print(f"scan: {len(module['cells'])} cells, {len(scan_flops)} scan flops in {args.top}")

    # Every cell with pins needs a model
    modelled = set(cells) | set(design["modules"])
    missing = sorted({cell["type"] for cell in module["cells"].values()
                      if cell["type"] not in modelled and cell["connections"]})
    if missing:
        raise CheckError(f"no Liberty or netlist for cells {' '.join(missing[:8])}")

    # Follow each chain through buffers, inverters and lockup latches
    results = []
    failures = []
    chained = set()
    pairs = expand_chains(ports, args.chain)
    chain_ends = {port_bit(ports, last)[0] for first, last in pairs}
    for first, last in pairs:
        start, direction = port_bit(ports, first)
        if direction != "input":
            raise CheckError(f"{first} is not an input")
        end, direction = port_bit(ports, last)
        if direction != "output":
            raise CheckError(f"{last} is not an output")
        length = 0
        latches = 0
        parity = 0
        bit = start
        problem = None
        while True:
            reached = []
            pending = [(bit, parity)]
            seen = set()
            while pending:
                net, net_parity = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in chain_ends:
                    reached += [("port", port, net_parity) for port in port_loads[net]]
                for name, pin in loads.get(net, []):
                    kind = kinds.get(module["cells"][name]["type"])
                    if not kind or pin != kind[1]:
                        continue
                    if kind[0] == "buffer":
                        for out, inverts in kind[2].items():
                            for out_bit in module["cells"][name]["connections"].get(out, []):
                                if isinstance(out_bit, int):
                                    pending.append((out_bit, net_parity ^ inverts))
                    else:
                        reached.append((kind[0], name, net_parity))
            if not reached:
                problem = f"ends after {length} flops: nothing scans the output of the last stage"
                break
            if len(reached) > 1:
                names = ", ".join(item[1] for item in reached[:4])
                problem = f"branches after {length} flops, to {names}"
                break
            kind, name, parity = reached[0]
            if kind == "port":
                if port_bit(ports, name)[0] != end:
                    problem = f"comes out at {name} after {length} flops, not at {last}"
                break
            if name in chained:
                problem = f"meets {name} a second time"
                break
            chained.add(name)
            if kind == "flop":
                length += 1
            else:
                latches += 1
            cell = module["cells"][name]
            outputs = [(out, inverts) for out, inverts in kinds[cell["type"]][2].items()
                       if any(isinstance(b, int) for b in cell["connections"].get(out, []))]
            if len(outputs) != 1:
                problem = f"stops at {name}, whose output is not connected"
                break
            out, inverts = outputs[0]
            parity ^= inverts
            bit = cell["connections"][out][0]

        record = {"in": first, "out": last, "length": length, "inverts": parity, "latches": latches}
        if problem:
            record["problem"] = problem
            failures.append(f"chain {first} to {last} {problem}")
        elif length > args.limit:
            failures.append(f"chain {first} to {last} has {length} flops, over the limit of {args.limit}")
        results.append(record)
        state = "BROKEN" if problem else f"{length} flops, {'inverting' if parity else 'not inverting'}"
        extra = f", {latches} lockup latches" if latches else ""
        print(f"scan: chain {first} -> {last}: {state}{extra}")

    loose = len(scan_flops - chained)
    if loose:
        failures.append(f"{loose} scan flops are in no chain")
    with open(args.output, "w") as handle:
        json.dump({"top": args.top, "chains": results, "flops": len(scan_flops), "loose": loose}, handle, indent=1)
    for failure in failures:
        print(f"scan: FAIL {failure}")
    return 1 if failures else 0


def bench(args):
    with open(args.json) as handle:
        design = json.load(handle)
    with open(args.chains) as handle:
        traced = json.load(handle)
    ports = design["modules"][args.top]["ports"]
    held = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        held[name] = value or "0"
    clocks = [name for name in args.clock if name in ports]
    if not clocks:
        raise CheckError("none of the clock ports is on the design")
    longest = max(chain["length"] for chain in traced["chains"])
    cycles = longest + args.extra

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name, port in ports.items():
        width = len(port["bits"])
        low = port.get("offset", 0)
        declaration = f"[{low + width - 1}:{low}] " if width > 1 or low else ""
        lines.append(f"  logic {declaration}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {args.top} dut (", ",\n".join(connections), "  );", ""]
    lines += [f"  localparam int CYCLES = {cycles};", f"  localparam int CHAINS = {len(traced['chains'])};",
              "  logic [31:0] lfsr [CHAINS];", "  string pattern [CHAINS];", "  string sample [CHAINS];",
              "  logic bit_in;", "", "  initial begin"]

    # Hold every input at its test value
    for name, port in ports.items():
        if port["direction"] != "input":
            continue
        value = held.get(name, "0")
        lines.append(f"    {name} = '{value};" if name not in clocks else f"    {name} = 1'b0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      lfsr[chain] = 32'h1234_5679 + 32'h9E37_79B9 * chain;")
    lines.append("      pattern[chain] = \"\";")
    lines.append("      sample[chain] = \"\";")
    lines.append("    end")
    lines.append("    #20;")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    for index, chain in enumerate(traced["chains"]):
        lines.append(f"      sample[{index}] = {{sample[{index}], $sformatf(\"%b\", {chain['out']})}};")
        lines.append(f"      bit_in = lfsr[{index}][0];")
        lines.append(f"      lfsr[{index}] = bit_in ? (lfsr[{index}] >> 1) ^ 32'h8020_0003 : lfsr[{index}] >> 1;")
        lines.append(f"      {chain['in']} = bit_in;")
        lines.append(f"      pattern[{index}] = {{pattern[{index}], $sformatf(\"%b\", bit_in)}};")
    half = args.period / 2
    lines.append(f"      #{half};")
    lines += [f"      {name} = 1'b1;" for name in clocks]
    lines.append(f"      #{half};")
    lines += [f"      {name} = 1'b0;" for name in clocks]
    lines.append("      if (cycle % 500 == 499) $display(\"scan: shifted %0d of %0d cycles\", cycle + 1, CYCLES);")
    lines.append("    end")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      $display(\"PATTERN %0d %s\", chain, pattern[chain]);")
    lines.append("      $display(\"SAMPLE %0d %s\", chain, sample[chain]);")
    lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan: bench shifts {cycles} cycles through {len(traced['chains'])} chains")
    return 0


def compare(args):
    with open(args.chains) as handle:
        traced = json.load(handle)
    patterns, samples = {}, {}
    finished = False
    try:
        handle = open(args.log, errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read simulation log {args.log}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] in ("PATTERN", "SAMPLE"):
                (patterns if words[0] == "PATTERN" else samples)[int(words[1])] = words[2]
            elif line.strip() == "SHIFT DONE":
                finished = True
    if not finished:
        raise CheckError("the simulation did not finish its shift")

    failures = 0
    for index, chain in enumerate(traced["chains"]):
        if index not in patterns or index not in samples:
            raise CheckError(f"the simulation printed nothing for chain {chain['in']}")
        pattern, sample = patterns[index], samples[index]
        length, inverts = chain["length"], chain["inverts"]
        expected = [str(int(bit) ^ inverts) for bit in pattern[: len(pattern) - length]]
        observed = list(sample[length:])
        checked = len(observed)
        wrong = sum(1 for a, b in zip(expected, observed) if a != b)
        if checked >= args.minimum and wrong == 0 and "problem" not in chain:
            print(f"scan: chain {chain['in']} -> {chain['out']}: pass, {checked} bits out after exactly {length} cycles")
            continue
        failures += 1

        # Look for the delay that the chain really has
        found = "no delay matches"
        for delay in range(0, len(pattern) - args.minimum):
            tail = sample[delay:]
            for flip in (0, 1):
                if all(s == str(int(p) ^ flip) for p, s in zip(pattern, tail)):
                    found = f"the pattern comes out after {delay} cycles{', inverted' if flip else ''}"
                    break
            else:
                continue
            break
        if "problem" in chain:
            print(f"scan: chain {chain['in']} -> {chain['out']}: FAIL, chain {chain['problem']}; {found}")
        else:
            print(f"scan: chain {chain['in']} -> {chain['out']}: FAIL, {wrong} of {checked} bits wrong "
                  f"after {length} cycles; {found}")
    return 1 if failures else 0


def models(args):
    """Collect the kit's slow-corner views and write cell models from them"""
    lib_dir = os.path.join(args.flow_home, "platforms/asap7/lib/NLDM")
    os.makedirs(args.out, exist_ok=True)
    names = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for family in (f"AO_{flavour}_SS_nldm_211120", f"INVBUF_{flavour}_SS_nldm_220122",
                       f"OA_{flavour}_SS_nldm_211120", f"SIMPLE_{flavour}_SS_nldm_211120",
                       f"SEQ_{flavour}_SS_nldm_220123"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{family}.lib*")))
            if not found:
                raise CheckError(f"no Liberty file asap7sc7p5t_{family} in {lib_dir}")
            target = os.path.join(args.out, f"asap7sc7p5t_{family}.lib")
            with open_text(found[0]) as source, open(target, "w") as copy:
                shutil.copyfileobj(source, copy)
            names.append(target)
    with open(os.path.join(args.out, "cells.list"), "w") as handle:
        handle.writelines(name + "\n" for name in names)

    # Liberty gives clock gates no function, so each gate gets a copy of the project's ICG model
    script = [f"read_liberty -ignore_miss_func {name}" for name in names]
    script.append(f"write_verilog -noattr {os.path.join(args.out, 'cells.v')}")
    run = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if run.returncode != 0:
        raise CheckError(f"cell models could not be built: {run.stderr.strip()[-400:]}")
    with open(args.gate_model) as handle:
        gate_text = handle.read()
    gates = set()
    for name in names:
        with open(name) as handle:
            gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", handle.read()))
    gates = sorted(gates)
    with open(os.path.join(args.out, "gates.v"), "w") as handle:
        handle.writelines(gate_text.replace("ICGx1_ASAP7_75t_R", gate) for gate in gates)

    # Give the kit's physical cells empty models
    library_cells = set(read_liberty(names))
    physical = set()
    lefs = [os.path.join(args.flow_home, f"platforms/asap7/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
            for flavour in ("R", "L", "SL")]
    for lef in lefs:
        with open(lef) as handle:
            physical.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    physical = sorted(physical - library_cells)
    if not physical:
        raise CheckError("no cell LEF found for the physical cells")
    with open(os.path.join(args.out, "physical.v"), "w") as handle:
        handle.writelines(f"module {name}();\nendmodule\n" for name in physical)
    print(f"models: {len(names)} Liberty files, {len(gates)} clock gates, {len(physical)} physical cells, in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace")
    command.add_argument("--json", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--chain", action="append", required=True)
    command.add_argument("--limit", type=int, required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("bench")
    command.add_argument("--json", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--clock", action="append", required=True)
    command.add_argument("--hold", action="append", default=[])
    command.add_argument("--period", type=float, default=10.0)
    command.add_argument("--extra", type=int, default=96)
    command.add_argument("--output", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--chains", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--minimum", type=int, default=64)
    command = commands.add_parser("models")
    command.add_argument("--flow-home", required=True)
    command.add_argument("--gate-model", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"trace": trace, "bench": bench, "compare": compare, "models": models}[args.command](args)
    except CheckError as error:
        print(f"scan: FAIL {error}")
        return 2
    except (OSError, ValueError, KeyError) as error:
        print(f"scan: FAIL {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
