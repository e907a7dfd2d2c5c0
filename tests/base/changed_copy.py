#!/usr/bin/env python3
"""Copy a routed DEF or GDS with one cell moved by a placement site, or one
boundary point moved by a database unit."""

import argparse
import re
import struct


def changed_def(source, target, step):
    placed = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))")
    moved = False
    with open(source) as reading, open(target, "w") as writing:
        in_components = False
        for line in reading:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            if in_components and not moved:
                found = placed.search(line)
                if found:
                    line = placed.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + step}{m.group(3)}", line, count=1)
                    moved = True
            writing.write(line)
    if not moved:
        raise SystemExit(f"changed_copy: no placed component in {source}")


def changed_gds(source, target):
    data = bytearray(open(source, "rb").read())
    offset = 0
    in_boundary = False
    while offset < len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length == 0:
            break
        if kind == 0x0800:
            in_boundary = True
        elif kind == 0x1003 and in_boundary:
            x = struct.unpack_from(">i", data, offset + 4)[0]
            struct.pack_into(">i", data, offset + 4, x + 1)
            open(target, "wb").write(data)
            return
        offset += length
    raise SystemExit(f"changed_copy: no boundary in {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--step", type=int, default=480, help="DEF units a cell moves")
    args = parser.parse_args()
    if args.source.endswith(".gds"):
        changed_gds(args.source, args.target)
    else:
        changed_def(args.source, args.target, args.step)


if __name__ == "__main__":
    main()
