#!/usr/bin/env python3
"""Holds a placed layout of mbisr and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys
import tomllib

# TARGETS
UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.2
ASPECT_TOLERANCE = 0.03
MACRO_CHANNEL_UM = 60.0
MACRO_HALO_UM = 5.0
ROW_CHANNEL_UM = (225.0, 275.0)
GCELL_UM = 6.9
TOP_EDGE_OFFSET_UM = 0.8
TOP_EDGE_TOLERANCE_UM = 0.3
SOUTH_SLOTS = 742
SOUTH_PITCH_UM = 2.9
SOUTH_SPARE_SLOTS = 35
SOUTH_LAYER = "met2"
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SCAN_CHAINS = 8
RING_CHAIN = 7
SCAN_FANOUT_LIMIT = 64
SITE_UM = (0.46, 2.72)

# COMPACT DERIVATIVE
# Revision A's width and south row in at most 3,000,000 um2, with the upper fail buffers mirrored.
COMPACT_DIE_WIDTH_UM = 2185.46
COMPACT_MAX_DIE_AREA_UM2 = 3000000.0
COMPACT_UTILIZATION_PCT = 61.5
COMPACT_UPPER_ORIENT = "MX"
COMPACT_ORIENTATIONS = {"u_fbuf0": "N", "u_fbuf1": "N", "u_fbuf2": "FS", "u_fbuf3": "FS", "u_bank0": "N", "u_bank1": "N"}
ORIENTATION_NAMES = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}

# 100 MHZ SPEED GRADE
# Revision A's die and core, with revision B's pins on both edges. The upper fail buffers may be
# mirrored about the x axis only, so that every macro keeps its pin sides.
FAST_DIE_UM = (0.0, 0.0, 2185.46, 1827.84)
FAST_CORE_UM = (10.12, 10.88, 2175.34, 1816.96)
FAST_UPPER_ORIENTS = ("R0", "MX")
UPPER_BUFFERS = ("u_fbuf2", "u_fbuf3")


class Checks:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


# READERS
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, pins_only=False):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units + SITE_UM[1]))
    layout["core"] = (min(r[0] for r in rows), min(r[1] for r in rows),
                      max(r[2] for r in rows), max(r[3] for r in rows)) if rows else None

    components = {}
    for words in def_statements("" if pins_only else section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "place": None, "orient": None, "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                entry["status"] = word
                entry["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
        components[words[1]] = entry
    layout["components"] = components

    pins = {}
    for words in def_statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        entry = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "box": None, "place": None,
                 "orient": None, "shapes": []}
        for index, word in enumerate(words):
            if word == "USE":
                entry["use"] = words[index + 1]
            elif word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER":
                shape = [int(words[index + k]) / units for k in (3, 4, 7, 8)]
                entry["shapes"].append((words[index + 1], shape))
                if entry["layer"] is None:
                    entry["layer"] = words[index + 1]
                    entry["box"] = shape
            elif word in ("PLACED", "FIXED") and words[index - 1] == "+":
                entry["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
        pins[words[1]] = entry
    layout["pins"] = pins
    if pins_only:
        return layout

    nets = {}
    routed_layers = {}
    for words in def_statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        name = words[1]
        terminals = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        nets[name] = terminals
        layers = set()
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                layers.add(words[position + 1])
        if layers:
            routed_layers[name] = layers
    layout["nets"] = nets
    layout["routed_layers"] = routed_layers

    blockages = []
    for words in def_statements(section(text, "BLOCKAGES")):
        if words[:3] == ["-", "PLACEMENT", "+"] and "SOFT" in words and "RECT" in words:
            at = words.index("RECT")
            blockages.append([int(words[at + k]) / units for k in (2, 3, 6, 7)])
    layout["soft_blockages"] = blockages
    return layout


# A setting that the flow lets the environment override takes the environment's value when one is
# given, as the flow's setting procedure does.
def read_settings(path, environment=None):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split(";#")[0].strip()
            match = re.match(r"set (\w+) \[setting (\w+) (\S+)\]$", line)
            if match:
                override = (environment or {}).get(match.group(2))
                settings[match.group(1)] = override if override else match.group(3)
                continue
            match = re.match(r"set (\w+) \{([^{}]*)\}$", line)
            if match:
                settings[match.group(1)] = " ".join(match.group(2).split())
                continue
            match = re.match(r"set (\w+) (\S+)$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def netlist_instances(path):
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    keywords = {"module", "input", "output", "wire", "assign", "inout", "endmodule", "reg"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                instances.append((match.group(2), match.group(1)))
    return instances


# EXPECTED PIN ORDER
def south_order():
    order = ["fuse_req", "fuse_valid", "fuse_ready"] + [f"fuse_data[{bit}]" for bit in range(32)]
    for signal in ["we", "re"] + [f"sel[{bit}]" for bit in range(22)]:
        order += [f"tp{port}_{signal}" for port in range(4)]
    for bit in range(72):
        for kind in ("wdata", "rdata"):
            order += [f"tp{port}_{kind}[{bit}]" for port in range(4)]
    return order + [""] * SOUTH_SPARE_SLOTS


# NETLIST TRACING
class Netlist:
    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.pins = layout["pins"]
        self.nets = layout["nets"]
        self.masters = masters
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        for net, terminals in self.nets.items():
            for owner, pin in terminals:
                if owner == "PIN":
                    direction = self.pins.get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                self.pin_net[(owner, pin)] = net
                if self.direction(owner, pin) == "OUTPUT":
                    self.drivers[net] = (owner, pin)
                else:
                    self.loads.setdefault(net, []).append((owner, pin))

    def master(self, instance):
        return self.components[instance]["master"]

    def direction(self, instance, pin):
        master = self.masters.get(self.master(instance), {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def signal_inputs(self, instance):
        master = self.masters[self.master(instance)]
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]

    def is_pass_through(self, instance):
        return re.search(r"__(clk)?(buf|inv)|__dlygate|__clkdlybuf", self.master(instance)) is not None

    def clock_root(self, net):
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return pin
            if re.search(r"__s?dlclkp_", self.master(owner)):
                net = self.pin_net.get((owner, "CLK"))
            elif self.is_pass_through(owner):
                net = self.pin_net.get((owner, self.signal_inputs(owner)[0]))
            else:
                return "?" + owner
        return None

    def data_source(self, net):
        for _ in range(16):
            driver = self.drivers.get(net)
            if driver is None:
                return ("none", None)
            owner, pin = driver
            if owner == "PIN":
                return ("port", pin)
            master = self.master(owner)
            if is_flop(master):
                return ("flop", owner)
            if "__conb_" in master:
                return ("constant", owner)
            if self.is_pass_through(owner):
                net = self.pin_net.get((owner, self.signal_inputs(owner)[0]))
                continue
            return ("logic", owner)
        return ("none", None)

    def output_pin(self, instance):
        master = self.masters[self.master(instance)]
        outputs = [pin for pin, info in master["pins"].items() if info["direction"] == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    def through_buffers(self, net, limit=4096):
        """Loads reached from a net through buffers and inverters, and the nets passed."""
        reached = []
        nets = [net]
        queue = [net]
        while queue and len(nets) < limit:
            current = queue.pop()
            for owner, pin in self.loads.get(current, []):
                if owner != "PIN" and self.is_pass_through(owner):
                    following = self.pin_net.get((owner, self.output_pin(owner)))
                    if following is not None and following not in nets:
                        nets.append(following)
                        queue.append(following)
                else:
                    reached.append((owner, pin))
        return reached, nets


def is_flop(master):
    return re.search(r"__s?e?df[a-z]+_\d+$", master) is not None


def is_scan_flop(master):
    return re.search(r"__se?df[a-z]+_\d+$", master) is not None


# CHECKS
def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def check_settings(checks, settings, limits, compact=False, fast=False):
    def value(name):
        return settings.get(name)

    if fast:
        core = [number(word) for word in (value("core_box") or "").split()]
        checks.expect(len(core) == 4 and None not in core
                      and all(abs(a - b) < 1e-6 for a, b in zip(core, FAST_CORE_UM)),
                      f"setting core_box is {value('core_box')}, not {' '.join(f'{v:g}' for v in FAST_CORE_UM)}")
        for name, wanted in (("die_width", FAST_DIE_UM[2]), ("die_height", FAST_DIE_UM[3])):
            checks.expect(number(value(name)) is not None and abs(number(value(name)) - wanted) < 1e-6,
                          f"setting {name} is {value(name)}, not {wanted:g}")
        upper = value("upper_orient") or "R0"
        checks.expect(upper in FAST_UPPER_ORIENTS,
                      f"setting upper_orient is {upper}, not one of {', '.join(FAST_UPPER_ORIENTS)}")
        for name in ("south_band", "row_channel", "gcell_pitch", "macro_top_offset"):
            checks.expect(number(value(name)) is not None, f"setting {name} is {value(name)}, not a number")
    elif compact:
        checks.expect(value("die_width") == f"{COMPACT_DIE_WIDTH_UM:g}",
                      f"setting die_width is {value('die_width')}, not {COMPACT_DIE_WIDTH_UM:g}")
        checks.expect(value("max_die_area") is not None and float(value("max_die_area")) <= COMPACT_MAX_DIE_AREA_UM2,
                      f"setting max_die_area is {value('max_die_area')}, over {COMPACT_MAX_DIE_AREA_UM2:.0f} um2")
        checks.expect(value("upper_orient") == COMPACT_UPPER_ORIENT,
                      f"setting upper_orient is {value('upper_orient')}, not {COMPACT_UPPER_ORIENT}")
    else:
        checks.expect(value("utilization") == f"{UTILIZATION_PCT:g}",
                      f"setting utilization is {value('utilization')}, not {UTILIZATION_PCT:g}")
        checks.expect(value("aspect") == f"{ASPECT:g}", f"setting aspect is {value('aspect')}, not {ASPECT:g}")
    checks.expect(value("macro_channel") is not None and float(value("macro_channel")) >= MACRO_CHANNEL_UM,
                  f"setting macro_channel is {value('macro_channel')}, under {MACRO_CHANNEL_UM:g} um")
    checks.expect(value("macro_halo") is not None and float(value("macro_halo")) >= MACRO_HALO_UM,
                  f"setting macro_halo is {value('macro_halo')}, under {MACRO_HALO_UM:g} um")
    checks.expect(value("south_layer") == SOUTH_LAYER, f"setting south_layer is {value('south_layer')}")
    checks.expect(value("south_pitch") == f"{SOUTH_PITCH_UM:g}", f"setting south_pitch is {value('south_pitch')}")
    checks.expect(value("south_slots") == str(SOUTH_SLOTS), f"setting south_slots is {value('south_slots')}")
    # Revision B's row calls the spare slots free, since its fuse group fills the east end already.
    spare = "south_free_slots" if compact or fast else "south_spare_slots"
    checks.expect(value(spare) == str(SOUTH_SPARE_SLOTS), f"setting {spare} is {value(spare)}")
    checks.expect(value("scan_chains") == str(SCAN_CHAINS), f"setting scan_chains is {value('scan_chains')}")
    checks.expect(value("ring_chain") == str(RING_CHAIN), f"setting ring_chain is {value('ring_chain')}")
    top = limits.get("routing", {}).get("top_layer")
    checks.expect(top == SIGNAL_LAYERS[-1], f"the limits' top routing layer is {top}, not {SIGNAL_LAYERS[-1]}")
    for name in ("signal_layers", "clock_layers"):
        span = value(name) or ""
        match = re.fullmatch(r"(met\d)-(met\d)", span)
        checks.expect(match is not None and match.group(1) in SIGNAL_LAYERS and match.group(2) in SIGNAL_LAYERS,
                      f"setting {name} is {span!r}, outside {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")


def macro_boxes(layout, masters):
    boxes = {}
    for name, entry in layout["components"].items():
        master = masters.get(entry["master"])
        if master and master["class"].startswith("BLOCK"):
            width, height = master["size"]
            if entry["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = entry["place"]
            boxes[name] = (entry["master"], entry["orient"], (x, y, x + width, y + height))
    return boxes


def check_outline(checks, layout, masters, netlist_path, compact=False, fast=False, limits=None):
    core = layout["core"]
    if not checks.expect(core is not None, "the layout has no rows"):
        return
    width = core[2] - core[0]
    height = core[3] - core[1]
    die = layout["die"]
    if fast:
        checks.expect(all(abs(a - b) < 0.0005 for a, b in zip(die, FAST_DIE_UM)),
                      f"die is {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um at {die[0]:g} {die[1]:g}, "
                      f"not {FAST_DIE_UM[2]:.2f} x {FAST_DIE_UM[3]:.2f} um at 0 0")
        checks.expect(all(abs(a - b) < 0.0005 for a, b in zip(core, FAST_CORE_UM)),
                      f"core is {' '.join(f'{v:.2f}' for v in core)} um, "
                      f"not {' '.join(f'{v:.2f}' for v in FAST_CORE_UM)} um")
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        goals = [goal for goal in (limits or {}).get("goal", []) if goal.get("figure") == "die_area_um2"]
        if checks.expect(len(goals) == 1 and "min" in goals[0] and "max" in goals[0],
                         "the limits hold no die_area_um2 goal with a min and a max"):
            low, high = goals[0]["min"], goals[0]["max"]
            checks.expect(low <= die_area <= high,
                          f"die area is {die_area:.0f} um2, outside {low:.0f} to {high:.0f} um2")
    if compact:
        die_width = die[2] - die[0]
        die_area = die_width * (die[3] - die[1])
        checks.expect(die[:2] == [0.0, 0.0], f"the die starts at {die[0]:g} {die[1]:g}, not at 0 0")
        checks.expect(abs(die_width - COMPACT_DIE_WIDTH_UM) < 0.001,
                      f"die width is {die_width:.2f} um, not {COMPACT_DIE_WIDTH_UM}")
        checks.expect(die_area <= COMPACT_MAX_DIE_AREA_UM2,
                      f"die area is {die_area:.0f} um2, over {COMPACT_MAX_DIE_AREA_UM2:.0f} um2")
        target = COMPACT_UTILIZATION_PCT
    else:
        checks.expect(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                      f"core aspect is {width / height:.3f}, not {ASPECT}")
        target = UTILIZATION_PCT
    area = 0.0
    missing = set()
    for _, master in netlist_instances(netlist_path):
        if master in masters:
            size = masters[master]["size"]
            area += size[0] * size[1]
        else:
            missing.add(master)
    checks.expect(not missing, f"netlist masters without a LEF: {sorted(missing)[:5]}")
    starting = 100.0 * area / (width * height)
    checks.expect(abs(starting - target) <= UTILIZATION_TOLERANCE,
                  f"starting utilization is {starting:.2f}%, not {target}%")
    placed = 0.0
    for entry in layout["components"].values():
        master = masters.get(entry["master"])
        if master and "SPACER" not in master["class"]:
            placed += master["size"][0] * master["size"][1]
    print(f"core {width:.2f} x {height:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um, "
          f"starting utilization {starting:.2f}%, placed {100.0 * placed / (width * height):.2f}%"
          + (f", die area {(die[2] - die[0]) * (die[3] - die[1]):.0f} um2" if compact or fast else ""))


def unit_box(boxes, unit):
    found = [name for name in boxes if re.search(rf"(^|[./]){unit}([./]|$)", name)]
    return (found[0], boxes[found[0]][2]) if len(found) == 1 else (None, None)


def check_macros(checks, layout, masters, orientations=None, row_channel=ROW_CHANNEL_UM):
    boxes = macro_boxes(layout, masters)
    core = layout["core"]
    checks.expect(len(boxes) == 6, f"{len(boxes)} macros, not 6")
    for name, (master, orient, box) in sorted(boxes.items()):
        wanted = "N"
        for unit, unit_orient in (orientations or {}).items():
            if re.search(rf"(^|[./]){unit}([./]|$)", name):
                wanted = unit_orient
        checks.expect(orient == wanted, f"{name} is placed {orient}, not {ORIENTATION_NAMES.get(wanted, wanted)}")
        checks.expect(layout["components"][name]["status"] in ("FIXED", "FIRM", "PLACED"), f"{name} is not placed")
        for axis, (low, site) in enumerate(zip(core[:2], SITE_UM)):
            offset = (box[axis] - low) / site
            checks.expect(abs(offset - round(offset)) < 1e-3, f"{name} is off the placement grid")
        residue = box[3] - math.floor(box[3] / GCELL_UM) * GCELL_UM
        checks.expect(abs(residue - TOP_EDGE_OFFSET_UM) <= TOP_EDGE_TOLERANCE_UM,
                      f"{name} top edge lies {residue:.2f} um above a {GCELL_UM} um line")
        for side, gap in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                          ("east", core[2] - box[2]), ("north", core[3] - box[3])):
            checks.expect(gap >= MACRO_CHANNEL_UM - 1e-6, f"{name} is {gap:.1f} um from the {side} core edge")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a = boxes[names[first]][2]
            b = boxes[names[second]][2]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            checks.expect(gap >= MACRO_CHANNEL_UM - 1e-6,
                          f"{names[first]} and {names[second]} are {gap:.1f} um apart")

    # no cell inside a macro's halo
    intruders = []
    for name, entry in layout["components"].items():
        master = masters.get(entry["master"])
        if not master or master["class"].startswith("BLOCK") or entry["place"] is None:
            continue
        x, y = entry["place"]
        width, height = master["size"]
        for _, _, box in boxes.values():
            if (x < box[2] + MACRO_HALO_UM and x + width > box[0] - MACRO_HALO_UM
                    and y < box[3] + MACRO_HALO_UM and y + height > box[1] - MACRO_HALO_UM):
                intruders.append(name)
    checks.expect(not intruders, f"{len(intruders)} cells inside a macro halo, such as {intruders[:3]}")

    buffers = [unit_box(boxes, f"u_fbuf{index}")[1] for index in range(4)]
    banks = [unit_box(boxes, f"u_bank{index}")[1] for index in range(2)]
    if not checks.expect(None not in buffers + banks, "fail buffers or banks not found by name"):
        return
    checks.expect(buffers[0][1] == buffers[1][1] and buffers[2][1] == buffers[3][1]
                  and buffers[0][0] == buffers[2][0] and buffers[1][0] == buffers[3][0]
                  and buffers[1][0] > buffers[0][0] and buffers[2][1] > buffers[0][1],
                  "fail buffers do not form the 2x2 block with u_fbuf0 and u_fbuf1 in the lower row")
    channel = buffers[2][1] - buffers[0][3]
    if row_channel is not None:
        checks.expect(row_channel[0] <= channel <= row_channel[1],
                      f"channel between the buffer rows is {channel:.1f} um")
    checks.expect(banks[0][2] <= buffers[0][0] and banks[1][2] <= buffers[2][0] and banks[1][1] > banks[0][3],
                  "image banks are not stacked west of the fail buffers")
    # every narrow channel carries a soft blockage
    for first in names:
        for second in names + ["core"]:
            if first == second:
                continue
            a = boxes[first][2]
            b = boxes[second][2] if second != "core" else (core[2], a[1], core[2], a[3])
            if b[0] >= a[2] and b[1] < a[3] and b[3] > a[1] and b[0] - a[2] < 100.0:
                middle = ((a[2] + b[0]) / 2.0, (max(a[1], b[1]) + min(a[3], b[3])) / 2.0)
                covered = any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3]
                              for box in layout["soft_blockages"])
                checks.expect(covered, f"no soft blockage in the channel east of {first}")


def check_pins(checks, layout, expected=None):
    pins = layout["pins"]
    die = layout["die"]
    signal_pins = {name: pin for name, pin in pins.items()
                   if pin["box"] is not None and pin["use"] not in ("POWER", "GROUND")}
    south = []
    west = []
    for name, pin in signal_pins.items():
        x, y = pin["place"]
        box = pin["box"]
        if y + box[1] <= die[1] + 1e-6:
            south.append((x, name))
        elif x + box[0] <= die[0] + 1e-6:
            west.append((y, name))
        else:
            checks.expect(False, f"pin {name} is on neither the south nor the west edge")
        checks.expect(pin["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pin['layer']}")
    south.sort()
    expected = expected or south_order()
    checks.expect(len(expected) == SOUTH_SLOTS, "the south order has the wrong slot count")
    placed_names = [name for _, name in south]
    wanted_names = [name for name in expected if name]
    checks.expect(placed_names == wanted_names,
                  "south pins differ from the hub's order" + first_difference(placed_names, wanted_names))
    if south:
        origin = south[0][0] - expected.index(south[0][1]) * SOUTH_PITCH_UM if south[0][1] in expected else south[0][0]
        for (x, name) in south:
            if name in expected:
                slot = expected.index(name)
                checks.expect(abs(x - (origin + slot * SOUTH_PITCH_UM)) < 0.003,
                              f"pin {name} is at {x:.3f} um, not in slot {slot} at {SOUTH_PITCH_UM} um pitch")
            checks.expect(pins[name]["layer"] == SOUTH_LAYER, f"south pin {name} is on {pins[name]['layer']}")
        last = origin + (SOUTH_SLOTS - 1) * SOUTH_PITCH_UM
        checks.expect(last <= die[2], f"the spare slots run past the die ({last:.1f} um)")
    west_names = {name for _, name in west}
    for name in ("clk", "rst_n", "ring_clk", "ring_rst_n", "test_mode", "scan_en"):
        checks.expect(name in west_names, f"{name} is not on the west edge")
    for pattern in (r"^rc_", r"^ring_(in|out)_", r"^scan_(in|out)\["):
        checks.expect(all(name in west_names for name in signal_pins if re.search(pattern, name)),
                      f"some pins matching {pattern} are not on the west edge")
    if "clk" in pins and pins["clk"]["place"]:
        middle = (die[1] + die[3]) / 2.0
        checks.expect(abs(pins["clk"]["place"][1] - middle) <= 0.01 * (die[3] - die[1]),
                      "clk is not at the middle of the west edge")
    print(f"pins: {len(south)} south, {len(west)} west")


def south_pins(layout):
    die = layout["die"]
    return sorted((pin["place"][0], name) for name, pin in layout["pins"].items()
                  if pin["box"] is not None and pin["use"] not in ("POWER", "GROUND")
                  and pin["place"][1] + pin["box"][1] <= die[1] + 1e-6)


# Revision B's south row: the fuse group moved to the spare slots at the east end, in its order.
def fuse_east(order):
    fuse = order[:SOUTH_SPARE_SLOTS]
    return [""] * SOUTH_SPARE_SLOTS + order[SOUTH_SPARE_SLOTS:SOUTH_SLOTS - SOUTH_SPARE_SLOTS] + fuse


# Every south pin where revision B's final layout has it, on the same layer.
def check_south_reference(checks, layout, reference):
    south = south_pins(layout)
    wanted = south_pins(reference)
    names = [name for _, name in south]
    wanted_names = [name for _, name in wanted]
    checks.expect(names == wanted_names,
                  "south pins differ from revision B's in name or order" + first_difference(names, wanted_names))
    pins = layout["pins"]
    moved = []
    for x, name in wanted:
        pin = pins.get(name)
        if pin is None:
            moved.append(f"{name} (missing)")
        elif abs(pin["place"][0] - x) > 0.0005 or pin["layer"] != reference["pins"][name]["layer"]:
            moved.append(f"{name} ({pin['place'][0]:.3f} um on {pin['layer']}, "
                         f"not {x:.3f} um on {reference['pins'][name]['layer']})")
    checks.expect(not moved, f"{len(moved)} south pins off revision B's place, such as {', '.join(moved[:2])}")
    print(f"reference: {len(wanted) - len(moved)} of {len(wanted)} south pins where revision B has them")


def first_difference(placed, wanted):
    for index, (have, want) in enumerate(zip(placed, wanted)):
        if have != want:
            return f" at position {index}: {have} where {want} belongs"
    if len(placed) != len(wanted):
        return f": {len(placed)} placed, {len(wanted)} wanted"
    return ""


# SPEED GRADE MACRO ROWS AND PINS
def upper_orientations(settings):
    names = {orient: name for name, orient in ORIENTATION_NAMES.items()}
    upper = names.get(settings.get("upper_orient") or "R0", settings.get("upper_orient"))
    return {unit: upper for unit in UPPER_BUFFERS}


# The row nearest the target, searched as the flow's macro_y does, whose top edge keeps its offset
# above a gcell line.
def macro_row(target, height, origin, pitch, offset, tolerance=TOP_EDGE_TOLERANCE_UM, search_rows=40):
    row = SITE_UM[1]
    first = origin + math.ceil((target - origin) / row - 1e-9) * row
    best = None
    best_cost = 1e9
    for step in range(2 * search_rows + 1):
        rows = step // 2 if step % 2 == 0 else -(step + 1) // 2
        y = first + rows * row
        top = y + height
        cost = abs(top - math.floor(top / pitch) * pitch - offset)
        if cost <= tolerance:
            return y
        if cost < best_cost - 1e-6:
            best = y
            best_cost = cost
    return best


# The macro rows that the settings' south band and row channel give.
def check_macro_rows(checks, layout, masters, settings):
    boxes = macro_boxes(layout, masters)
    units = {unit: unit_box(boxes, unit) for unit in ("u_fbuf0", "u_fbuf1", "u_fbuf2", "u_fbuf3", "u_bank0", "u_bank1")}
    values = [number(settings.get(name)) for name in ("south_band", "row_channel", "gcell_pitch", "macro_top_offset")]
    if not checks.expect(None not in [name for name, _ in units.values()] + values,
                         "macro rows cannot be derived: a macro or a row setting is missing"):
        return
    band, channel, pitch, offset = values
    core = layout["core"]
    buffer_height = masters[boxes[units["u_fbuf0"][0]][0]]["size"][1]
    bank_height = masters[boxes[units["u_bank0"][0]][0]]["size"][1]
    lower = macro_row(core[1] + band, buffer_height, core[1], pitch, offset)
    upper = macro_row(lower + buffer_height + channel, buffer_height, core[1], pitch, offset)
    wanted = {"u_fbuf0": lower, "u_fbuf1": lower, "u_fbuf2": upper, "u_fbuf3": upper,
              "u_bank0": macro_row(lower, bank_height, core[1], pitch, offset),
              "u_bank1": macro_row(upper, bank_height, core[1], pitch, offset)}
    for unit, y in wanted.items():
        name, box = units[unit]
        checks.expect(abs(box[1] - y) < 0.0005,
                      f"{name} stands at {box[1]:.2f} um, not at {y:.2f} um where the settings put its row "
                      f"(south band {band:g} um, row channel {channel:g} um)")
    print(f"rows: south band {band:g} um and row channel {channel:g} um give the buffer rows "
          f"at {lower:.2f} and {upper:.2f} um")


def pin_edge(pin, die):
    if pin["place"][1] + pin["box"][1] <= die[1] + 1e-6:
        return "south"
    if pin["place"][0] + pin["box"][0] <= die[0] + 1e-6:
        return "west"
    return "other"


def describe_pin(pin):
    shapes = " ".join(f"{layer} ({box[0]:g} {box[1]:g}) ({box[2]:g} {box[3]:g})" for layer, box in pin["shapes"])
    return f"{shapes} at {pin['place'][0]:.3f} {pin['place'][1]:.3f} {pin['orient']}"


# Every signal pin of both edges where revision B's final layout has it, with its name, layers,
# shapes and orientation, and no pin in one layout that the other lacks.
def check_pin_reference(checks, layout, reference):
    def signal_pins(pins):
        return {name: pin for name, pin in pins.items()
                if pin["box"] is not None and pin["use"] not in ("POWER", "GROUND")}

    pins = signal_pins(layout["pins"])
    wanted = signal_pins(reference["pins"])
    missing = sorted(set(wanted) - set(pins))
    extra = sorted(set(pins) - set(wanted))
    checks.expect(not missing, f"{len(missing)} pins of revision B are missing, such as {', '.join(missing[:3])}")
    checks.expect(not extra, f"{len(extra)} pins are not in revision B, such as {', '.join(extra[:3])}")
    counts = {}
    moved = {}
    for name in sorted(set(pins) & set(wanted)):
        pin = pins[name]
        want = wanted[name]
        edge = pin_edge(want, reference["die"])
        counts[edge] = counts.get(edge, 0) + 1
        same = (pin["shapes"] == want["shapes"] and pin["orient"] == want["orient"]
                and all(abs(a - b) < 0.0005 for a, b in zip(pin["place"], want["place"])))
        if not same:
            moved.setdefault(edge, []).append(f"{name} ({describe_pin(pin)}, not {describe_pin(want)})")
    checks.expect("other" not in counts,
                  f"{counts.get('other')} pins of revision B are on neither the south nor the west edge")
    for edge in sorted(counts):
        checks.expect(edge not in moved, f"{len(moved.get(edge, []))} {edge} pins off revision B's place, "
                      f"such as {'; '.join(moved.get(edge, [])[:2])}")
    print("reference: " + ", ".join(f"{counts[edge] - len(moved.get(edge, []))} of {counts[edge]} {edge} pins"
                                    for edge in sorted(counts)) + " where revision B has them")


def check_routing(checks, layout):
    stray = {net: layers - set(SIGNAL_LAYERS) - {"li1"} for net, layers in layout["routed_layers"].items()}
    stray = {net: layers for net, layers in stray.items() if layers}
    checks.expect(not stray, f"signal nets routed above {SIGNAL_LAYERS[-1]}: {sorted(stray)[:5]}")


def check_scan(checks, layout, masters):
    netlist = Netlist(layout, masters)
    components = layout["components"]
    flops = sorted(name for name, entry in components.items() if is_flop(entry["master"]))
    plain = [name for name in flops if not is_scan_flop(components[name]["master"])]
    checks.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
    scan = [name for name in flops if is_scan_flop(components[name]["master"])]
    domain = {name: netlist.clock_root(netlist.pin_net.get((name, "CLK"))) for name in scan}
    strange = sorted({root for root in domain.values() if root not in ("clk", "ring_clk")}, key=str)
    checks.expect(not strange, f"flops clocked from {strange[:3]}")

    # scan enable: every flop's SCE goes back to the port through buffers only, in a tree
    enable_net = layout["pins"].get("scan_en", {}).get("net")
    reached, tree = netlist.through_buffers(enable_net) if enable_net else ([], [])
    enabled = {owner for owner, pin in reached if pin == "SCE"}
    checks.expect(all(name in enabled for name in scan), f"{len(set(scan) - enabled)} flops off the scan_en tree")
    fanout = max((len(netlist.loads.get(net, [])) for net in tree), default=0)
    checks.expect(fanout <= SCAN_FANOUT_LIMIT, f"a scan_en tree net drives {fanout} pins")
    checks.expect(len(tree) > 1, "scan_en has no buffer tree")

    # chains
    seen = {}
    lengths = []
    for chain in range(SCAN_CHAINS):
        start = layout["pins"].get(f"scan_in[{chain}]", {}).get("net")
        order = []
        net = start
        end_port = None
        while net is not None:
            reached, _ = netlist.through_buffers(net)
            following = [owner for owner, pin in reached if pin == "SCD"]
            ports = [pin for owner, pin in reached if owner == "PIN" and pin.startswith("scan_out")]
            if ports:
                end_port = ports[0]
            if not following:
                break
            if not checks.expect(len(following) == 1, f"chain {chain} forks after {order[-1:] or 'its input'}"):
                break
            flop = following[0]
            if not checks.expect(flop not in seen, f"flop {flop} is in chains {seen.get(flop)} and {chain}"):
                break
            seen[flop] = chain
            order.append(flop)
            net = netlist.pin_net.get((flop, "Q"))
        lengths.append(len(order))
        checks.expect(end_port == f"scan_out[{chain}]", f"chain {chain} ends at {end_port}")
        if not order:
            checks.expect(False, f"chain {chain} is empty")
            continue
        wanted = "ring_clk" if chain == RING_CHAIN else "clk"
        mixed = [name for name in order if domain.get(name) != wanted]
        checks.expect(not mixed, f"chain {chain} holds {len(mixed)} flops not on {wanted}, such as {mixed[:2]}")
        last = order[-1]
        kind, source = netlist.data_source(netlist.pin_net.get((last, "D")))
        first_stage = kind == "constant" or (kind == "flop" and domain.get(source) != domain.get(last))
        checks.expect(not first_stage, f"chain {chain} ends on a synchronizer's first stage, {last}")
    checks.expect(len(seen) == len(scan), f"{len(scan) - len(seen)} scan flops are in no chain")
    core = [length for index, length in enumerate(lengths) if index != RING_CHAIN]
    if core and min(core) > 0:
        checks.expect(max(core) - min(core) <= max(1, 0.05 * max(core)), f"core chains are unbalanced: {core}")
    print(f"scan: {len(scan)} flops in chains of {lengths}, scan_en tree of {len(tree)} nets, fanout {fanout}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist the outline was sized from")
    parser.add_argument("--compact", action="store_true", help="hold the layout to the compact derivative's targets")
    parser.add_argument("--south-reference", help="revision B's final layout, whose south row the compact keeps")
    parser.add_argument("--fast", action="store_true", help="hold the layout to the 100 MHz speed grade's targets")
    parser.add_argument("--pin-reference", help="revision B's final layout, whose pins the speed grade keeps")
    parser.add_argument("--settings", default="flow/mbisr/setup.tcl")
    parser.add_argument("--limits", default="signoff/mbisr.limits.toml")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; the kit's by default")
    options = parser.parse_args()

    lefs = options.lef or (
        [os.path.expandvars("$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")]
        + sorted(glob.glob(os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*.lef"))))
    checks = Checks()
    if options.fast and (options.compact or not options.pin_reference):
        print("FAIL: the speed grade is checked alone, against a --pin-reference layout")
        return 1
    if options.compact and not options.south_reference:
        print("FAIL: the compact derivative is checked against a --south-reference layout")
        return 1
    for path in [options.def_file, options.netlist, options.settings, options.limits] + lefs \
            + ([options.south_reference] if options.compact else []):
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            return 1
    if options.fast and not os.path.isfile(options.pin_reference):
        print(f"FAIL: {options.pin_reference} is missing")
        return 1
    masters = read_lef(lefs)
    layout = read_def(options.def_file)
    settings = read_settings(options.settings, os.environ if options.fast else None)
    with open(options.limits, "rb") as handle:
        limits = tomllib.load(handle)

    check_settings(checks, settings, limits, options.compact, options.fast)
    check_outline(checks, layout, masters, options.netlist, options.compact, options.fast, limits)
    orientations = upper_orientations(settings) if options.fast else COMPACT_ORIENTATIONS if options.compact else None
    check_macros(checks, layout, masters, orientations, None if options.fast else ROW_CHANNEL_UM)
    if options.fast:
        check_macro_rows(checks, layout, masters, settings)
        check_pins(checks, layout, fuse_east(south_order()))
        check_pin_reference(checks, layout, read_def(options.pin_reference, pins_only=True))
    elif options.compact:
        check_pins(checks, layout, fuse_east(south_order()))
        check_south_reference(checks, layout, read_def(options.south_reference, pins_only=True))
    else:
        check_pins(checks, layout)
    check_routing(checks, layout)
    check_scan(checks, layout, masters)

    for failure in checks.failures:
        print(f"FAIL: {failure}")
    print(f"{checks.passes} passed, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
