#!/usr/bin/env python3
# Hand-off view check

import argparse
import mmap
import os
import re
import struct
import sys

# ASAP7 corners as the kit's cell libraries give them: voltage (V) and temperature (C)
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}

# Clock period (ps) and the test controls of each mode, as the mode constraints set them
MODES = {"func": (833.0, 0, 0), "shift": (10000.0, 1, 1), "mbist": (833.0, 0, 0)}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, good, name, detail):
        if good:
            self.passed += 1
            print(f"  ok    {name}: {detail}")
        else:
            self.failed += 1
            print(f"  FAIL  {name}: {detail}")
        return good

    def info(self, name, detail):
        print(f"  info  {name}: {detail}")


def expand(declaration):
    match = re.fullmatch(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", declaration, re.S)
    names = match.group(3) if match else declaration
    result = []
    for name in (part.strip() for part in names.split(",")):
        if not name:
            continue
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            raise Unreadable(f"port declaration '{declaration.strip()}' is not understood")
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            step = 1 if high >= low else -1
            result.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
        else:
            result.append(name)
    return result


def netlist_ports(path, level):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(level)}\b", text, re.M)
    if not start:
        raise Unreadable(f"{path} has no module {level}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise Unreadable(f"{path}: module {level} has no endmodule")
    body = text[start.end():end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
        for name in expand(match.group(2)):
            ports[name] = match.group(1)
    if not ports:
        raise Unreadable(f"{path}: module {level} declares no ports")
    return ports


def lef_macro(path, level):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*MACRO\s+{re.escape(level)}\s*$", text, re.M)
    if not start:
        raise Unreadable(f"{path} has no MACRO {level}")
    end = re.search(rf"^\s*END\s+{re.escape(level)}\s*$", text[start.end():], re.M)
    if not end:
        raise Unreadable(f"{path}: MACRO {level} has no END")
    body = text[start.end():start.end() + end.start()]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    pin_layers = set()
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", match.group(2), re.M)
        pins[match.group(1)] = use.group(1) if use else "SIGNAL"
        pin_layers.update(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstruction_layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstruction.group(1), re.M) if obstruction else []
    return size.groups() if size else None, pins, pin_layers, obstruction_layers


def liberty_view(path):
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if not library:
        raise Unreadable(f"{path} has no library group")
    figures = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*(\S+?)\s*;", text, re.M)
        figures[key] = float(match.group(1)) if match else None
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    pins = re.findall(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text, re.M)
    return library.group(1), figures, cells, pins, text


def pin_group(text, pin):
    start = re.search(rf"^\s*pin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{", text, re.M)
    if not start:
        return None
    depth = 1
    index = start.end()
    while depth and index < len(text):
        character = text[index]
        depth += (character == "{") - (character == "}")
        index += 1
    return text[start.end():index]


def insertion_delay(group):
    match = re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;.*?values\s*\(\s*\"([^\"]+)\"", group, re.S)
    if not match:
        return None
    return float(match.group(1).split(",")[0])


def spef_view(path):
    design = None
    ports = []
    nets = 0
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                nets += 1
                break
            elif section == "ports":
                if line.startswith("*") and not line.startswith("*PORTS"):
                    section = None
                elif line.strip():
                    ports.append(line.split()[0])
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 4096))
        tail = handle.read().split()
    return design, ports, nets, (tail[-1] if tail else b"")


def gds_view(path, names):
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        # Look for HEADER first and ENDLIB (00 04 04 00) last
        # Writers pad the stream with zeros after ENDLIB, so its own last zero goes with them.
        header = data[:4] == b"\x00\x06\x00\x02"
        ended = data[-512:].rstrip(b"\x00").endswith(b"\x00\x04\x04")

        # Count structure names (STRNAME) and references (SNAME) by their record bytes
        counts = {}
        for name in names:
            padded = name.encode() + (b"\x00" if len(name) % 2 else b"")
            for kind, code in (("defined", b"\x06\x06"), ("placed", b"\x12\x06")):
                pattern = struct.pack(">H", 4 + len(padded)) + code + padded
                count = 0
                at = data.find(pattern)
                while at >= 0:
                    count += 1
                    at = data.find(pattern, at + 1)
                counts[name, kind] = count
    return header, ended, counts


