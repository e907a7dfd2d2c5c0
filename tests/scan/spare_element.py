#!/usr/bin/env python3
"""Copies of a routed netlist, its DEF and its chain report in which a spare
flop stands on a shortest clk_core chain behind the spare mux of its cluster,
as a metal change would put it there. The chain's line in the report copy is
one flop longer.

The mux takes the spare flop's own output on A0, so that the flop holds its
value in function and no functional net gains a load.
"""

import argparse
import os
import re
from collections import Counter

from design_edits import DefNets, declare, def_name, reconnect
from scan_chains import OUTPUT_PINS, SPARE_MUX, Chains, read_netlist, read_report

LEAF_LOADS = 8


def read_places(path):
    """Lower-left corner in um of every component, by DEF name."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    return text, {name: (int(x) / scale, int(y) / scale) for name, x, y in re.findall(
        r"-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section)}


def free_clusters(chains, instances):
    """(flop, mux) of every cluster whose mux and one flop are unused."""
    masters = {name: master for master, name, _ in instances}
    cells = {name: pins for _, name, pins in instances}

    def unused(name):
        pins = cells[name]
        tied = all(chains.driver.get(net, ("",))[0].startswith("sg13g2_tie")
                   for pin, net in pins.items() if pin not in OUTPUT_PINS)
        return tied and not any(pin in OUTPUT_PINS for pin in pins)

    found = []
    for flop in sorted(chains.plain):
        if not chains.spare(flop) or not unused(flop):
            continue
        cluster = flop[len(chains.spare_prefix):].split("_")[0]
        mux = f"{chains.spare_prefix}{cluster}_mux2_1_0"
        if SPARE_MUX.fullmatch(masters.get(mux, "")) and unused(mux) and mux not in {m for _, m in found}:
            found.append((flop, mux))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--report", required=True, help="chain report of the netlist")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--clock-only", action="store_true",
                        help="only clock the spare flop from the leaf, on no chain, with the report as it was")
    arguments = parser.parse_args()

    report = read_report(arguments.report)
    instances = read_netlist(arguments.netlist)
    chains = Chains(instances, arguments.spare_prefix)
    shortest = min(length for clock, length in report.values() if clock == "clk_core")
    chain = min(index for index, (clock, length) in report.items() if clock == "clk_core" and length == shortest)
    order, _, problem = chains.trace(chain)
    if problem or len(order) != shortest:
        raise SystemExit(f"spare element: chain {chain} does not trace whole ({problem or len(order)})")

    design, places = read_places(arguments.def_file)

    def distance(first, second):
        (x0, y0), (x1, y1) = places[def_name(first)], places[def_name(second)]
        return abs(x0 - x1) + abs(y0 - y1)

    clusters = free_clusters(chains, instances)
    if not clusters:
        raise SystemExit("spare element: no cluster with an unused mux and flop")
    _, position, (flop, mux) = min((distance(name, pair[0]), position, pair)
                                   for position, (name, _) in enumerate(order) for pair in clusters)
    following = order[position][0]
    following_pins = chains.flops[following][1]

    # leaf of the nearest flop of the chain that can take one more load
    loads = Counter(net for _, _, pins in instances for pin, net in pins.items() if pin not in OUTPUT_PINS)
    leaf = next(chains.flops[name][1]["CLK"] for name in sorted((name for name, _ in order),
                                                                 key=lambda name: distance(name, flop))
                if loads[chains.flops[name][1]["CLK"]] < LEAF_LOADS)

    data, state = f"{flop}_d", f"{flop}_q"
    scan_input, enable = following_pins["SCD"], following_pins["SCE"]

    with open(arguments.netlist) as handle:
        netlist = reconnect(handle.read(), flop, {"CLK": leaf})
    nets = DefNets(design)
    nets.move(flop, "CLK", leaf)
    with open(arguments.report) as handle:
        log = handle.read()

    if not arguments.clock_only:
        netlist = reconnect(netlist, mux, {"A0": state, "A1": scan_input, "S": enable, "X": data})
        netlist = reconnect(netlist, flop, {"D": data, "Q": state})
        netlist = reconnect(netlist, following, {"SCD": state})
        netlist = declare(netlist, [data, state])

        nets.move(mux, "A1", scan_input)
        nets.move(mux, "S", enable)
        for instance, pin in ((mux, "A0"), (flop, "D"), (following, "SCD")):
            nets.detach(instance, pin)
        nets.add(data, [(mux, "X"), (flop, "D")])
        nets.add(state, [(flop, "Q"), (following, "SCD"), (mux, "A0")])

        line = re.compile(rf"^stitch: chain {chain} on clk_core, {shortest} flops$", re.M)
        log, count = line.subn(f"stitch: chain {chain} on clk_core, {shortest + 1} flops", log)
        if count != 1:
            raise SystemExit(f"spare element: no line of chain {chain} in {arguments.report}")

    os.makedirs(arguments.out, exist_ok=True)
    stem = os.path.splitext(os.path.basename(arguments.def_file))[0]
    for suffix, text in ((".v", netlist), (".def", nets.write()), (".log", log)):
        with open(os.path.join(arguments.out, stem + suffix), "w") as handle:
            handle.write(text)
    if arguments.clock_only:
        print(f"spare element: {flop} clocked from leaf {leaf} ({loads[leaf]} loads) and on no chain")
        return
    print(f"spare element: {flop} behind {mux} on chain {chain} at position {position + 1} of {shortest + 1}, "
          f"ahead of {following.strip()}, {distance(following, flop):.1f} um away")
    print(f"spare element: clock from leaf {leaf} ({loads[leaf]} loads), select on {enable}, scan input {scan_input}")


if __name__ == "__main__":
    main()
