#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import gzip
import re
import sys
from collections import defaultdict

SLICE_COUNT = 8
SLICE_UTILIZATION = 54.0
CHANNEL_LIMIT_UM = 12.0
SLICE_CHAINS = 4
SLICE_CHAIN_LENGTH = 1625
TOP_CHAINS = 32
TOP_CHAIN_LENGTH = 2000
SLICE_TOP_LAYER = 6
TOP_SIGNAL_LAYER = 7
TOP_SUPPLY_LAYERS = (8, 9)

TAG_MACROS = ("fakeram7_256x32", "fakeram_256x128")
LINE_MACROS = ("fakeregfile_128x64",)

# cells a scan chain passes straight through: buffers, inverters and lock-up latches
PASS_CELLS = re.compile(r"^(BUF|INV|HB\d|CKINV|DLL|DHL)")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NEAR_BUFFER = re.compile(r"^near_buffer\d*$")


class Unreadable(Exception):
    pass


# Readers

def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror or error}")


def tokenize(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.split()


def section(tokens, start, end_word):
    """The ';'-terminated statements of a DEF section, and the index after its END."""
    found = []
    statement = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not statement and index + 1 < len(tokens) and tokens[index + 1] == end_word:
            return found, index + 2
        if token == ";":
            if statement:
                found.append(statement)
            statement = []
        else:
            statement.append(token)
        index += 1
    raise Unreadable(f"section {end_word} has no END")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


class Library:
    def __init__(self):
        self.macros = {}

    def read(self, path):
        tokens = tokenize(read_text(path))
        index = 0
        while index < len(tokens):
            if tokens[index] == "PROPERTYDEFINITIONS":
                while not (tokens[index] == "END" and tokens[index + 1] == "PROPERTYDEFINITIONS"):
                    index += 1
                index += 2
            elif tokens[index] == "MACRO":
                index = self.read_macro(tokens, index + 1)
            else:
                index += 1

    def read_macro(self, tokens, index):
        name = tokens[index]
        macro = {"class": "", "width": 0.0, "height": 0.0, "pins": {}, "obs": set()}
        index += 1
        while index < len(tokens):
            word = tokens[index]
            if word == "END" and tokens[index + 1] == name:
                self.macros[name] = macro
                return index + 2
            if word == "CLASS":
                macro["class"] = tokens[index + 1]
                index += 2
            elif word == "SIZE":
                macro["width"] = float(tokens[index + 1])
                macro["height"] = float(tokens[index + 3])
                index += 4
            elif word == "PIN":
                index = self.read_pin(tokens, index + 1, macro)
            elif word == "OBS":
                index += 1
                while tokens[index] != "END":
                    if tokens[index] == "LAYER":
                        macro["obs"].add(tokens[index + 1])
                    index += 1
                index += 1
            else:
                index += 1
        raise Unreadable(f"macro {name} has no END")

    def read_pin(self, tokens, index, macro):
        name = tokens[index]
        pin = {"direction": "", "use": "SIGNAL", "rects": []}
        index += 1
        layer = None
        while index < len(tokens):
            word = tokens[index]
            if word == "END" and tokens[index + 1] == name:
                macro["pins"][name] = pin
                return index + 2
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
                index += 2
            elif word == "USE":
                pin["use"] = tokens[index + 1]
                index += 2
            elif word == "LAYER":
                layer = tokens[index + 1]
                index += 2
            elif word == "RECT":
                box = [float(value) for value in tokens[index + 1:index + 5]]
                pin["rects"].append((layer, *box))
                index += 5
            else:
                index += 1
        raise Unreadable(f"pin {name} has no END")


class Design:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = set()
        self.special_layers = set()
        self.blockages = []
        self.read(path)

    def read(self, path):
        tokens = tokenize(read_text(path))
        if "DESIGN" not in tokens:
            raise Unreadable(f"{path}: no DESIGN statement, not a DEF file")
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "UNITS" and tokens[index + 1] == "DISTANCE":
                self.units = float(tokens[index + 3])
                index += 4
            elif word == "DIEAREA":
                index = self.read_die(tokens, index + 1)
            elif word == "ROW":
                self.rows.append(self.read_row(tokens[index + 1:index + 12]))
                index += 1
            elif word == "COMPONENTS":
                found, index = section(tokens, index + 3, "COMPONENTS")
                for statement in found:
                    self.read_component(statement)
            elif word == "PINS":
                found, index = section(tokens, index + 3, "PINS")
                for statement in found:
                    self.read_pin(statement)
            elif word == "SPECIALNETS":
                found, index = section(tokens, index + 3, "SPECIALNETS")
                for statement in found:
                    self.special_layers |= routed_layers(statement)
            elif word == "NETS":
                found, index = section(tokens, index + 3, "NETS")
                for statement in found:
                    self.read_net(statement)
            elif word == "BLOCKAGES":
                found, index = section(tokens, index + 3, "BLOCKAGES")
                self.blockages.extend(found)
            else:
                index += 1
        if self.die is None:
            raise Unreadable(f"{path}: no DIEAREA")

    def um(self, value):
        return float(value) / self.units

    def read_die(self, tokens, index):
        points = []
        while tokens[index] != ";":
            if tokens[index] == "(":
                points.append((self.um(tokens[index + 1]), self.um(tokens[index + 2])))
                index += 4
            else:
                index += 1
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.die_rectangular = len(points) == 2 or (len(points) == 4 and len(set(xs)) == 2 and len(set(ys)) == 2)
        return index + 1

    def read_row(self, words):
        # ROW name site x y orient DO nx BY ny STEP sx sy
        x, y = self.um(words[2]), self.um(words[3])
        count_x = int(words[6]) if words[5] == "DO" else 1
        step_x = self.um(words[10]) if len(words) > 10 and words[9] == "STEP" else 0.0
        return {"site": words[1], "x": x, "y": y, "count": count_x, "step": step_x}

    def read_component(self, words):
        name, master = words[1], words[2]
        component = {"master": master, "status": None, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
        index = 3
        while index < len(words):
            if words[index] in ("PLACED", "FIXED", "COVER"):
                component["status"] = words[index]
                component["x"] = self.um(words[index + 2])
                component["y"] = self.um(words[index + 3])
                component["orient"] = words[index + 5]
                index += 6
            elif words[index] == "HALO":
                index += 1
                if words[index] == "SOFT":
                    index += 1
                component["halo"] = tuple(self.um(value) for value in words[index:index + 4])
                index += 4
            else:
                index += 1
        self.components[name] = component

    def read_pin(self, words):
        pin = {"net": None, "direction": "", "use": "SIGNAL", "layers": [], "x": None, "y": None,
               "orient": "N"}
        layer = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
                index += 2
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
                index += 2
            elif word == "USE":
                pin["use"] = words[index + 1]
                index += 2
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                if words[index] == "MASK":
                    index += 2
                if words[index] == "SPACING" or words[index] == "DESIGNRULEWIDTH":
                    index += 2
                box = (self.um(words[index + 1]), self.um(words[index + 2]),
                       self.um(words[index + 5]), self.um(words[index + 6]))
                pin["layers"].append((layer, box))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["x"] = self.um(words[index + 2])
                pin["y"] = self.um(words[index + 3])
                pin["orient"] = words[index + 5]
                index += 6
            else:
                index += 1
        self.pins[words[1]] = pin

    def read_net(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = connections
        self.net_layers |= routed_layers(words[index:])


def routed_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON") and layer_number(words[index + 1]):
            layers.add(words[index + 1])
    return layers


# Geometry

def transform(orient, x, y, width, height):
    """A point of a master, seen in a placed instance, relative to its lower-left corner."""
    return {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def rotate(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def footprint(component, macro):
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + width, y + height)


def pin_centre(pin):
    if pin["x"] is None or not pin["layers"]:
        return None
    layer, box = pin["layers"][0]
    dx, dy = rotate(pin["orient"], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return (pin["x"] + dx, pin["y"] + dy)


def edge_of(design, point):
    x0, y0, x1, y1 = design.die
    distances = {"west": point[0] - x0, "east": x1 - point[0], "south": point[1] - y0, "north": y1 - point[1]}
    return min(distances, key=distances.get)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# Report

class Report:
    def __init__(self):
        self.checked = 0
        self.failures = []

    def check(self, name, passed, detail):
        self.checked += 1
        if passed:
            print(f"  ok    {name}: {detail}")
        else:
            print(f"  FAIL  {name}: {detail}")
            self.failures.append(name)
        return passed

    def section(self, title):
        print(f"{title}")


# Checks shared by both levels

def check_outline(report, design):
    x0, y0, x1, y1 = design.die
    report.check("outline", design.die_rectangular,
                 f"die {x1 - x0:.2f} x {y1 - y0:.2f} um" + ("" if design.die_rectangular else ", not a rectangle"))


def check_placed(report, design, library):
    missing = [name for name, component in design.components.items()
               if component["master"] not in library.macros]
    report.check("views", not missing,
                 f"{len(design.components)} instances, {len(missing)} without a LEF view"
                 + (f" (first: {missing[0]} of {design.components[missing[0]]['master']})" if missing else ""))
    unplaced = [name for name, component in design.components.items() if component["status"] is None]
    report.check("placed", not unplaced,
                 f"{len(unplaced)} unplaced instances" + (f" (first: {unplaced[0]})" if unplaced else ""))


def blocks(design, library):
    return {name: component for name, component in design.components.items()
            if library.macros.get(component["master"], {}).get("class") == "BLOCK"}


def core_box(design):
    if not design.rows:
        return design.die
    x0 = min(row["x"] for row in design.rows)
    y0 = min(row["y"] for row in design.rows)
    x1 = max(row["x"] + row["count"] * row["step"] for row in design.rows)
    y1 = max(row["y"] for row in design.rows)
    # add the height of the last row, from the row pitch
    heights = sorted({row["y"] for row in design.rows})
    pitch = heights[1] - heights[0] if len(heights) > 1 else 0.0
    return (x0, y0, x1, y1 + pitch)


def check_halos(report, design, library, halo):
    macros = blocks(design, library)
    boxes = {name: footprint(component, library.macros[component["master"]]) for name, component in macros.items()}
    intruders = []
    for name, component in design.components.items():
        master = library.macros.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["status"] is None:
            continue
        if PHYSICAL_CELLS.match(component["master"]):
            continue
        cell = footprint(component, master)
        for macro, box in boxes.items():
            grown = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
            if overlap(cell, grown):
                intruders.append((name, macro))
                break
    report.check("keep-out", not intruders,
                 f"no cell within {halo:g} um of {len(boxes)} macros" if not intruders else
                 f"{len(intruders)} cells inside a macro keep-out (first: {intruders[0][0]} by {intruders[0][1]})")
    names = sorted(boxes)
    touching = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.check("macro overlap", not touching,
                 "no two macros overlap" if not touching else f"{touching[0][0]} overlaps {touching[0][1]}")
    x0, y0, x1, y1 = design.die
    outside = [name for name, box in boxes.items()
               if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1]
    report.check("macros inside", not outside,
                 "every macro lies inside the die" if not outside else f"{outside[0]} reaches outside the die")


def check_pin_sides(report, design, rules):
    """rules: list of (pattern, side); the first match binds."""
    wrong = []
    unplaced = []
    counted = defaultdict(int)
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        centre = pin_centre(pin)
        if centre is None:
            unplaced.append(name)
            continue
        side = next((side for pattern, side in rules if re.fullmatch(pattern, name)), None)
        if side is None:
            wrong.append(f"{name} has no side rule")
            continue
        counted[side] += 1
        found = edge_of(design, centre)
        if found != side:
            wrong.append(f"{name} on the {found} edge, not the {side}")
    report.check("pins placed", not unplaced,
                 f"{len(unplaced)} pins without a place" + (f" (first: {unplaced[0]})" if unplaced else ""))
    summary = ", ".join(f"{count} {side}" for side, count in sorted(counted.items()))
    report.check("pin sides", not wrong,
                 summary if not wrong else f"{len(wrong)} pins on a wrong edge (first: {wrong[0]})")


def check_layers(report, design, library, config, signal_top, supply_layers):
    pin_layers = {layer for pin in design.pins.values() for layer, box in pin["layers"]
                  if pin["use"] not in ("POWER", "GROUND")}
    high_pins = sorted(layer for layer in pin_layers if (layer_number(layer) or 0) > signal_top)
    report.check("pin layers", not high_pins,
                 f"signal pins on {', '.join(sorted(pin_layers)) or 'no layer'}" if not high_pins else
                 f"signal pins on {', '.join(high_pins)}, above M{signal_top}")
    high_nets = sorted(layer for layer in design.net_layers if (layer_number(layer) or 0) > signal_top)
    report.check("signal layers", not high_nets,
                 f"signal wiring on {', '.join(sorted(design.net_layers)) or 'no layer yet'}" if not high_nets else
                 f"signal wiring on {', '.join(high_nets)}, above M{signal_top}")
    numbers = sorted(layer_number(layer) for layer in design.special_layers if layer_number(layer))
    if supply_layers:
        missing = [layer for layer in supply_layers if layer not in numbers]
        above = [number for number in numbers if number > max(supply_layers)]
        report.check("supply layers", not missing and not above,
                     f"supply wiring on M{', M'.join(map(str, numbers))}" if not missing and not above else
                     f"supply wiring on {numbers}, needs M{supply_layers[0]} and M{supply_layers[1]} and nothing above")
    else:
        above = [number for number in numbers if number > signal_top]
        report.check("supply layers", bool(numbers) and not above,
                     f"supply wiring on M{', M'.join(map(str, numbers))}" if numbers and not above else
                     f"supply wiring on {numbers or 'no layer'}, must exist and stay at or below M{signal_top}")
    setting = config.get("MAX_ROUTING_LAYER")
    report.check("routing setting", setting is not None and layer_number(setting) == signal_top,
                 f"MAX_ROUTING_LAYER = {setting}, the layer plan's M{signal_top}" if setting else
                 "MAX_ROUTING_LAYER is not set in the flow's settings")
    high_macros = []
    for name, component in blocks(design, library).items():
        master = library.macros[component["master"]]
        layers = master["obs"] | {rect[0] for pin in master["pins"].values() for rect in pin["rects"]}
        top = max((layer_number(layer) or 0) for layer in layers) if layers else 0
        if top > signal_top:
            high_macros.append(f"{component['master']} uses M{top}")
    report.check("macro layers", not high_macros,
                 f"every macro stays at or below M{signal_top}" if not high_macros else
                 f"{high_macros[0]}, above M{signal_top}")


# Scan chains

def trace_chains(design, library, block_length):
    """Follow each scan input port to a scan output port; returns {port: (length, end, fault, own flops)}."""
    sinks = defaultdict(list)
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                direction = design.pins.get(pin, {}).get("direction", "")
                if direction == "OUTPUT":
                    sinks[net].append(("PIN", pin))
                continue
            component = design.components.get(instance)
            macro = library.macros.get(component["master"]) if component else None
            if macro is None or pin not in macro["pins"]:
                continue
            if macro["pins"][pin]["direction"] == "OUTPUT":
                drivers[(instance, pin)] = net
            else:
                sinks[net].append((instance, pin))
    outputs = defaultdict(dict)
    for (instance, pin), net in drivers.items():
        outputs[instance][pin] = net

    def next_net(instance, entry_pin):
        component = design.components[instance]
        macro = library.macros[component["master"]]
        if macro["class"] == "BLOCK":
            partner = entry_pin.replace("scan_in", "scan_out")
            return outputs[instance].get(partner)
        found = list(outputs[instance].values())
        return found[0] if len(found) == 1 else None

    def reach(net, depth):
        """Scan elements that a net feeds, through buffers, inverters and lock-up latches."""
        found = []
        for instance, pin in sinks.get(net, []):
            if instance == "PIN":
                if re.fullmatch(r"scan_out(\[\d+\])?", pin):
                    found.append(("end", pin, None))
                continue
            master = design.components[instance]["master"]
            if pin == "SI":
                found.append(("flop", instance, pin))
            elif library.macros[master]["class"] == "BLOCK" and pin.startswith("scan_in"):
                found.append(("block", instance, pin))
            elif PASS_CELLS.match(master) and pin in ("A", "D") and depth < 16:
                beyond = next_net(instance, pin)
                if beyond is not None:
                    found.extend(reach(beyond, depth + 1))
        return found

    chains = {}
    for port in sorted(design.pins, key=lambda name: (base_name(name), bit_of(name) or 0)):
        if not re.fullmatch(r"scan_in(\[\d+\])?", port):
            continue
        net = design.pins[port]["net"]
        length = 0
        own = 0
        fault = None
        end = None
        visited = set()
        while net is not None and end is None and fault is None:
            if net in visited:
                fault = f"loops at net {net}"
                break
            visited.add(net)
            hops = reach(net, 0)
            if not hops:
                fault = f"stops at net {net}"
            elif len(hops) > 1:
                fault = f"branches at net {net}"
            else:
                kind, instance, pin = hops[0]
                if kind == "end":
                    end = instance
                else:
                    length += 1 if kind == "flop" else block_length
                    own += kind == "flop"
                    net = next_net(instance, pin)
                    if net is None:
                        fault = f"has no way out of {instance}"
        if net is None and end is None and fault is None:
            fault = "starts on no net"
        chains[port] = (length, end, fault, own)
    return chains


def check_chains(report, design, library, count_limit, length_limit, block_length):
    chains = trace_chains(design, library, block_length)
    if not chains:
        report.check("scan chains", False, "no scan_in port, so no chain can be traced")
        return
    broken = {port: fault for port, (length, end, fault, own) in chains.items() if fault}
    report.check("chains stitched", not broken,
                 f"{len(chains)} scan inputs each reach a scan output" if not broken else
                 f"{len(broken)} chains broken (first: {next(iter(broken))} {next(iter(broken.values()))})")
    whole = {port: length for port, (length, end, fault, own) in chains.items() if not fault and length}
    report.check("chain count", 0 < len(whole) <= count_limit,
                 f"{len(whole)} chains, at most {count_limit}")
    if whole:
        longest = max(whole, key=whole.get)
        report.check("chain length", whole[longest] <= length_limit,
                     f"longest {longest} with {whole[longest]} flip-flops, at most {length_limit}")
    scan_flops = sum(1 for component in design.components.values()
                     if "SI" in library.macros.get(component["master"], {}).get("pins", {}))
    on_chains = sum(own for length, end, fault, own in chains.values() if not fault)
    report.check("flops on chains", on_chains == scan_flops,
                 f"{on_chains} of {scan_flops} scan flip-flops of this level lie on a chain")
    ends = [end for length, end, fault, own in chains.values() if end]
    report.check("chain ends", len(ends) == len(set(ends)),
                 "every chain ends on its own scan output" if len(ends) == len(set(ends)) else
                 "two chains end on one scan output")


# Slice level

def slice_pin_rules():
    return [(r"near_.*", "south"), (r".*", "north")]


def check_slice(report, design, library, config, arguments):
    report.section("slice floorplan")
    check_outline(report, design)
    check_placed(report, design, library)
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for component in design.components.values():
        macro = library.macros.get(component["master"])
        if macro and not re.match(r"^(FILLER|DECAP)", component["master"]):
            cell_area += macro["width"] * macro["height"]
    utilization = 100.0 * cell_area / core_area if core_area else 0.0
    low, high = SLICE_UTILIZATION - arguments.tolerance, SLICE_UTILIZATION + arguments.tolerance
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of the core (cells, taps and macros), within {low:g} to {high:g}%")
    check_halos(report, design, library, arguments.halo)
    macros = blocks(design, library)
    middle = (design.die[0] + design.die[2]) / 2
    tags = {name: component for name, component in macros.items() if component["master"] in TAG_MACROS}
    lines = {name: component for name, component in macros.items() if component["master"] in LINE_MACROS}
    wrong = []
    for name, component in tags.items():
        box = footprint(component, library.macros[component["master"]])
        west = (box[0] + box[2]) / 2 < middle
        wanted = "FN" if west else "N"
        if component["orient"] != wanted:
            wrong.append(f"{name} is {component['orient']}, not {'MY' if west else 'R0'} on the {'west' if west else 'east'}")
    halves = defaultdict(list)
    for name, component in tags.items():
        box = footprint(component, library.macros[component["master"]])
        halves["west" if (box[0] + box[2]) / 2 < middle else "east"].append(component["master"])
    for half in ("west", "east"):
        if sorted(halves[half]) != sorted(TAG_MACROS):
            wrong.append(f"the {half} half holds {sorted(halves[half]) or 'no macro'}, not one tag and one sector macro")
    report.check("way macros", not wrong,
                 f"{len(tags)} tag and sector macros, way 0 MY west and way 1 R0 east" if not wrong else wrong[0])
    reach = (design.die[3] - design.die[1]) / 4
    way_edges = [footprint(c, library.macros[c["master"]]) for c in tags.values()]
    inner_west = max((box[2] for box in way_edges if (box[0] + box[2]) / 2 < middle), default=design.die[0])
    inner_east = min((box[0] for box in way_edges if (box[0] + box[2]) / 2 >= middle), default=design.die[2])
    far = []
    for name, component in lines.items():
        box = footprint(component, library.macros[component["master"]])
        if box[1] - design.die[1] > reach or box[0] < inner_west or box[2] > inner_east:
            far.append(name)
    report.check("line buffers", len(lines) == 2 and not far,
                 f"{len(lines)} line buffer macros between the ways, within {reach:g} um of the south edge"
                 if len(lines) == 2 and not far else
                 f"{len(lines)} line buffer macros, {len(far)} away from the south edge or not between the ways")
    check_pin_sides(report, design, slice_pin_rules())
    check_layers(report, design, library, config, SLICE_TOP_LAYER, None)
    check_settings(report, config, [
        ("UTILIZATION", lambda v: abs(100 * float(v) - SLICE_UTILIZATION) < 1e-6, f"the plan's {SLICE_UTILIZATION:g}%"),
        ("SCAN_CHAINS", lambda v: 0 < int(v) <= SLICE_CHAINS, f"at most {SLICE_CHAINS}"),
        ("SCAN_CHAIN_LIMIT", lambda v: 0 < int(v) <= SLICE_CHAIN_LENGTH, f"at most {SLICE_CHAIN_LENGTH}"),
    ])
    if arguments.no_scan:
        report.check("scan chains", False, "not traced (--no-scan): the chains are unchecked")
    else:
        check_chains(report, design, library, SLICE_CHAINS, SLICE_CHAIN_LENGTH, 0)


# Top level

def top_pin_rules():
    return [
        (r"(host|far)_.*", "north"),
        (r"near_.*", "south"),
        (r"clk", "south"),
        (r"(apb_.*|pclk|presetn|rst_n|scan_.*|test_mode|mbist_.*)", "west"),
    ]


def slice_row(design, library):
    found = {}
    for name, component in design.components.items():
        match = re.search(r"u_slice_(\d+)$", name)
        if match and library.macros.get(component["master"], {}).get("class") == "BLOCK":
            found[int(match.group(1))] = (name, component, footprint(component, library.macros[component["master"]]))
    return found


def channels(design, library):
    """Gaps between neighbouring slices, west to east: [(west, east, width_um)]."""
    row = slice_row(design, library)
    ordered = sorted(row.values(), key=lambda item: item[2][0])
    return [(west[0], east[0], east[2][0] - west[2][2]) for west, east in zip(ordered, ordered[1:])]


def check_channels(report, design, library, limit):
    gaps = channels(design, library)
    if not gaps:
        report.check("channels", False, "fewer than two slices found, so no channel can be measured")
        return
    wide = [gap for gap in gaps if gap[2] > limit + 1e-6]
    negative = [gap for gap in gaps if gap[2] < 0]
    widths = ", ".join(f"{gap[2]:.2f}" for gap in gaps)
    report.check("channels", not wide and not negative,
                 f"{len(gaps)} channels of {widths} um, at most {limit:g}" if not wide and not negative else
                 f"{(wide or negative)[0][0]} to {(wide or negative)[0][1]} is {(wide or negative)[0][2]:.2f} um, "
                 f"limit 0 to {limit:g}")


def check_top(report, design, library, config, arguments):
    report.section("top floorplan")
    check_outline(report, design)
    check_placed(report, design, library)
    row = slice_row(design, library)
    report.check("slices", sorted(row) == list(range(SLICE_COUNT)),
                 f"{len(row)} slice instances u_slice_0 to u_slice_{SLICE_COUNT - 1}")
    if not row:
        return
    boxes = [row[index][2] for index in sorted(row)]
    in_order = all(a[0] < b[0] for a, b in zip(boxes, boxes[1:]))
    report.check("slice order", in_order, "u_slice_0 to u_slice_7 run west to east" if in_order else
                 "the slices are not in order west to east")
    rotated = [row[index][0] for index in sorted(row) if row[index][1]["orient"] != "N"]
    report.check("slice orientation", not rotated, "every slice is R0" if not rotated else f"{rotated[0]} is not R0")
    bottoms = {round(box[1], 3) for box in boxes}
    gap = min(box[1] for box in boxes) - design.die[1]
    report.check("slice row", len(bottoms) == 1 and gap <= arguments.south_margin,
                 f"one row, {gap:.2f} um above the south edge (at most {arguments.south_margin:g})")
    check_channels(report, design, library, CHANNEL_LIMIT_UM)
    check_halos(report, design, library, arguments.halo)
    strip_bottom = max(box[3] for box in boxes)
    slice_bottom = min(box[1] for box in boxes)
    below = [name for name, component in design.components.items()
             if component["status"] and library.macros.get(component["master"], {}).get("class") == "CORE"
             and not PHYSICAL_CELLS.match(component["master"])
             and footprint(component, library.macros[component["master"]])[1] < strip_bottom]
    # Near-memory port buffers alone may stand in the band under the slices
    band = [name for name in below if NEAR_BUFFER.match(name)
            and footprint(design.components[name], library.macros[design.components[name]["master"]])[3]
            <= slice_bottom - arguments.halo + 1e-3]
    stray = [name for name in below if name not in band]
    report.check("top strip", not stray,
                 f"every cell of the top lies in the strip above y = {strip_bottom:.2f} um, "
                 f"but {len(band)} near-memory port buffers in the band under the slices" if not stray else
                 f"{len(stray)} cells below the strip outside the near-memory band (first: {stray[0]})")
    x0, y0, x1, y1 = design.die
    core = core_box(design)
    strip_area = (core[2] - core[0]) * (core[3] - strip_bottom)
    cell_area = sum(library.macros[c["master"]]["width"] * library.macros[c["master"]]["height"]
                    for c in design.components.values()
                    if library.macros.get(c["master"], {}).get("class") == "CORE"
                    and not re.match(r"^(FILLER|DECAP)", c["master"]))
    report.check("strip utilization", strip_area > 0,
                 f"{100.0 * cell_area / strip_area:.1f}% of the strip ({strip_area:.0f} um2) is cells, for information")
    check_pin_sides(report, design, top_pin_rules())
    check_north_group(report, design)
    check_near_offsets(report, design, library, row)
    check_clock_pin(report, design, row)
    check_layers(report, design, library, config, TOP_SIGNAL_LAYER, TOP_SUPPLY_LAYERS)
    check_settings(report, config, [
        ("CHANNEL_WIDTH", lambda v: 0 < float(v) <= CHANNEL_LIMIT_UM, f"at most {CHANNEL_LIMIT_UM:g} um"),
    ])
    if arguments.no_scan:
        report.check("scan chains", False, "not traced (--no-scan): the chains are unchecked")
    else:
        check_chains(report, design, library, TOP_CHAINS, TOP_CHAIN_LENGTH, arguments.block_chain_length)


def check_north_group(report, design):
    x0, y0, x1, y1 = design.die
    quarter = (x1 - x0) / 4
    spread = [name for name, pin in design.pins.items()
              if re.match(r"(host|far)_", name) and pin_centre(pin)
              and not (x0 + quarter <= pin_centre(pin)[0] <= x1 - quarter)]
    report.check("north group", not spread,
                 "host and far-memory pins lie in the middle half of the north edge" if not spread else
                 f"{len(spread)} host or far-memory pins outside the middle half (first: {spread[0]})")


def check_near_offsets(report, design, library, row):
    """Each near-memory port bit lies under its slice, at the slice pin's own offset."""
    widths = defaultdict(int)
    for name in design.pins:
        if name.startswith("near_"):
            widths[base_name(name)] += 1
    misplaced = []
    checked = 0
    for name, pin in design.pins.items():
        if not name.startswith("near_"):
            continue
        base = base_name(name)
        per_slice = widths[base] // SLICE_COUNT
        bit = bit_of(name) or 0
        index, inner = divmod(bit, per_slice) if per_slice else (0, 0)
        if index not in row:
            misplaced.append(f"{name} belongs to no slice")
            continue
        instance, component, box = row[index]
        macro = library.macros[component["master"]]
        inner_name = f"{base}[{inner}]" if per_slice > 1 else base
        lef_pin = macro["pins"].get(inner_name)
        centre = pin_centre(pin)
        if lef_pin is None or not lef_pin["rects"] or centre is None:
            misplaced.append(f"{name}: the slice has no pin {inner_name}")
            continue
        rect = lef_pin["rects"][0]
        offset = transform(component["orient"], (rect[1] + rect[3]) / 2, (rect[2] + rect[4]) / 2,
                           macro["width"], macro["height"])
        expected = box[0] + offset[0]
        checked += 1
        if abs(centre[0] - expected) > 0.05:
            misplaced.append(f"{name} at x = {centre[0]:.3f}, its slice pin at {expected:.3f}")
    report.check("near pins", checked > 0 and not misplaced,
                 f"{checked} near-memory pins each under its slice pin" if checked and not misplaced else
                 (misplaced[0] if misplaced else "no near-memory pin found"))


def check_clock_pin(report, design, row):
    pin = design.pins.get("clk")
    centre = pin_centre(pin) if pin else None
    if centre is None or 3 not in row or 4 not in row:
        report.check("clock pin", False, "clk or slices 3 and 4 not found")
        return
    west, east = row[3][2][2], row[4][2][0]
    report.check("clock pin", west <= centre[0] <= east,
                 f"clk at x = {centre[0]:.2f} um, in the channel {west:.2f} to {east:.2f} um")


# Settings

def read_config(paths):
    """Settings in make syntax (NAME = value) or Tcl (set name value), by upper-case name."""
    settings = {}
    for path in paths:
        for line in read_text(path).splitlines():
            match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
            if not match:
                match = re.match(r"^\s*set\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1).upper()] = match.group(2)
    return settings


def check_settings(report, config, rules):
    """rules: (name, test, wanted); a missing setting fails."""
    for name, test, wanted in rules:
        value = config.get(name)
        try:
            good = value is not None and test(value)
        except ValueError:
            good = False
        report.check(f"setting {name.lower()}", good,
                     f"{name.lower()} = {value}, {wanted}" if value is not None else
                     f"{name.lower()} is not set in the flow's settings")


def load(arguments):
    library = Library()
    for path in arguments.lef:
        library.read(path)
    design = Design(arguments.def_file)
    config = read_config(arguments.config)
    return library, design, config


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--config", action="append", default=[], help="the flow's settings, make syntax")
    parser.add_argument("--halo", type=float, default=2.0, help="macro keep-out in um")
    parser.add_argument("--tolerance", type=float, default=3.0, help="slice utilization tolerance in points")
    parser.add_argument("--south-margin", type=float, default=10.0, help="slice row's distance to the south edge")
    parser.add_argument("--block-chain-length", type=int, default=SLICE_CHAIN_LENGTH,
                        help="flip-flops counted for a chain through a slice")
    parser.add_argument("--no-scan", action="store_true", help="leave the chains out; the check then fails")
    arguments = parser.parse_args()
    print(f"floorplan check of {arguments.def_file} as a {arguments.level}")
    try:
        library, design, config = load(arguments)
    except Unreadable as error:
        print(f"  FAIL  input: {error}")
        print("floorplan check: an input could not be read")
        return 2
    except (IndexError, ValueError) as error:
        print(f"  FAIL  input: {arguments.def_file} or a LEF is malformed ({error})")
        print("floorplan check: an input could not be read")
        return 2
    report = Report()
    if arguments.level == "slice":
        check_slice(report, design, library, config, arguments)
    else:
        check_top(report, design, library, config, arguments)
    failed = len(report.failures)
    print(f"floorplan check: {report.checked} items checked, {failed} failed"
          + (f" ({', '.join(report.failures)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
