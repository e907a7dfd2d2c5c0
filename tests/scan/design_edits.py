"""Connection changes on a flat netlist and its DEF, for the scan test copies.

The DEF keeps its wires as they were, so a copy serves the connectivity
checks alone.
"""

import re

from scan_chains import CONNECTION, escaped


def def_name(name):
    """Netlist name to DEF name: no escape, brackets escaped."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def reconnect(text, instance, changes):
    """Netlist text with the pins of one instance moved to other nets, new
    pins added after the old ones."""
    found = re.search(r"(?m)^(\s*)(\w+)\s+" + re.escape(escaped(instance).strip()) + r"\s*\(", text)
    if not found:
        raise SystemExit(f"edit: no instance {instance} in the netlist")
    end = text.index(";", found.start())
    indent, master = found.group(1), found.group(2)
    body = text[found.end():end]
    pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
    pins.update(changes)
    connections = ",\n    ".join(f".{pin}({escaped(net) if net else ''})" for pin, net in pins.items())
    return f"{text[:found.start()]}{indent}{master} {escaped(instance).strip()} ({connections});{text[end + 1:]}"


def declare(text, nets):
    """Netlist text with wires declared ahead of the first one."""
    found = re.search(r"(?m)^\s*wire\s", text)
    if not found:
        raise SystemExit("edit: no wire declaration in the netlist")
    lines = "".join(f" wire {escaped(net).strip()};\n" for net in nets)
    start = found.start() + (1 if text[found.start()] == "\n" else 0)
    return text[:start] + lines + text[start:]


class DefNets:
    """The NETS section of a DEF as entries that pins can move between."""

    def __init__(self, text):
        self.start = text.index("\nNETS ")
        self.end = text.index("\nEND NETS", self.start)
        self.text = text
        self.entries = text[self.start:self.end].split(";")
        self.index = {}
        for position, entry in enumerate(self.entries[1:], 1):
            found = re.match(r"\s*-\s+(\S+)", entry)
            if found:
                self.index[found.group(1)] = position

    @staticmethod
    def terminal(instance, pin):
        return re.compile(r"\s*\( " + re.escape(def_name(instance)) + r" " + re.escape(pin) + r" \)")

    def net_of(self, instance, pin):
        """DEF name of the net on a pin, searched in the net list up to the wires."""
        pattern = self.terminal(instance, pin)
        name = def_name(instance)
        for position, entry in enumerate(self.entries[1:], 1):
            if name in entry and pattern.search(entry.split("+ ROUTED")[0]):
                return re.match(r"\s*-\s+(\S+)", entry).group(1)
        return None

    def detach(self, instance, pin):
        net = self.net_of(instance, pin)
        if net is not None:
            position = self.index[net]
            head, plus, rest = self.entries[position].partition("+")
            self.entries[position] = self.terminal(instance, pin).sub("", head, count=1) + plus + rest
        return net

    def attach(self, net, instance, pin):
        name = def_name(net)
        if name not in self.index:
            raise SystemExit(f"edit: no net {name} in the DEF")
        position = self.index[name]
        entry = self.entries[position]
        found = re.match(r"\s*-\s+\S+", entry)
        self.entries[position] = f"{entry[:found.end()]} ( {def_name(instance)} {pin} ){entry[found.end():]}"

    def move(self, instance, pin, net):
        self.detach(instance, pin)
        self.attach(net, instance, pin)

    def add(self, net, terminals):
        name = def_name(net)
        if name in self.index:
            raise SystemExit(f"edit: net {name} is already in the DEF")
        ends = " ".join(f"( {def_name(instance)} {pin} )" for instance, pin in terminals)
        self.entries.insert(len(self.entries) - 1, f"\n    - {name} {ends} + USE SIGNAL ")
        self.index[name] = len(self.entries) - 2

    def write(self):
        count = len(self.index)
        self.entries[0] = re.sub(r"NETS \d+ ", f"NETS {count} ", self.entries[0], count=1)
        return self.text[:self.start] + ";".join(self.entries) + self.text[self.end:]
