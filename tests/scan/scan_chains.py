#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist for the scan shift testbench."""

import argparse
import re

STITCH_LINE = re.compile(r"^stitch: chain (\d+) on (\w+), (\d+) flops$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)])", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
CLOCKS = ("clk_core", "clk_peak")
SPARE_MUX = re.compile(r"sg13g2_mux2_\d+")


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            found = STITCH_LINE.match(line.strip())
            if found:
                chains[int(found.group(1))] = (found.group(2), int(found.group(3)))
    return chains


def read_netlist(path):
    """Instances as (master, name, {pin: net}), in file order."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "wire", "inout"):
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise SystemExit(f"scan: unparsed statement: {statement[:120]}")
        master, name, pins = found.groups()
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins + ")")}
        instances.append((master, name.strip(), connections))
    return instances


class Chains:
    def __init__(self, instances, spare_prefix):
        self.spare_prefix = spare_prefix
        self.driver = {}
        self.flops = {}
        self.plain = {}
        self.elements = {}
        self.faults = {}
        for master, name, pins in instances:
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (master, name, pin, pins)
            if "SCD" in pins:
                self.flops[name] = (master, pins)
            elif "CLK" in pins and "GCLK" not in pins:
                self.plain[name] = (master, pins)

    def spare(self, name):
        return name.lstrip("\\").startswith(self.spare_prefix)

    def tied_low(self, net):
        driver = self.driver.get(net)
        return net == "1'b0" or (driver is not None and driver[0].startswith("sg13g2_tielo"))

    def used_spares(self):
        """Spare flops whose clock pin is off its tie cell."""
        return sorted(name for name, (_, pins) in self.plain.items()
                      if self.spare(name) and not self.tied_low(pins.get("CLK")))

    def output(self, name):
        return (self.flops.get(name) or self.plain[name])[1]["Q"]

    def source(self, net, port=r"scan_in\[\d+\]"):
        """Flop, port or other cell that drives net through buffers, hold
        delay cells and inverters, and whether an odd number of inverters
        lies between."""
        inverted = 0
        for _ in range(64):
            if re.fullmatch(port, net):
                return "port", net, inverted
            if net not in self.driver:
                return "undriven net", net, inverted
            master, name, pin, pins = self.driver[net]
            if re.fullmatch(r"sg13g2_(buf_\d+|dlygate4sd\d_1)", master):
                net = pins["A"]
            elif re.fullmatch(r"sg13g2_inv_\d+", master):
                net = pins["A"]
                inverted ^= 1
            elif name in self.flops and pin == "Q":
                return "flop", name, inverted
            elif name in self.plain and pin == "Q" and self.spare(name):
                return "spare flop", name, inverted
            else:
                return "cell", f"{master} {name}", inverted
        return "more than 64 buffers and inverters before", net, inverted

    def element(self, flop):
        """Scan input of a spare flop on a chain, which is the A1 input of the
        spare mux that drives its D, how the search ended, and a fault of the
        mux's select, which must come from scan_en."""
        driver = self.driver.get(self.plain[flop][1].get("D"))
        if not driver or driver[2] != "X" or not SPARE_MUX.fullmatch(driver[0]) or not self.spare(driver[1]):
            return None, f"spare flop {flop} has no spare mux on its D", ""
        _, mux, _, pins = driver
        self.elements[flop] = mux
        kind, what, inverted = self.source(pins.get("S", ""), r"scan_en")
        if kind == "port" and not inverted:
            return pins.get("A1"), "", ""
        found = "scan_en through an odd number of inverters" if kind == "port" else f"{kind} {what}"
        return pins.get("A1"), "", f"the select of {mux} comes from {found}, not from scan_en"

    def trace(self, chain):
        """Flops from scan_in to scan_out, each with the inversion ahead of
        it, the inversion after the last one, and how the trace ended."""
        order = []
        seen = set()
        faults = self.faults[chain] = []
        kind, what, inverted = self.source(f"scan_out[{chain}]")
        output_inverted = inverted
        while kind in ("flop", "spare flop"):
            if what in seen:
                return order[::-1], output_inverted, f"loop at {what}"
            seen.add(what)
            if kind == "flop":
                scan_input = self.flops[what][1].get("SCD")
            else:
                scan_input, problem, fault = self.element(what)
                if fault:
                    faults.append(fault)
                if problem:
                    order.append((what, 0))
                    return order[::-1], output_inverted, problem
            if not scan_input:
                order.append((what, 0))
                return order[::-1], output_inverted, f"scan input of {what} open"
            flop = what
            kind, what, inverted = self.source(scan_input)
            order.append((flop, inverted))
        if kind == "port" and what == f"scan_in[{chain}]":
            return order[::-1], output_inverted, ""
        return order[::-1], output_inverted, f"starts at {kind} {what}"


def escaped(name):
    if name.startswith("\\"):
        return f"{name} "
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else f"\\{name} "


def write_include(path, report, chains, traces, required):
    count = len(report)
    traced = [len(traces[chain][0]) for chain in range(count)]
    offsets = [sum(traced[:chain]) for chain in range(count)]

    # a flop holds its input bit inverted when an odd number of inverters
    # lies between it and scan_in
    states = []
    output_inverted = []
    for order, inverted_after, _ in traces:
        parity = 0
        for name, inverted in order:
            parity ^= inverted
            states.append((chains.output(name), parity))
        output_inverted.append(parity ^ inverted_after)

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    def quoted(message):
        return '"' + message.replace("\\", "\\\\").replace('"', '\\"') + '"'

    faults = [f"scan: chain {chain}: {fault}" for chain in range(count) for fault in chains.faults.get(chain, [])]

    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int SCAN_FLOPS = {required};",
        f"localparam int CHAINED_FLOPS = {len({name for order, _, _ in traces for name, _ in order})};",
        f"localparam int TRACED_TOTAL = {max(len(states), 1)};",
        f"localparam int REPORTED_LENGTH [CHAINS] = {array(report[chain][1] for chain in range(count))};",
        f"localparam int TRACED_LENGTH [CHAINS] = {array(traced)};",
        f"localparam int TRACED_OFFSET [CHAINS] = {array(offsets)};",
        f"localparam bit ON_PEAK [CHAINS] = {array(int(report[chain][0] == 'clk_peak') for chain in range(count))};",
        f"localparam bit TRACE_COMPLETE [CHAINS] = {array(int(not traces[chain][2]) for chain in range(count))};",
        f"localparam bit OUTPUT_INVERTED [CHAINS] = {array(output_inverted)};",
        f"localparam int TRACE_FAULTS = {len(faults)};",
        "",
        "task automatic show_trace_faults();",
        *[f"  $display({quoted(fault)});" for fault in faults],
        "endtask",
        "",
        "logic chain_state [TRACED_TOTAL];",
        "bit   state_inverted [TRACED_TOTAL];",
        "",
        "task automatic sample_chains();",
    ]
    for index, (net, _) in enumerate(states):
        lines.append(f"  chain_state[{index}] = dut.{escaped(net)};")
    lines += ["endtask", "", "initial begin"]
    lines += [f"  state_inverted[{index}] = 1'b1;" for index, (_, parity) in enumerate(states) if parity]
    lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_broken(path, source, chains, fault):
    """A copy of the netlist with the scan inputs of chains 3 and 5 swapped at
    position 101, which keeps both lengths, or with one scan input left open."""
    first = chains.trace(3)[0][100][0]
    second = chains.trace(5)[0][100][0]
    with open(source) as handle:
        text = handle.read()

    def rewire(text, flop, net):
        start = re.search(re.escape(escaped(flop).strip()) + r"\s*\(", text).start()
        end = text.index(";", start)
        connection = f".SCD({escaped(net) if net else ''})"
        statement = re.sub(r"\.SCD\([^()]*\)", lambda _: connection, text[start:end], count=1)
        return text[:start] + statement + text[end:]

    if fault == "swap":
        text = rewire(text, first, chains.flops[second][1]["SCD"])
        text = rewire(text, second, chains.flops[first][1]["SCD"])
        print(f"scan: scan inputs of {first} (chain 3) and {second} (chain 5) swapped")
    else:
        text = rewire(text, first, "")
        print(f"scan: scan input of {first} (chain 3, position 101) left open")
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True,
                        help="chain report, in the stitch step's lines: the placement log or a metal change's report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-prefix", required=True,
                        help="name prefix of the spare cells, whose flops stand on a chain only behind a spare mux")
    parser.add_argument("--break", dest="fault", choices=("swap", "cut"),
                        help="write a broken copy of the netlist to --out instead")
    arguments = parser.parse_args()

    report = read_report(arguments.report)
    if not report or sorted(report) != list(range(len(report))):
        raise SystemExit(f"scan: no complete list of chains in {arguments.report}")
    if any(clock not in CLOCKS for clock, _ in report.values()):
        raise SystemExit(f"scan: a chain in {arguments.report} runs on an unknown clock")

    instances = read_netlist(arguments.netlist)
    chains = Chains(instances, arguments.spare_prefix)
    if arguments.fault:
        write_broken(arguments.out, arguments.netlist, chains, arguments.fault)
        return

    traces = [chains.trace(chain) for chain in range(len(report))]
    for chain, (order, _, problem) in enumerate(traces):
        clock, length = report[chain]
        if problem or len(order) != length:
            print(f"scan: chain {chain} on {clock}, {length} flops reported, {len(order)} traced, {problem or 'complete'}")
        for fault in chains.faults[chain]:
            print(f"scan: chain {chain}: {fault}")
    chained = {name for order, _, _ in traces for name, _ in order}

    # A chain must hold every flop but the unused spares, so a plain flop that
    # scan insertion missed fails the run, and so does a spare flop that a
    # metal change clocks without putting it on a chain.
    unchained = sorted(name for name in chains.plain if not chains.spare(name))
    if unchained:
        print(f"scan: {len(unchained)} flops are no scan flops and stand on no chain, such as {unchained[0]}")
    spares = {name for name in chains.plain if chains.spare(name)}
    used = set(chains.used_spares()) | (spares & chained)
    loose = sorted(used - chained)
    if loose:
        print(f"scan: {len(loose)} spare flops are clocked but stand on no chain, such as {loose[0]}")
    print(f"scan: {len(chains.elements)} spare flops on chains behind their spare mux, "
          f"{len(spares) - len(used)} unused spare flops ({arguments.spare_prefix}*) left off the chains")
    print(f"scan: {len(report)} chains traced, {sum(len(order) for order, _, _ in traces)} "
          f"of {len(chains.flops) + len(used)} scan and used spare flops on them")
    write_include(arguments.out, report, chains, traces, len(chains.flops) + len(unchained) + len(used))


if __name__ == "__main__":
    main()
