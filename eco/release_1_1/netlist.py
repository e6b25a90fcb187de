"""Flat gate-level netlists: reading, pin directions and structural matching."""

import re

CELL_RE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN_RE = re.compile(r"\.(\w+)\((.*)\)")


def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");", text.index("module")) + 2:]
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            direction, width, names = match.groups()
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
            self.assigns.append((clean(match.group(1)), clean(match.group(2))))
        lines = body.split("\n")
        index = 0
        while index < len(lines):
            head = CELL_RE.match(lines[index])
            if head and head.group(1) not in ("module", "wire", "input", "output", "assign"):
                cell, name = head.group(1), clean(head.group(2))
                pins = {}
                index += 1
                while not lines[index].strip().startswith(");"):
                    pin = PIN_RE.search(lines[index])
                    if pin:
                        value = pin.group(2).strip()
                        if value.startswith("{"):
                            bits = re.findall(r"\\\S+|[^\s,{}]+", value)
                            for position, bit in enumerate(bits):
                                pins[f"{pin.group(1)}[{len(bits) - 1 - position}]"] = clean(bit)
                        else:
                            pins[pin.group(1)] = clean(value)
                    index += 1
                self.cells[name] = (cell, pins)
            index += 1

    def drivers(self, directions):
        driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) == "output" and net:
                    driver[net] = (name, pin)
        return driver

    def loads(self, directions):
        loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) != "output" and net:
                    loads.setdefault(net, []).append((name, pin))
        return loads


class LayoutNetlist(Netlist):
    """A netlist as the layout writes it: one statement per cell, pins on the same lines."""

    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");", text.index("module")) + 2:]
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            direction, width, names = match.groups()
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for statement in body.split(";"):
            match = re.match(r"\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            cell, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=\s*(,|$))", connections, re.S):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = re.findall(r"\\\S+|[^\s,{}]+", value)
                    for position, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - position}]"] = clean(bit)
                elif value:
                    pins[pin.group(1)] = clean(value)
            self.cells[clean(name)] = (cell, pins)
