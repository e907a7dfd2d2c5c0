#!/usr/bin/env python3
"""Copy a flat netlist with unconnected cells added, to raise its cell area."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--count", type=int, required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    end = text.rfind("endmodule")
    if end < 0 or text.count("endmodule") != 1:
        sys.exit(f"grow_netlist: {arguments.netlist} is not a netlist of one module")
    added = "".join(f"  {arguments.master} grown_{index} ();\n" for index in range(arguments.count))
    with open(arguments.out, "w") as handle:
        handle.write(text[:end] + added + text[end:])
    print(f"grow_netlist: {arguments.count} {arguments.master} added, written to {arguments.out}")


if __name__ == "__main__":
    main()
