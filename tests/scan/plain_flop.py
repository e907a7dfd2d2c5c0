#!/usr/bin/env python3
"""Copies of the placed netlist, DEF and stitch log in which one chained flop
is the plain flop that scan insertion would have left, and its chain closes
round it.

The chain's length in the log copy is one less, and the chain is one of its
clock's longest, so that the chains stay balanced. The floorplan check and the
scan shift simulation must then fail on the plain flop alone.
"""

import argparse
import os
import re

from scan_chains import Chains, escaped, read_netlist, read_report

POSITION = 100


def plain_master(master):
    twin = re.sub(r"^sg13g2_s", "sg13g2_", master)
    if twin == master:
        raise SystemExit(f"plain flop: {master} is no scan flop of the kit")
    return twin


def def_name(name):
    """Netlist name to DEF name: no escape, brackets escaped."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def edit_netlist(text, flop, master, twin, following, scan_net):
    def statement(name):
        start = re.search(r"(?m)^\s*\w+\s+" + re.escape(escaped(name).strip()) + r"\s*\(", text).start()
        return start, text.index(";", start)

    start, end = statement(flop)
    body = text[start:end]
    body = body.replace(master, twin, 1)
    body = re.sub(r",?\s*\.SC[DE]\([^()]*\)", "", body)
    text = text[:start] + body + text[end:]

    start, end = statement(following)
    body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({escaped(scan_net)})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def edit_def(text, flop, master, twin, following):
    flop, following = def_name(flop), def_name(following)
    component = re.compile(r"(-\s+" + re.escape(flop) + r"\s+)" + re.escape(master) + r"\b")
    text, count = component.subn(lambda match: match.group(1) + twin, text, count=1)
    if count != 1:
        raise SystemExit(f"plain flop: no component {flop} of {master} in the DEF")

    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end].split(";")

    def terminal(inst, pin):
        return re.compile(r"\s*\( " + re.escape(inst) + r" " + pin + r" \)")

    scan_in = None
    for index, entry in enumerate(nets):
        if terminal(flop, "SCD").search(entry):
            scan_in = index
        nets[index] = terminal(flop, "SC[DE]").sub("", nets[index])
        nets[index] = terminal(following, "SCD").sub("", nets[index])
    if scan_in is None:
        raise SystemExit(f"plain flop: no net reaches {flop} SCD in the DEF")
    head, _, tail = nets[scan_in].partition(" (")
    nets[scan_in] = f"{head} ( {following} SCD ) ({tail}"
    return text[:start] + ";".join(nets) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed netlist")
    parser.add_argument("--report", required=True, help="log of the stitch step")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    arguments = parser.parse_args()

    report = read_report(arguments.report)
    chains = Chains(read_netlist(arguments.netlist), arguments.spare_prefix)
    longest = max(length for clock, length in report.values() if clock == "clk_core")
    chain = min(index for index, (clock, length) in report.items() if clock == "clk_core" and length == longest)
    order, _, problem = chains.trace(chain)
    if problem or len(order) != longest:
        raise SystemExit(f"plain flop: chain {chain} does not trace whole ({problem or len(order)})")
    flop, following = order[POSITION][0], order[POSITION + 1][0]
    master, pins = chains.flops[flop]
    twin = plain_master(master)

    os.makedirs(arguments.out, exist_ok=True)
    stem = os.path.splitext(os.path.basename(arguments.def_file))[0]
    with open(arguments.netlist) as handle:
        netlist = edit_netlist(handle.read(), flop, master, twin, following, pins["SCD"])
    with open(os.path.join(arguments.out, f"{stem}.v"), "w") as handle:
        handle.write(netlist)
    with open(arguments.def_file) as handle:
        design = edit_def(handle.read(), flop, master, twin, following)
    with open(os.path.join(arguments.out, f"{stem}.def"), "w") as handle:
        handle.write(design)
    with open(arguments.report) as handle:
        log = handle.read()
    line = re.compile(rf"^stitch: chain {chain} on clk_core, {longest} flops$", re.M)
    log, count = line.subn(f"stitch: chain {chain} on clk_core, {longest - 1} flops", log)
    if count != 1:
        raise SystemExit(f"plain flop: no stitch line of chain {chain} in {arguments.report}")
    with open(os.path.join(arguments.out, f"{stem}.log"), "w") as handle:
        handle.write(log)
    print(f"plain flop: {flop.strip()} ({master} to {twin}) taken off chain {chain} at position {POSITION + 1}, "
          f"{following.strip()} now follows its scan input")


if __name__ == "__main__":
    main()
