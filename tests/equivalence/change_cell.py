#!/usr/bin/env python3
"""Copy of a netlist with one logic cell changed: the first two-input AND
becomes a two-input OR with the same pins. The equivalence proof must fail
on the copy."""
import argparse
import re
import sys

FROM, TO = "sg13g2_and2_1", "sg13g2_or2_1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    match = re.search(rf"^(\s*){FROM}(\s+)(\S+)", text, re.MULTILINE)
    if not match:
        sys.exit(f"change_cell: no {FROM} in {args.netlist}")
    start = match.start() + len(match.group(1))
    text = text[:start] + TO + text[start + len(FROM):]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"change_cell: {match.group(3)} changed from {FROM} to {TO} in {args.out}")


if __name__ == "__main__":
    main()
