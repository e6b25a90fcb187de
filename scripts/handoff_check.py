#!/usr/bin/env python3
"""Holds the hand-off abstract and netlists of mbisr to the layout that they were written from."""

import argparse
import re
import sys

FUSE_GROUP = ["fuse_req", "fuse_valid", "fuse_ready"] + [f"fuse_data[{bit}]" for bit in range(32)]


class Checks:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def note(self, line):
        self.lines.append(line)

    def finish(self, report):
        lines = self.lines + [f"FAIL: {failure}" for failure in self.failures]
        lines.append(f"HANDOFF {self.name} {'FAIL' if self.failures else 'PASS'}")
        text = "\n".join(lines) + "\n"
        sys.stdout.write(text)
        if report:
            with open(report, "w") as handle:
                handle.write(text)
        return 1 if self.failures else 0


def sample(items, count=4):
    items = sorted(items)
    return f"{len(items)} ({' '.join(items[:count])}{' ...' if len(items) > count else ''})"


def microns(shapes, units):
    return " ".join(f"{layer} {x0 / units:g} {y0 / units:g} {x1 / units:g} {y1 / units:g}" for layer, x0, y0, x1, y1 in shapes)


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split(";#")[0].strip()
            match = re.match(r"set (\w+) \[setting \w+ (\S+)\]$", line) or re.match(r"set (\w+) (\S+)$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_range(text):
    first, last = (int(name[3:]) for name in text.split("-"))
    return [f"met{index}" for index in range(first, last + 1)]


# LEF
def lef_words(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split("#")[0].replace(";", " ; ").split()


def read_abstract(path, units):
    """The one macro of an abstract: size, pins and obstructions, in database units."""
    words = list(lef_words(path))
    macro = {"name": None, "size": None, "origin": (0, 0), "pins": {}, "obstructions": {}, "unsupported": []}
    pin = None
    in_port = in_obstruction = False
    layer = None
    index = 0

    def number(text):
        return round(float(text) * units)

    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word == "MACRO":
            macro["name"] = following
            index += 2
            continue
        if macro["name"] is None:
            index += 1
            continue
        if word == "END":
            if pin is not None and following == pin and not in_port:
                pin = None
                index += 2
            elif following == macro["name"] and pin is None and not in_obstruction:
                break
            else:
                in_port = in_obstruction = False
                index += 1
            continue
        if word == "SIZE" and pin is None:
            macro["size"] = (number(words[index + 1]), number(words[index + 3]))
        elif word == "ORIGIN" and pin is None:
            macro["origin"] = (number(words[index + 1]), number(words[index + 2]))
        elif word == "PIN":
            pin = following
            macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
            index += 2
            continue
        elif word == "DIRECTION" and pin is not None:
            macro["pins"][pin]["direction"] = following
        elif word == "USE" and pin is not None:
            macro["pins"][pin]["use"] = following
        elif word == "PORT" and pin is not None:
            in_port = True
        elif word == "OBS":
            in_obstruction = True
        elif word == "LAYER" and (in_port or in_obstruction):
            layer = following
        elif word == "RECT" and (in_port or in_obstruction):
            end = words.index(";", index)
            x0, y0, x1, y1 = (number(value) for value in words[end - 4:end])
            shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if in_port:
                macro["pins"][pin]["shapes"].append(shape)
            else:
                macro["obstructions"].setdefault(layer, []).append(shape[1:])
            index = end + 1
            continue
        elif word in ("POLYGON", "PATH", "VIA") and (in_port or in_obstruction):
            macro["unsupported"].append(f"{word} in {pin or 'OBS'}")
        index += 1
    for entry in macro["pins"].values():
        entry["shapes"].sort()
    return macro


# DEF
def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def def_statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_layout(path, components=False):
    with open(path) as handle:
        text = handle.read()
    layout = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    layout["die"] = tuple(int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())

    pins = {}
    for words in def_statements(def_section(text, "PINS")):
        entry = {"net": None, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
        ports = [{"shapes": [], "place": None, "orient": "N"}]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if keyword in ("NET", "DIRECTION", "USE"):
                    entry[keyword.lower()] = words[index + 2]
                elif keyword == "PORT" and (ports[-1]["shapes"] or ports[-1]["place"]):
                    ports.append({"shapes": [], "place": None, "orient": "N"})
                elif keyword == "LAYER":
                    start = words.index("(", index)
                    values = [int(words[start + k]) for k in (1, 2, 5, 6)]
                    ports[-1]["shapes"].append((words[index + 2], *values))
                    index = start + 8
                    continue
                elif keyword in ("FIXED", "PLACED", "COVER"):
                    ports[-1]["place"] = (int(words[index + 3]), int(words[index + 4]))
                    ports[-1]["orient"] = words[index + 6]
                    index += 7
                    continue
            index += 1
        for port in ports:
            if port["place"] is None:
                continue
            turn = ORIENTATIONS[port["orient"]]
            for layer, x0, y0, x1, y1 in port["shapes"]:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                px, py = port["place"]
                entry["shapes"].append((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
        entry["shapes"].sort()
        pins[words[1]] = entry
    layout["pins"] = pins

    # Flush-ended stripes of the supply nets, as rectangles
    stripes = {}
    supplies = {}
    for words in def_statements(def_section(text, "SPECIALNETS")):
        net = words[1]
        if "USE" in words:
            supplies[net] = words[words.index("USE") + 1]
        shapes = stripes.setdefault(net, [])
        index = 2
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
                layer, width = words[index + 1], int(words[index + 2])
                points = []
                index += 3
                while index < len(words) and words[index] not in ("NEW", ";"):
                    if words[index] == "(":
                        x, y = words[index + 1], words[index + 2]
                        previous = points[-1] if points else (0, 0)
                        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                        index = words.index(")", index) + 1
                        continue
                    index += 1
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    if ay == by:
                        shapes.append((layer, min(ax, bx), ay - width // 2, max(ax, bx), ay + width // 2))
                    elif ax == bx:
                        shapes.append((layer, ax - width // 2, min(ay, by), ax + width // 2, max(ay, by)))
                continue
            index += 1
    layout["stripes"] = stripes
    layout["supplies"] = supplies

    if components:
        layout["components"] = {re.sub(r"\\(.)", r"\1", words[1]): words[2]
                                 for words in def_statements(def_section(text, "COMPONENTS"))}
    return layout


# VERILOG
def verilog_statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement:
            yield statement


CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^()\\])*)\)")


def read_netlist(path):
    netlist = {"module": None, "ports": {}, "wires": set(), "assigns": [], "instances": {}}
    for statement in verilog_statements(path):
        words = statement.split(" ", 1)
        keyword = words[0]
        rest = words[1] if len(words) > 1 else ""
        if keyword == "module":
            netlist["module"] = rest.split("(")[0].strip()
        elif keyword in ("input", "output", "inout"):
            match = re.match(r"(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.+)$", rest)
            width = (match.group(1) or "").replace(" ", "")
            for name in match.group(2).split(","):
                netlist["ports"][name.strip()] = (keyword, width)
        elif keyword == "wire":
            netlist["wires"].add(rest)
        elif keyword == "assign":
            netlist["assigns"].append(rest.replace(" ", ""))
        else:
            match = re.match(r"(\S+) (\\\S+|[\w$]+) ?\((.*)\)$", statement)
            if match is None:
                raise ValueError(f"{path}: cannot read the statement '{statement[:80]}'")
            master, name, body = match.groups()
            pins = {pin: " ".join(expression.split()) for pin, expression in CONNECTION.findall(body + " ")}
            netlist["instances"][name.lstrip("\\")] = (master, pins)
    netlist["assigns"].sort()
    return netlist


def port_bits(netlist):
    bits = set()
    for name, (direction, width) in netlist["ports"].items():
        match = re.match(r"\[(\d+):(\d+)\]", width)
        if match:
            low, high = sorted(int(value) for value in match.groups())
            bits.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            bits.add(name)
    return bits


def supply_pins(paths):
    """Pins with USE POWER or GROUND, by cell."""
    uses = {}
    for path in paths:
        cell = pin = None
        words = list(lef_words(path))
        for index, word in enumerate(words):
            following = words[index + 1] if index + 1 < len(words) else None
            if word == "MACRO":
                cell = following
                uses[cell] = {}
            elif word == "PIN" and cell is not None:
                pin = following
            elif word == "USE" and pin is not None and following in ("POWER", "GROUND"):
                uses[cell][pin] = following
            elif word == "END" and following == pin:
                pin = None
    return uses


# CHECKS
def check_lef(options):
    checks = Checks("lef")
    settings = read_settings(options.settings)
    layout = read_layout(options.def_file)
    units = layout["units"]
    macro = read_abstract(options.lef, units)
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    checks.expect(macro["name"] == options.top, f"the LEF holds macro {macro['name']}, not {options.top}")
    checks.expect(not macro["unsupported"], f"the LEF holds shapes this check cannot read: {sample(macro['unsupported'])}")
    checks.expect(macro["size"] == (width, height),
                  f"LEF size {macro['size']} differs from the die {(width, height)} of the final DEF")
    checks.expect(macro["origin"] == (0, 0) and die[:2] == (0, 0), "the LEF origin or the die corner is not at 0 0")

    lef_pins = set(macro["pins"])
    def_pins = set(layout["pins"])
    checks.expect(not lef_pins - def_pins, f"LEF pins that the final DEF lacks: {sample(lef_pins - def_pins)}")
    checks.expect(not def_pins - lef_pins, f"final DEF pins that the LEF lacks: {sample(def_pins - lef_pins)}")

    # Pins against the final DEF
    moved = []
    for name in sorted(lef_pins & def_pins):
        lef_pin, def_pin = macro["pins"][name], layout["pins"][name]
        checks.expect(lef_pin["direction"] == def_pin["direction"] and lef_pin["use"] == def_pin["use"],
                      f"pin {name} is {lef_pin['direction']} {lef_pin['use']} in the LEF and "
                      f"{def_pin['direction']} {def_pin['use']} in the final DEF")
        if lef_pin["shapes"] != def_pin["shapes"]:
            moved.append(name)
    checks.expect(not moved, f"LEF pins that differ from the final DEF in shape, layer or place: {sample(moved)}"
                  + (f", {moved[0]} at {microns(macro['pins'][moved[0]]['shapes'][:2], units)} in the LEF and "
                     f"{microns(layout['pins'][moved[0]]['shapes'][:2], units)} in the DEF" if moved else ""))

    # Edges and layers of the signal pins
    sides = {"south": settings["south_layer"], "west": settings["west_layer"]}
    by_side = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            side = "south" if y0 == 0 else "west" if x0 == 0 else "north" if y1 == height else "east" if x1 == width else None
            checks.expect(side in sides, f"pin {name} lies {'on the ' + side + ' edge' if side else 'off the edges'}, "
                          "where no pin is planned")
            if side in sides:
                checks.expect(layer == sides[side], f"pin {name} lies on {layer}, not {sides[side]}, on the {side} edge")
                by_side.setdefault(side, set()).add(name)
    checks.note("lef: " + ", ".join(f"{len(names)} pins on the {side} edge on {sides[side]}"
                                    for side, names in sorted(by_side.items())))

    # Supply pins are the met5 straps that the chip grid reaches
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    checks.expect(sorted(pin["use"] for pin in supplies.values()) == ["GROUND", "POWER"],
                  f"the LEF has supply pins {sorted(supplies)}, not one power and one ground")
    for name, pin in sorted(supplies.items()):
        straps = sorted(shape for shape in layout["stripes"].get(name, []) if shape[0] == "met5")
        checks.expect({shape[0] for shape in pin["shapes"]} == {"met5"}, f"supply pin {name} lies on other layers than met5")
        checks.expect(straps and pin["shapes"] == straps,
                      f"supply pin {name} has {len(pin['shapes'])} shapes, and the final DEF {len(straps)} met5 straps "
                      "that they do not match")
        checks.note(f"lef: supply pin {name}, {pin['use']}, {len(pin['shapes'])} shapes, the final DEF {len(straps)} met5 straps")

    # Obstructions
    signal_layers = layer_range(settings["signal_layers"])
    outline = (0, 0, width, height)
    for layer in signal_layers:
        rects = macro["obstructions"].get(layer, [])
        extent = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects)) \
            if rects else None
        checks.expect(extent == outline, f"the LEF obstructs {layer} over {extent}, not over the outline {outline}")
    checks.expect("met5" not in macro["obstructions"], "the LEF obstructs met5, which the chip grid crosses")
    checks.note(f"lef: {len(macro['pins'])} pins against {len(layout['pins'])} in the final DEF, "
                f"size {width / units:g} by {height / units:g} um, obstructions on {' '.join(sorted(macro['obstructions']))}")
    return checks.finish(options.report)


def check_revision(options):
    checks = Checks("pins")
    settings = read_settings(options.settings)
    units = 1000  # nm, in which every coordinate of both abstracts is whole
    macro = read_abstract(options.lef, units)
    reference = read_abstract(options.reference, units)
    pitch = round(float(settings["south_pitch"]) * units)
    slots = int(settings["south_slots"])
    spare = int(settings["south_spare_slots"])
    group = FUSE_GROUP
    shift = (slots - spare) * pitch

    checks.expect(macro["size"] == reference["size"], f"size {macro['size']} differs from {reference['size']} of the reference")
    names, reference_names = set(macro["pins"]), set(reference["pins"])
    checks.expect(names == reference_names, f"pins only in this LEF: {sample(names - reference_names)}, "
                  f"only in the reference: {sample(reference_names - names)}")
    checks.expect(len(group) == spare, f"the fuse group has {len(group)} pins for {spare} spare slots")

    def centre(pin):
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        return (x0 + x1) // 2

    def south(pins):
        return sorted((centre(pin), name) for name, pin in pins.items()
                      if pin["use"] == "SIGNAL" and pin["shapes"] and pin["shapes"][0][2] == 0)

    # Reference: the group fills the first slots of the south row, and the last slots are empty
    reference_south = south(reference["pins"])
    first_slot = reference_south[0][0] if reference_south else 0
    for bit, name in enumerate(group):
        pin = reference["pins"].get(name)
        checks.expect(pin is not None and len(pin["shapes"]) == 1 and centre(pin) == first_slot + bit * pitch,
                      f"{name} is not in south slot {bit} of the reference")
    spare_low = first_slot + (slots - spare) * pitch
    taken = [name for x, name in reference_south if x >= spare_low]
    checks.expect(not taken, f"the east end slots are taken in the reference: {sample(taken)}")

    # Every other pin stays
    changed = [name for name in sorted(names & reference_names - set(group))
               if macro["pins"][name] != reference["pins"][name]]
    checks.expect(not changed, f"pins outside the fuse group that differ from the reference: {sample(changed)}")

    # The group moves to the east end, bit for bit
    misplaced = []
    for bit, name in enumerate(group):
        pin, old = macro["pins"].get(name), reference["pins"].get(name)
        if pin is None or old is None:
            continue
        expected = [(layer, x0 + shift, y0, x1 + shift, y1) for layer, x0, y0, x1, y1 in old["shapes"]]
        if pin["shapes"] != expected or pin["direction"] != old["direction"] or pin["use"] != old["use"]:
            misplaced.append(f"{name} (slot {round((centre(pin) - first_slot) / pitch) if pin['shapes'] else '-'}, "
                             f"not {slots - spare + bit})")
    checks.expect(not misplaced, f"fuse pins out of their east end slot: {len(misplaced)}, such as {' '.join(misplaced[:4])}")
    positions = [centre(macro["pins"][name]) for name in group if name in macro["pins"] and macro["pins"][name]["shapes"]]
    checks.expect(positions == sorted(positions) and len(set(positions)) == len(group),
                  "the fuse group is not in bit order from west to east")
    east = south(macro["pins"])
    checks.expect(east and east[-1][1] == group[-1], f"the east-most south pin is {east[-1][1] if east else None}, "
                  f"not {group[-1]}")
    checks.note(f"pins: {len(group)} fuse pins moved {shift / units:g} um east to south slots "
                f"{slots - spare} to {slots - 1} in bit order, {len(names & reference_names) - len(group)} other pins "
                "as in the reference")
    return checks.finish(options.report)


def compare_instances(checks, label, netlist, reference, ignore_pins=None):
    names, reference_names = set(netlist["instances"]), set(reference["instances"])
    missing, extra = reference_names - names, names - reference_names
    checks.expect(not missing, f"instances of the final netlist that {label} lacks: {sample(missing)}")
    checks.expect(not extra, f"instances of {label} that the final netlist lacks: {sample(extra)}")
    different = []
    for name in names & reference_names:
        master, pins = netlist["instances"][name]
        reference_master, reference_pins = reference["instances"][name]
        if ignore_pins is not None:
            pins = {pin: net for pin, net in pins.items() if pin not in ignore_pins.get(master, {}) and pin in reference_pins}
        if master != reference_master or pins != reference_pins:
            different.append(name)
    checks.expect(not different, f"instances of {label} whose cell or connections differ from the final netlist: {sample(different)}")


def check_netlist(options):
    checks = Checks("netlist")
    final = read_netlist(options.final)
    logical = read_netlist(options.netlist)
    synthesized = read_netlist(options.synthesized)
    layout = read_layout(options.def_file, components=True)
    supplies = supply_pins(options.lef)

    # Logical netlist against the final one
    checks.expect(logical["module"] == final["module"], f"module {logical['module']}, not {final['module']}")
    checks.expect(logical["ports"] == final["ports"], "the ports of mbisr.v differ from the final netlist's")
    checks.expect(logical["wires"] == final["wires"], f"the wires of mbisr.v differ from the final netlist's: "
                  f"{sample(logical['wires'] ^ final['wires'])}")
    checks.expect(logical["assigns"] == final["assigns"], "the assignments of mbisr.v differ from the final netlist's")
    compare_instances(checks, "mbisr.v", logical, final)
    checks.expect(port_bits(logical) == port_bits(synthesized),
                  f"the ports of mbisr.v differ from the synthesized netlist's: {sample(port_bits(logical) ^ port_bits(synthesized))}")

    # Physical netlist against the final DEF
    physical = read_netlist(options.physical)
    nets = {use: [net for net, net_use in layout["supplies"].items() if net_use == use] for use in ("POWER", "GROUND")}
    supply_nets = set(nets["POWER"] + nets["GROUND"])
    checks.expect(len(nets["POWER"]) == 1 and len(nets["GROUND"]) == 1,
                  f"the final DEF has supply nets {sorted(supply_nets)}, not one power and one ground")
    expected_ports = dict(final["ports"])
    expected_ports.update({net: ("inout", "") for net in supply_nets})
    checks.expect(physical["ports"] == expected_ports, "the ports of mbisr_pg.v are not the final netlist's and the supplies")
    components = layout["components"]
    cells = {name: master for name, (master, pins) in physical["instances"].items()}
    missing = set(components) - set(cells)
    extra = set(cells) - set(components)
    checks.expect(not missing, f"instances of the final DEF that mbisr_pg.v lacks: {sample(missing)}")
    checks.expect(not extra, f"instances of mbisr_pg.v that the final DEF lacks: {sample(extra)}")
    wrong = [name for name in set(cells) & set(components) if cells[name] != components[name]]
    checks.expect(not wrong, f"instances of mbisr_pg.v with another cell than in the final DEF: {sample(wrong)}")

    logic = {"instances": {name: entry for name, entry in physical["instances"].items() if name in final["instances"]}}
    compare_instances(checks, "mbisr_pg.v", logic, final, ignore_pins=supplies)
    unsupplied = []
    for name, (master, pins) in physical["instances"].items():
        logical_pins = final["instances"].get(name, (None, {}))[1]
        for pin, use in supplies.get(master, {}).items():
            if pins.get(pin) not in nets[use]:
                unsupplied.append(f"{name}/{pin}")
        for pin, net in pins.items():
            if pin not in logical_pins and pin not in supplies.get(master, {}) and net not in supply_nets:
                unsupplied.append(f"{name}/{pin}")
    checks.expect(not unsupplied, f"supply pins in mbisr_pg.v that are open or on the wrong net: {sample(unsupplied)}")
    physical_only = len(components) - len(final["instances"])
    checks.note(f"netlist: mbisr.v holds {len(logical['instances'])} instances and {len(port_bits(logical))} port bits, "
                f"the final netlist {len(final['instances'])} and {len(port_bits(final))}")
    checks.note(f"netlist: mbisr_pg.v holds {len(cells)} instances, the final DEF {len(components)}, "
                f"of which {physical_only} fill and tap cells are not in the final netlist")
    return checks.finish(options.report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="abstract against the final DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--settings", required=True)
    lef.add_argument("--top", default="mbisr")

    revision = commands.add_parser("revision", help="abstract of revision B against revision A's")
    revision.add_argument("--lef", required=True)
    revision.add_argument("--reference", required=True)
    revision.add_argument("--settings", required=True)

    netlist = commands.add_parser("netlist", help="netlists against the final netlist and DEF")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--physical", required=True)
    netlist.add_argument("--final", required=True)
    netlist.add_argument("--synthesized", required=True)
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--lef", action="append", default=[], help="cell LEF, for the supply pins")

    for command in (lef, revision, netlist):
        command.add_argument("--report")
    options = parser.parse_args()
    return {"lef": check_lef, "revision": check_revision, "netlist": check_netlist}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
