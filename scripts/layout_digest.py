#!/usr/bin/env python3
"""Digests of routed layouts, and their comparison with a committed list."""

import argparse
import hashlib
import struct
import sys

# GDSII records whose modification and access times are left out
TIMESTAMPED = {0x0102, 0x0502}


def gds_digest(path):
    """SHA-256 of a GDSII stream with the library and structure times zeroed,
    so that two writes of the same layout give the same digest."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while True:
            header = handle.read(4)
            if not header:
                break
            if len(header) < 4:
                raise SystemExit(f"digest: {path} ends inside a record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                if length == 0:
                    # padding after ENDLIB
                    digest.update(header + handle.read())
                    break
                raise SystemExit(f"digest: {path} has a record of {length} bytes")
            body = handle.read(length - 4)
            if len(body) != length - 4:
                raise SystemExit(f"digest: {path} ends inside a record")
            if kind in TIMESTAMPED:
                body = bytes(len(body))
            digest.update(header + body)
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def digest(label, path):
    return gds_digest(path) if path.endswith(".gds") else file_digest(path)


def read_list(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"digest: unparsed line in {path}: {line}")
            entries[fields[1]] = fields[0]
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="LABEL=PATH, a DEF or a GDS")
    parser.add_argument("--write", help="write the digests to this file")
    parser.add_argument("--note", default="", help="comment line for the written file")
    parser.add_argument("--expect", help="committed list to compare with")
    args = parser.parse_args()

    found = {}
    for item in args.layouts:
        label, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"digest: {item} is not LABEL=PATH")
        found[label] = digest(label, path)

    if args.write:
        with open(args.write, "w") as handle:
            if args.note:
                handle.write(f"# {args.note}\n")
            for label, value in found.items():
                handle.write(f"{value}  {label}\n")

    if args.expect:
        expected = read_list(args.expect)
        failed = 0
        for label, value in found.items():
            if label not in expected:
                print(f"FAIL  {label}: no digest in {args.expect}")
                failed += 1
            elif expected[label] != value:
                print(f"FAIL  {label}: {value} differs from {expected[label]}")
                failed += 1
            else:
                print(f"ok    {label}: {value}")
        for label in expected:
            if label not in found:
                print(f"FAIL  {label}: listed in {args.expect} but not given")
                failed += 1
        if failed:
            sys.exit(1)
    elif not args.write:
        for label, value in found.items():
            print(f"{value}  {label}")


if __name__ == "__main__":
    main()