def check_level(arguments, report):
    level = arguments.level
    folder = arguments.dir
    files = {
        "GDS": f"{level}.gds",
        "LEF": f"{level}.lef",
        "netlist": f"{level}.v",
        "SPEF": f"{level}.spef",
    }
    for corner in arguments.corners:
        files[f"Liberty {corner}"] = f"{level}_{corner}.lib"
    for mode in arguments.modes:
        files[f"SDC {mode}"] = f"{level}_{mode}.sdc"

    # Find every view, each with content
    present = {}
    for kind, name in files.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            report.item(False, kind, f"{path} is missing")
        elif os.path.getsize(path) == 0:
            report.item(False, kind, f"{path} is empty")
        else:
            present[kind] = path
            report.item(True, kind, f"{name}, {os.path.getsize(path):,} bytes")
    if "netlist" not in present:
        report.item(False, "ports", "no netlist to count the ports from")
        return
    ports = netlist_ports(present["netlist"], level)
    report.info("netlist", f"module {level} has {len(ports)} ports")

    def same_ports(kind, names):
        names = set(names)
        missing = sorted(set(ports) - names)
        extra = sorted(names - set(ports))
        detail = f"{len(names)} pins against {len(ports)} ports of the netlist"
        if missing:
            detail += f", {len(missing)} missing (first {missing[0]})"
        if extra:
            detail += f", {len(extra)} not in the netlist (first {extra[0]})"
        report.item(not missing and not extra, kind, detail)

    # Abstract: signal pins, supply pins and keep-outs
    if "LEF" in present:
        size, pins, pin_layers, obstruction_layers = lef_macro(present["LEF"], level)
        report.info("LEF", f"size {size[0]} x {size[1]} um" if size else "no SIZE")
        same_ports("LEF pins", [name for name, use in pins.items() if use not in ("POWER", "GROUND")])
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            report.item(pins.get(supply) == use, f"LEF {supply}", f"USE {pins.get(supply, 'absent')}")
        report.info("LEF pin layers", " ".join(sorted(pin_layers)))
        open_layers = sorted(pin_layers - set(obstruction_layers))
        detail = f"obstructions on {' '.join(obstruction_layers)}" if obstruction_layers else "no OBS"
        if open_layers:
            detail += f", none on pin layers {' '.join(open_layers)}"
        report.item(bool(obstruction_layers) and not open_layers, "LEF keep-outs", detail)

    # Timing views: corner, cell, pins and clocks
    insertion = {}
    for corner in arguments.corners:
        kind = f"Liberty {corner}"
        if kind not in present:
            continue
        library, figures, cells, pins, text = liberty_view(present[kind])
        voltage, temperature = CORNERS[corner]
        report.item(library == f"{level}_{corner}", f"{kind} library", library)
        good = figures["nom_voltage"] == voltage and figures["nom_temperature"] == temperature
        report.item(good, f"{kind} corner",
                    f"{figures['nom_voltage']} V, {figures['nom_temperature']} C against {voltage} V, {temperature} C")
        report.item(cells == [level], f"{kind} cell", ", ".join(cells) or "none")
        same_ports(f"{kind} pins", pins)
        for clock in arguments.clocks:
            group = pin_group(text, clock)
            good = group is not None and re.search(r"^\s*clock\s*:\s*true\s*;", group, re.M) is not None
            report.item(good, f"{kind} clock {clock}", "clock pin" if good else "no pin with clock : true")
            if clock == arguments.clocks[0] and group is not None:
                insertion[corner] = insertion_delay(group)

    # Each corner's insertion delay lies below the slower one's, so no view took another's delays
    order = [corner for corner in ("slow", "typical", "fast") if corner in insertion]
    if len(order) > 1:
        values = [insertion[corner] for corner in order]
        detail = ", ".join(f"{corner} {value} ps" for corner, value in zip(order, values))
        good = None not in values and all(a > b for a, b in zip(values, values[1:]))
        report.item(good, f"insertion delay of {arguments.clocks[0]}", detail)

    # Parasitics: design, ports and a complete last net
    if "SPEF" in present:
        design, spef_ports, nets, last = spef_view(present["SPEF"])
        report.item(design == level, "SPEF design", str(design))
        same_ports("SPEF ports", spef_ports)
        report.item(nets > 0 and last == b"*END", "SPEF nets",
                    "nets present, the last one ends" if nets and last == b"*END" else "no nets or cut short")
        report.info("SPEF corners", "one extraction corner, the kit's only rule set, serves "
                    + ", ".join(arguments.corners))

    # Constraints of each mode: clock period and test controls
    for mode in arguments.modes:
        kind = f"SDC {mode}"
        if kind not in present:
            continue
        with open(present[kind]) as handle:
            text = handle.read()
        period, scan_enable, test_mode = MODES[mode]
        for clock in arguments.clocks:
            match = re.search(rf"^create_clock\s+-name\s+{clock}\s+-period\s+(\S+)", text, re.M)
            report.item(match is not None, f"{kind} clock {clock}",
                        f"period {match.group(1)} ps" if match else "no create_clock")
            if match and clock == arguments.clocks[0]:
                report.item(float(match.group(1)) == period, f"{kind} period", f"{match.group(1)} against {period} ps")
        for port, value in (("scan_en", scan_enable), ("test_mode", test_mode)):
            match = re.search(rf"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{{?{port}\}}?\]", text, re.M)
            report.item(match is not None and match.group(1) == str(value), f"{kind} {port}",
                        f"held at {match.group(1)}" if match else "no case analysis")

    # Layout: a whole stream with the level's structure and every block merged in
    if "GDS" in present:
        header, ended, counts = gds_view(present["GDS"], [level] + arguments.blocks)
        report.item(header and ended, "GDS stream",
                    "header and end of library" if header and ended else "no header or cut short")
        defined = counts[level, "defined"]
        report.item(defined == 1, "GDS structure", f"{level} defined {defined} times")
        for block in arguments.blocks:
            defined, placed = counts[block, "defined"], counts[block, "placed"]
            report.item(defined == 1 and placed > 0, f"GDS block {block}",
                        f"defined {defined} times, placed {placed} times")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of one level.")
    parser.add_argument("--level", required=True, help="design name, the stem of every view")
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports, the core clock first")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks merged into the GDS")
    arguments = parser.parse_args()
    print(f"view check of {arguments.level} in {arguments.dir}")

    report = Report()
    try:
        check_level(arguments, report)
    except (OSError, ValueError, Unreadable) as error:
        print(f"  FAIL  input: {error}")
        print("view check: an input could not be read")
        return 2
    print(f"view check: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
