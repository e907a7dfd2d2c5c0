#!/usr/bin/env python3
"""Count every marker of the kit deck's report databases, inside macros too.

Exits 1 when any report holds a marker and 2 on a report that cannot be read.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
MACRO_SIZE = re.compile(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", re.M | re.S)
POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def unreadable(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            unreadable(error)
        for name, body in MACRO_SIZE.findall(text):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and re.search(r"CLASS\s+BLOCK", body):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        unreadable(error)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        unreadable(f"{def_path} gives no units")
    scale = float(units.group(1))
    boxes = []
    for name, master, x, y, orient in COMPONENT.findall(text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append((name, (x0, y0, x0 + width, y0 + height)))
    if not boxes:
        unreadable(f"{def_path} places no macro of the LEF files")
    return boxes


def read_markers(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        unreadable(error)
    if "<report-database>" not in text:
        unreadable(f"{path} is no report database")
    rules = [name.strip("'") for name in re.findall(r"<category>\s*<name>([^<]*)</name>", text)]
    markers = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        rule = re.search(r"<category>([^<]*)</category>", item)
        points = [(float(x), float(y)) for x, y in POINT.findall(" ".join(re.findall(r"<value>([^<]*)</value>", item)))]
        if not rule or not points:
            unreadable(f"{path}: a marker without rule or shape")
        name = rule.group(1).strip("'")
        if name not in rules:
            unreadable(f"{path}: a marker of the unlisted rule {name}")
        xs, ys = [x for x, _ in points], [y for _, y in points]
        markers.append((name, (min(xs), min(ys), max(xs), max(ys))))
    return len(rules), markers


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report databases (.lyrdb)")
    parser.add_argument("--def", dest="def_file", required=True, help="placed design, for the macro boxes")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    arguments = parser.parse_args()

    macros = read_macros(arguments.def_file, arguments.lef)
    total_rules = 0
    by_place = Counter()
    for path in arguments.reports:
        rules, markers = read_markers(path)
        total_rules += rules
        for rule, box in markers:
            place = next((name for name, outer in macros if inside(box, outer)), "outside the macros")
            by_place[(Path(path).stem, rule, place)] += 1
    for (report, rule, place), count in sorted(by_place.items()):
        print(f"marker {report} {rule}: {count} in {place}")
    count = sum(by_place.values())
    inside_macros = sum(value for (_, _, place), value in by_place.items() if place != "outside the macros")
    verdict = "FAIL" if count else "PASS"
    print(f"{verdict} {count} markers in {len(arguments.reports)} reports of {total_rules} rules, "
          f"{inside_macros} inside the {len(macros)} macros")
    sys.exit(1 if count else 0)


if __name__ == "__main__":
    main()
