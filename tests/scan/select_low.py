#!/usr/bin/env python3
"""Copies of a netlist, its DEF and its chain report in which the select of
the first spare mux that puts a spare flop on a chain is moved from scan_en
to a tie-low net, of its own cluster where it has one.

The chains and the report stay as they were, so the floorplan check and the
scan shift simulation must fail on that select alone.
"""

import argparse
import os
import shutil
from collections import Counter

from design_edits import DefNets, reconnect
from scan_chains import Chains, read_netlist, read_report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="chain report of the netlist")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--out", required=True, help="folder for the copies")
    arguments = parser.parse_args()

    report = read_report(arguments.report)
    instances = read_netlist(arguments.netlist)
    chains = Chains(instances, arguments.spare_prefix)
    found = None
    for chain in sorted(report):
        order, _, _ = chains.trace(chain)
        flops = [name for name, _ in order if name in chains.elements]
        if flops and not chains.faults[chain]:
            found = chain, flops[0], chains.elements[flops[0]]
            break
    if not found:
        raise SystemExit(f"select low: no spare mux on a chain of {arguments.netlist} selects on scan_en")
    chain, flop, mux = found

    cluster = arguments.spare_prefix + mux[len(arguments.spare_prefix):].split("_")[0] + "_"
    loads = Counter(net for _, _, pins in instances for net in pins.values())
    ties = sorted((not name.startswith(cluster), loads[net], net) for net, (master, name, _, _) in chains.driver.items()
                  if master.startswith("sg13g2_tielo"))
    if not ties:
        raise SystemExit(f"select low: no tie-low net in {arguments.netlist}")
    tie = ties[0][2]
    enable = next(pins["S"] for _, name, pins in instances if name == mux)

    with open(arguments.netlist) as handle:
        netlist = reconnect(handle.read(), mux, {"S": tie})
    with open(arguments.def_file) as handle:
        nets = DefNets(handle.read())
    nets.move(mux, "S", tie)

    os.makedirs(arguments.out, exist_ok=True)
    stem = os.path.splitext(os.path.basename(arguments.def_file))[0]
    with open(os.path.join(arguments.out, f"{stem}.v"), "w") as handle:
        handle.write(netlist)
    with open(os.path.join(arguments.out, f"{stem}.def"), "w") as handle:
        handle.write(nets.write())
    shutil.copyfile(arguments.report, os.path.join(arguments.out, f"{stem}.log"))
    print(f"select low: select of {mux} (ahead of {flop} on chain {chain}) moved from {enable} to {tie}")


if __name__ == "__main__":
    main()
