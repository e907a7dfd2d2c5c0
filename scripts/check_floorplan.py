#!/usr/bin/env python3
"""Hold a placed or routed DEF and the layout settings to the floorplan and scan targets.

Exits 1 on any miss and 2 on an input that cannot be read.
"""

import argparse
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

# specification targets
RELEASE_DIE = (2981.76, 1863.54)
CORE_ROWS = 481
CORE_SITES = 6128
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 0.5
ASPECT_RATIO = 1.6
MARGIN = 20.0
STREAM_ORDER = ["cam_a_", "cam_b_", "cam_c_", "pt_"]
EAST_PORTS = {"clk_core", "clk_peak", "rst_core_n", "rst_peak_n", "test_mode",
              "scan_en", "scan_in", "scan_out"}
FREE_SLOTS = 99
CHAINS = [("clk_core", 14), ("clk_peak", 2)]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
WINDOW_SPINE = 460.0
WINDOW_CHANNEL = 110.0
STRIP_GAP = 60.0
MANUFACTURING_GRID = 0.005
STITCH_LINE = re.compile(r"^stitch: chain (\d+) on (\w+), (\d+) flops$", re.M)
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)")
INVERTER = re.compile(r"sg13g2_inv_\d+")
SPARE_MUX = re.compile(r"sg13g2_mux2_\d+")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message, since):
    """Reports a passed group, if nothing in it failed since the failure count 'since'."""
    if len(failures) == since:
        print(f"ok   {message}")


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def read_settings(path):
    settings = {}
    for line in read(path).splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).replace("$$", "$")
    needed = ["CORE_ROWS", "CORE_SITES", "CORE_MARGIN", "MIN_ROUTING_LAYER",
              "MAX_ROUTING_LAYER", "MACRO_HALO", "IO_PIN_LAYER", "IO_SLOT_PITCH",
              "IO_FREE_SLOTS", "IO_STREAM_GROUPS", "IO_EAST_PORTS", "SCAN_CHAINS",
              "WINDOW_SPINE", "WINDOW_CHANNEL", "STRIP_GAP", "WINDOW_MACRO", "DELAY_MACRO",
              "GRID_MACRO", "WINDOW_INSTANCE", "WINDOW_BANK_REGEX", "WINDOW_HIGH_REGEX",
              "WINDOW_LOW_REGEX", "DELAY_INSTANCES", "GRID_INSTANCES", "SYNC_FIRST_STAGE",
              "KIT_DIR", "CHANNEL_DENSITY", "SPINE_DENSITY", "GAP_DENSITY",
              "ECO_PORT_GROUP", "ECO_FLOP_REGION", "STRIP_STACK_GAP", "SPARE_PREFIX"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise Unreadable(f"{path}: no setting {', '.join(missing)}")
    return settings


def read_lef(path, macros):
    text = read(path)
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {name: direction for name, direction in
                re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)}
        macros[match.group(1)] = {"size": tuple(map(float, size.groups())), "pins": pins}


def read_def(path, routed=False):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "scale": scale}
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count), int(step) / scale)
                      for x, y, count, step in re.findall(
                          r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise Unreadable(f"{path}: no {name} section")
        return match.group(1)

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        components[name] = {
            "master": match.group(2),
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "raw": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        power = "USE POWER" in entry or "USE GROUND" in entry
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        pins[match.group(1).replace("\\", "")] = {
            "direction": direction.group(1) if direction else None,
            "layers": [layer[0] for layer in layers],
            "box": [int(value) / scale for value in layers[0][1:]] if layers else None,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "supply": power,
        }
    design["pins"] = pins

    nets = {}
    for entry in section("NETS").split(";"):
        if routed:
            entry = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)[0]
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        nets[match.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
    design["nets"] = nets

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", special.group(1))) if special else set()
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    design["hard_blockages"] = []
    if blockages:
        for entry in blockages.group(1).split(";"):
            if "PLACEMENT" in entry and "PARTIAL" not in entry and "SOFT" not in entry:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    design["hard_blockages"].append([int(value) / scale for value in box])
    return design


def read_netlist_area(path, macros):
    text = read(path)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise Unreadable(f"{path}: not a flat netlist of one module")
    cells = 0.0
    blocks = 0.0
    for master in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[\w$]+)\s*\(", text, re.M):
        if master in macros:
            width, height = macros[master]["size"]
            if master.startswith("RM_"):
                blocks += width * height
            else:
                cells += width * height
    return cells, blocks


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def close(a, b, tolerance):
    return abs(a - b) <= tolerance


def check_settings(settings, limits):
    for name, value, target in [("CORE_ROWS", int(settings["CORE_ROWS"]), CORE_ROWS),
                                ("CORE_SITES", int(settings["CORE_SITES"]), CORE_SITES),
                                ("CORE_MARGIN", float(settings["CORE_MARGIN"]), MARGIN),
                                ("WINDOW_SPINE", float(settings["WINDOW_SPINE"]), WINDOW_SPINE),
                                ("STRIP_GAP", float(settings["STRIP_GAP"]), STRIP_GAP)]:
        if value != target:
            fail(f"setting {name} is {value}, the target is {target}")
    channel = float(settings["WINDOW_CHANNEL"])
    if not close(channel, WINDOW_CHANNEL, 10.0):
        fail(f"setting WINDOW_CHANNEL is {channel}, about {WINDOW_CHANNEL} wanted")
    if int(settings["IO_FREE_SLOTS"]) < FREE_SLOTS:
        fail(f"setting IO_FREE_SLOTS is {settings['IO_FREE_SLOTS']}, {FREE_SLOTS} wanted")
    if settings["IO_STREAM_GROUPS"].split() != STREAM_ORDER:
        fail(f"setting IO_STREAM_GROUPS is {settings['IO_STREAM_GROUPS']}, {' '.join(STREAM_ORDER)} wanted")
    if set(settings["IO_EAST_PORTS"].split()) - EAST_PORTS:
        fail(f"setting IO_EAST_PORTS names {set(settings['IO_EAST_PORTS'].split()) - EAST_PORTS}")
    words = settings["SCAN_CHAINS"].split()
    chains = [(words[index], int(words[index + 1])) for index in range(0, len(words) - 1, 2)]
    if chains != CHAINS:
        fail(f"setting SCAN_CHAINS is {settings['SCAN_CHAINS']}, {CHAINS} wanted")

    start = len(failures)
    top = limits.get("routing", {}).get("top_layer")
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    if low not in LAYERS or high not in LAYERS or top not in LAYERS:
        fail(f"routing layers {low} to {high}, limit {top}: unknown layer")
    elif LAYERS.index(high) > LAYERS.index(top) or LAYERS.index(low) > LAYERS.index(high):
        fail(f"routing layers {low} to {high} reach beyond the limit's {top}")
    else:
        note(f"signal routing on {low} to {high}, within the limit's {top}", start)
    if settings["IO_PIN_LAYER"] not in PIN_LAYERS:
        fail(f"setting IO_PIN_LAYER is {settings['IO_PIN_LAYER']}, outside Metal2 to Metal5")


def check_outline(design, netlist_area, macros):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    if not design["rows"]:
        fail("the DEF has no rows")
        return None
    row_height = design["row_height"]
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] * row[3] for row in design["rows"]),
            max(row[1] for row in design["rows"]) + row_height]
    ratio = width / height
    start = len(failures)
    if not close(ratio, ASPECT_RATIO, 0.005 * ASPECT_RATIO):
        fail(f"die {width:.2f} x {height:.2f} um has ratio {ratio:.4f}, {ASPECT_RATIO} wanted")
    elif not (close(width, RELEASE_DIE[0], 1e-3) and close(height, RELEASE_DIE[1], 1e-3)):
        fail(f"die {width:.2f} x {height:.2f} um, {RELEASE_DIE[0]} x {RELEASE_DIE[1]} um wanted")
    elif width <= height:
        fail("the long edge of the die is not south")
    note(f"die {width:.2f} x {height:.2f} um, ratio {ratio:.4f}, long edge south", start)
    start = len(failures)
    margins = [core[0] - die_x0, core[1] - die_y0, die_x1 - core[2], die_y1 - core[3]]
    if min(margins) < MARGIN - 1e-6 or max(margins) > MARGIN + row_height:
        fail(f"core margins {[round(value, 2) for value in margins]} um, {MARGIN} um wanted")
    note(f"core margins {min(margins):.2f} to {max(margins):.2f} um", start)
    start = len(failures)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, blocks = netlist_area
    utilization = 100.0 * (cells + blocks) / core_area
    if not close(utilization, UTILIZATION, UTILIZATION_TOLERANCE):
        fail(f"starting utilization {utilization:.2f}%, {UTILIZATION}% (within {UTILIZATION_TOLERANCE}) wanted")
    note(f"starting utilization {utilization:.2f}% (netlist cells {cells:.0f} um2, macros {blocks:.0f} um2)", start)
    placed = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
                 for component in design["components"].values()
                 if component["master"] in macros and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    print(f"info placed utilization {100.0 * placed / core_area:.2f}% (cells and macros over the core)")
    return core


def macro_name_matches(name, under):
    return re.search(rf"(^|[./]){re.escape(under)}([./]|$)", name) and re.search(r"[./]u_macro$", name)


def check_macros(design, macros, settings, core, routed=False):
    halo = float(settings["MACRO_HALO"])
    start = len(failures)
    placed = {name: component for name, component in design["components"].items()
              if component["master"].startswith("RM_")}
    if len(placed) != 13:
        fail(f"{len(placed)} macros in the DEF, 13 wanted")
    for name, component in placed.items():
        if component["at"] is None:
            fail(f"macro {name} is not placed")
            return
        if any(value % round(MANUFACTURING_GRID * design["scale"]) for value in component["raw"]):
            fail(f"macro {name} is off the manufacturing grid")
        box = box_of(component, macros)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fail(f"macro {name} leaves the core")
        if component["halo"] is None or min(component["halo"]) < halo - 1e-6:
            fail(f"macro {name} has halo {component['halo']}, {halo} um wanted")
    names = sorted(placed)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(box_of(placed[first], macros), box_of(placed[second], macros)):
                fail(f"macros {first} and {second} overlap")

    def one(master, under):
        found = [name for name in names if placed[name]["master"] == master and macro_name_matches(name, under)]
        if len(found) != 1:
            fail(f"{len(found)} macros {master} under {under}, 1 wanted")
            return None
        return found[0]

    def orient(name, wanted, role):
        if name and placed[name]["orient"] != wanted:
            fail(f"{role} {name} is {placed[name]['orient']}, {wanted} wanted")

    delays = [one(settings["DELAY_MACRO"], under) for under in settings["DELAY_INSTANCES"].split()]
    grids = [one(settings["GRID_MACRO"], under) for under in settings["GRID_INSTANCES"].split()]
    if None in delays or None in grids:
        return
    strip = delays + [grids[2]]
    for name in strip:
        orient(name, "N", "strip macro (pins south)")
    for name in grids[:2]:
        orient(name, "FS", "grid on a delay (pins north)")
    boxes = [box_of(placed[name], macros) for name in strip]
    if len({round(box[1], 3) for box in boxes}) != 1:
        fail("delay A, delay B and grid C are not in one row")
    for left, right in zip(boxes, boxes[1:]):
        if not STRIP_GAP - 1e-6 <= right[0] - left[2] <= STRIP_GAP + 1.0:
            fail(f"strip gap of {right[0] - left[2]:.2f} um, {STRIP_GAP} um wanted")
    stack_gap = float(settings["STRIP_STACK_GAP"])
    for delay, grid in zip(delays, grids[:2]):
        below, above = box_of(placed[delay], macros), box_of(placed[grid], macros)
        if not close(above[1], below[3] + stack_gap, 0.01) or above[0] < below[0] or above[2] > below[2]:
            fail(f"grid {grid} does not sit back to back on {delay}, {stack_gap} um above it")

    window = [name for name in names if placed[name]["master"] == settings["WINDOW_MACRO"]
              and macro_name_matches(name, settings["WINDOW_INSTANCE"])]
    if len(window) != 8:
        fail(f"{len(window)} window macros, 8 wanted")
        return
    banks = {}
    for name in window:
        bank = re.search(settings["WINDOW_BANK_REGEX"], name)
        high = bool(re.search(settings["WINDOW_HIGH_REGEX"], name))
        low = bool(re.search(settings["WINDOW_LOW_REGEX"], name))
        if not bank or high == low:
            fail(f"window macro {name} has no bank and half")
            return
        banks[(int(bank.group(1)), "high" if high else "low")] = name
    if sorted(banks) != sorted((bank, half) for bank in range(4) for half in ("high", "low")):
        fail(f"window banks {sorted(banks)}, banks 0 to 3 high and low wanted")
        return
    channels = []
    for bank in range(4):
        high, low = banks[(bank, "high")], banks[(bank, "low")]
        orient(high, "N", "high window macro (pins south, to its channel)")
        orient(low, "FS", "low window macro (pins north, to its channel)")
        top, bottom = box_of(placed[high], macros), box_of(placed[low], macros)
        gap = top[1] - bottom[3]
        if top[0] != bottom[0] or not close(gap, float(settings["WINDOW_CHANNEL"]), 1e-3) or gap < 0:
            fail(f"bank {bank}: channel of {gap:.2f} um between its macros")
        channels.append((bank, [bottom[0], bottom[3], bottom[2], top[1]]))
    tops = [box_of(placed[banks[(bank, "high")]], macros)[3] for bank in (1, 3)]
    if any(not close(top, core[3], 1e-3) for top in tops):
        fail("the window columns are not flush with the north edge")
    west = box_of(placed[banks[(0, "high")]], macros)
    east = box_of(placed[banks[(2, "high")]], macros)
    spine = east[0] - west[2]
    if not close(spine, WINDOW_SPINE, 1e-3):
        fail(f"spine of {spine:.2f} um, {WINDOW_SPINE} um wanted")
    note(f"macros: window flush north beside a {spine:.2f} um spine, strip at {boxes[0][1]:.2f} um", start)
    start = len(failures)

    # channel mouths, both ends of every channel, out to the spine's width
    blockers = [box_of(component, macros) for component in placed.values()] + design["hard_blockages"]
    for bank, channel in channels:
        for mouth in ([channel[2], channel[1] + halo, channel[2] + spine, channel[3] - halo],
                      [channel[0] - spine, channel[1] + halo, channel[0], channel[3] - halo]):
            mouth = [max(mouth[0], core[0]), mouth[1], min(mouth[2], core[2]), mouth[3]]
            if mouth[2] > mouth[0] and any(overlaps(mouth, box) for box in blockers):
                fail(f"a macro or hard blockage caps a mouth of channel {bank}")

    # placement density where the blockages of global placement limited it
    def density(box):
        area = 0.0
        for component in design["components"].values():
            if component["master"].startswith("RM_") or component["at"] is None:
                continue
            cell = box_of(component, macros)
            area += max(0.0, min(cell[2], box[2]) - max(cell[0], box[0])) * \
                max(0.0, min(cell[3], box[3]) - max(cell[1], box[1]))
        return 100.0 * area / ((box[2] - box[0]) * (box[3] - box[1]))

    channel_caps = [float(value) for value in settings["CHANNEL_DENSITY"].split()]
    gap_caps = [float(value) for value in settings["GAP_DENSITY"].split()]
    if len(channel_caps) != 4 or len(gap_caps) != len(boxes) - 1:
        fail(f"CHANNEL_DENSITY needs 4 caps and GAP_DENSITY {len(boxes) - 1}")
        return
    limited = [(f"channel {bank}", [channel[0], channel[1] + halo, channel[2], channel[3] - halo],
                channel_caps[int(bank)]) for bank, channel in channels]
    limited.append(("spine", [west[2] + halo, min(box[1] for _, box in channels) - halo,
                              east[0] - halo, core[3]], float(settings["SPINE_DENSITY"])))
    limited += [(f"strip gap {index}", [left[2] + halo, left[1], right[0] - halo,
                                        left[1] + min(left[3] - left[1], right[3] - right[1])],
                 gap_caps[index]) for index, (left, right) in enumerate(zip(boxes, boxes[1:]))]
    figures = []
    for what, box, limit in limited:
        value = density(box)
        figures.append(f"{what} {value:.0f}%")
        if value > limit + 5.0 and not routed:
            fail(f"{what} is {value:.1f}% full, its blockage allowed {limit:.0f}%")
    print(f"info placement density: {', '.join(figures)}")
    # The blockages bound global placement alone, and routing adds the clock
    # tree and the repair cells, so a routed design's figures are not held to them.
    if routed:
        print("info placement density after routing is not held to the placement blockages")

    keepouts = []
    for component in placed.values():
        box = box_of(component, macros)
        left, bottom, right, top = component["halo"] or [0, 0, 0, 0]
        keepouts.append([box[0] - left, box[1] - bottom, box[2] + right, box[3] + top])
    for x, y, count, step in design["rows"]:
        row = [x, y, x + count * step, y + design["row_height"]]
        if any(overlaps(row, keepout) for keepout in keepouts):
            fail(f"row at ({x:.2f}, {y:.2f}) runs into a macro keep-out")
            break
    intruders = 0
    for name, component in design["components"].items():
        if component["master"].startswith("RM_") or component["at"] is None or component["master"] not in macros:
            continue
        box = box_of(component, macros)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders += 1
    if intruders:
        fail(f"{intruders} cells inside macro keep-outs")
    note("keep-outs: no row or cell in a halo, no capped channel mouth", start)


def check_pins(design, settings, eco=False):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    quarter = die_x0 + 0.75 * (die_x1 - die_x0)
    signal = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    supply = {name: pin for name, pin in design["pins"].items() if pin["supply"]}
    start = len(failures)
    misses = defaultdict(list)
    if len(signal) != 380:
        fail(f"{len(signal)} signal pins, 380 wanted")
    for name, pin in signal.items():
        if pin["at"] is None or pin["box"] is None:
            fail(f"pin {name} is not placed")
            return
        if not set(pin["layers"]) <= PIN_LAYERS:
            misses["on a layer outside Metal2 to Metal5"].append(name)
        if not close(pin["at"][1] + pin["box"][1], die_y0, 1e-3):
            misses["off the south edge"].append(name)
    for name, pin in supply.items():
        if set(pin["layers"]) != {"TopMetal1"}:
            fail(f"supply pin {name} on {set(pin['layers'])}, TopMetal1 wanted")
    if not supply:
        fail("no supply pins")
    if "TopMetal2" in design["supply_layers"]:
        fail("the grid uses TopMetal2, which belongs to the top")

    def base(name):
        return re.sub(r"\[\d+\]$", "", name)

    # The ECO moves the point output into the east quarter, ahead of its own pins.
    moved = settings["ECO_PORT_GROUP"] if eco else None
    stream_order = [prefix for prefix in STREAM_ORDER if prefix != moved]
    ordered = sorted(signal, key=lambda name: signal[name]["at"][0])
    groups = []
    for name in ordered:
        prefix = next((prefix for prefix in stream_order if name.startswith(prefix)), None)
        if signal[name]["at"][0] >= quarter:
            if base(name) not in EAST_PORTS and not (moved and name.startswith(moved)):
                misses["in the east quarter"].append(name)
            continue
        if prefix is None:
            misses["west of the east quarter but no stream pin"].append(name)
            continue
        if not groups or groups[-1] != prefix:
            groups.append(prefix)
    if groups != stream_order:
        fail(f"stream pins from the west corner run {groups}, {stream_order} wanted")
    for name in signal:
        if base(name) in EAST_PORTS and signal[name]["at"][0] < quarter:
            misses["clock, reset or scan pins outside the east quarter"].append(name)
    for what, names in misses.items():
        fail(f"{len(names)} pins {what}, such as {names[0]}")
    if moved:
        note("pins: all on the south edge, camera A, B, C from the west, the point output in the east quarter", start)
        check_moved_pins(signal, settings, quarter)
        return
    note("pins: all on the south edge, camera A, B, C, then the point output from the west", start)

    start = len(failures)
    east = sorted(signal[name]["at"][0] for name in signal if signal[name]["at"][0] >= quarter)
    pitch = float(settings["IO_SLOT_PITCH"])
    stretches = [math.floor((east[0] - quarter) / pitch)] if east else [math.floor((die_x1 - quarter) / pitch)]
    stretches += [math.floor((right - left) / pitch) - 1 for left, right in zip(east, east[1:])]
    free = max(stretches)
    if free < FREE_SLOTS:
        fail(f"the east quarter keeps {free} free slots of {pitch} um together, {FREE_SLOTS} wanted")
    note(f"pins: east quarter holds {len(east)} pins and {free} free slots", start)


def check_moved_pins(signal, settings, quarter):
    """The point output fills the east quarter's slots west of the clock, reset and scan pins."""
    prefix = settings["ECO_PORT_GROUP"]
    pitch = float(settings["IO_SLOT_PITCH"])
    start = len(failures)
    east = sorted((signal[name]["at"][0], name) for name in signal if signal[name]["at"][0] >= quarter)
    moved = [name for _, name in east if name.startswith(prefix)]
    if not moved:
        fail(f"no pin of {prefix} in the east quarter")
        return
    if [name for _, name in east[:len(moved)]] != moved:
        fail(f"the pins of {prefix} do not stand together at the west end of the east quarter")
    places = [x for x, name in east if name.startswith(prefix)]
    gaps = [right - left for left, right in zip(places, places[1:])]
    if gaps and any(not close(gap, pitch, 0.01) for gap in gaps):
        fail(f"pins of {prefix} from {min(gaps):.2f} to {max(gaps):.2f} um apart, one slot of {pitch} um wanted")
    if places[0] - quarter > pitch:
        fail(f"the pins of {prefix} begin {places[0] - quarter:.2f} um into the east quarter, not in its first slot")
    if len(east) > len(moved):
        slots = (east[len(moved)][0] - places[-1]) / pitch
        if not close(slots, round(slots), 0.01):
            fail(f"the pins of {prefix} are off the slots of the clock, reset and scan pins")
    bits = [int(re.search(r"\[(\d+)\]$", name).group(1)) for name in moved if re.search(r"\[\d+\]$", name)]
    if bits != sorted(bits):
        fail(f"the bus pins of {prefix} are not in ascending bit order from the west")
    note(f"pins: {len(moved)} pins of {prefix} in the east quarter's western slots, in bus order, one slot apart", start)


def check_chains(design, macros, settings, report):
    nets = design["nets"]
    components = design["components"]
    pins_of = defaultdict(list)
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pins_of[(inst, pin)].append(net)

    def net_of(inst, pin):
        found = pins_of.get((inst, pin))
        return found[0] if found else None

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if pin in design["pins"] and pin.startswith("scan_out") else "INPUT"
        return macros[components[inst]["master"]]["pins"].get(pin, "INOUT")

    def single_input(inst):
        pins = macros[components[inst]["master"]]["pins"]
        inputs = [pin for pin, kind in pins.items() if kind == "INPUT"]
        outputs = [pin for pin, kind in pins.items() if kind == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def loads(net, wanted):
        """Sinks of the net through single-input cells: (inst, pin) of the wanted pin names."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin in wanted:
                        found.append((inst, pin))
                    continue
                if direction(inst, pin) != "INPUT":
                    continue
                if pin in wanted:
                    found.append((inst, pin))
                elif single_input(inst) and single_input(inst)[0] == pin:
                    following = net_of(inst, single_input(inst)[1])
                    if following:
                        pending.append(following)
        return found

    clock_of = {}

    def clock_port(inst):
        start = net_of(inst, "CLK")
        if start not in clock_of:
            clock_of[start] = trace_clock(start)
        return clock_of[start]

    def trace_clock(net):
        for _ in range(32):
            if net is None:
                return None
            drivers = [(i, p) for i, p in nets[net] if i == "PIN" or direction(i, p) == "OUTPUT"]
            if not drivers:
                return None
            driver, pin = drivers[0]
            if driver == "PIN":
                return pin
            if "CLK" in macros[components[driver]["master"]]["pins"]:
                net = net_of(driver, "CLK")
            elif single_input(driver):
                net = net_of(driver, single_input(driver)[0])
            else:
                return None
        return None

    scan_flops = {name for name, component in components.items()
                  if component["master"] in macros and "SCD" in macros[component["master"]]["pins"]}
    plain = sorted(name for name, component in components.items()
                   if component["master"] in macros and name not in scan_flops
                   and "CLK" in macros[component["master"]]["pins"]
                   and "GCLK" not in macros[component["master"]]["pins"])
    spare = settings["SPARE_PREFIX"]
    spare_flops = {name for name in plain if name.startswith(spare)}

    def driver_of(net):
        drivers = [(inst, pin) for inst, pin in nets.get(net, []) if inst == "PIN" or direction(inst, pin) == "OUTPUT"]
        return drivers[0] if drivers else (None, None)

    def tied_low(net):
        inst, _ = driver_of(net)
        return inst not in (None, "PIN") and components[inst]["master"].startswith("sg13g2_tielo")

    def select_source(net):
        """Port or cell that drives net through buffers, delay cells and
        inverter pairs."""
        inverted = False
        for _ in range(64):
            inst, pin = driver_of(net)
            if inst is None:
                return f"undriven net {net}"
            if inst == "PIN":
                return f"{pin} inverted" if inverted else pin
            master = components[inst]["master"]
            if INVERTER.fullmatch(master):
                inverted = not inverted
            elif not BUFFER.fullmatch(master):
                return f"{master} {inst}"
            net = net_of(inst, "A")
        return f"more than 64 buffers and inverters before net {net}"

    # A spare flop stands on a chain behind the spare mux that drives its D:
    # the chain enters at the mux's A1 and leaves at the flop's Q.
    elements = {}
    for name, component in components.items():
        if name.startswith(spare) and SPARE_MUX.fullmatch(component["master"]):
            flops = [inst for inst, pin in nets.get(net_of(name, "X"), []) if pin == "D" and inst in spare_flops]
            if len(flops) == 1:
                elements[name] = flops[0]

    chained = set()
    lengths = defaultdict(list)
    traced = {}
    selects = []
    first = settings["SYNC_FIRST_STAGE"]
    start = len(failures)
    index = 0
    for clock, count in CHAINS:
        for _ in range(count):
            head = net_of("PIN", f"scan_in[{index}]")
            if head is None:
                fail(f"scan_in[{index}] drives nothing")
                index += 1
                continue
            chain, net = [], head
            while True:
                sinks = loads(net, {"SCD", "A1", f"scan_out[{index}]"})
                flops = [inst for inst, pin in sinks if pin == "SCD" or (pin == "A1" and inst in elements)]
                ends = [pin for inst, pin in sinks if inst == "PIN"]
                if ends and not flops:
                    break
                if len(flops) != 1 or ends:
                    fail(f"chain {index} forks or stops after {len(chain)} flops")
                    chain = None
                    break
                flop = flops[0]
                if flop in elements:
                    selects.append((index, flop, select_source(net_of(flop, "S"))))
                    flop = elements[flop]
                if flop in chained or len(chain) > len(scan_flops) + len(elements):
                    fail(f"chain {index} loops at {flop}")
                    chain = None
                    break
                chain.append(flop)
                chained.add(flop)
                net = net_of(flop, "Q")
            if chain is None:
                index += 1
                continue
            clocks = {clock_port(flop) for flop in chain}
            if clocks != {clock}:
                fail(f"chain {index} runs on {clocks}, {clock} wanted")
            if chain and re.search(rf"[./]{first}(\W|_reg|$)", chain[-1]):
                fail(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
            lengths[clock].append(len(chain))
            traced[index] = (clock, len(chain))
            index += 1
    if chained & scan_flops != scan_flops:
        fail(f"{len(scan_flops - chained)} scan flops in no chain")
    for clock, counts in lengths.items():
        if counts and max(counts) - min(counts) > 1:
            fail(f"chains on {clock} from {min(counts)} to {max(counts)} flops, not balanced")
    if sorted(report) != list(range(index)):
        fail(f"the chain report lists chains {sorted(report)}, 0 to {index - 1} wanted")
    for chain, (clock, length) in sorted(traced.items()):
        if chain in report and report[chain] != (clock, length):
            fail(f"chain {chain} holds {length} flops on {clock}, the report gives {report[chain][1]} on {report[chain][0]}")
    note(f"chains: {sum(len(counts) for counts in lengths.values())} as reported, "
         + ", ".join(f"{clock} {min(counts)} to {max(counts)} flops" for clock, counts in lengths.items() if counts),
         start)

    # Every other flop must be an unused spare, whose clock pin is tied low. A
    # flop that scan insertion missed would otherwise pass unseen, since no
    # chain is traced to it, and so would a spare flop that a metal change
    # clocks without putting it on a chain.
    start = len(failures)
    unchained = [name for name in plain if not name.startswith(spare)]
    if unchained:
        fail(f"{len(unchained)} flops are no scan flops and stand on no chain, such as {unchained[0]}")
    loose = sorted(name for name in spare_flops - chained if not tied_low(net_of(name, "CLK")))
    if loose:
        fail(f"{len(loose)} spare flops are clocked but stand on no chain, such as {loose[0]}")
    on_chains = len(spare_flops & chained)
    note(f"flops: {len(scan_flops)} scan flops, {on_chains} spare flops on chains behind their spare mux, "
         f"{len(spare_flops) - on_chains} unused spare flops ({spare}*) off the chains, no other flop", start)

    start = len(failures)
    enable = net_of("PIN", "scan_en")
    reached = loads(enable, {"SCE"}) if enable else []
    if not scan_flops:
        fail("no scan flops")
    elif len(reached) != len(scan_flops):
        fail(f"scan_en reaches {len(reached)} of {len(scan_flops)} scan enables")
    elif len(nets[enable]) > 9:
        fail(f"scan_en drives {len(nets[enable]) - 1} pins unbuffered")
    for chain, mux, source in selects:
        if source != "scan_en":
            fail(f"spare mux {mux} on chain {chain} selects on {source}, not on scan_en")
    note(f"scan_en reaches every scan flop and {len(selects)} spare mux selects through a buffer tree", start)


def check_port_flops(design, macros, settings, eco=False):
    """The flops behind the point output pins sit at the east end of their pin group.

    After the ECO the pins have moved east of the flops, which must then lie
    within one flop region's width of the moved group's west end.
    """
    prefix = settings["ECO_PORT_GROUP"]
    width, height = (float(value) for value in settings["ECO_FLOP_REGION"].split())
    pins = {name: pin for name, pin in design["pins"].items()
            if name.startswith(prefix) and pin["direction"] == "OUTPUT" and pin["at"]}
    if not pins:
        fail(f"no pins of the group {prefix}")
        return
    group_end = max(pin["at"][0] + pin["box"][2] for pin in pins.values())
    reach = width / 2 + 10.0
    if eco:
        group_end = min(pin["at"][0] + pin["box"][0] for pin in pins.values())
        reach = width + 10.0
    terminals = defaultdict(list)
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            terminals[(inst, pin)].append(net)
    core_bottom = min(row[1] for row in design["rows"])
    start = len(failures)
    far = []
    undriven = []
    for name in sorted(pins):
        nets = terminals.get(("PIN", name))
        flop = None
        net = nets[0] if nets else None
        for _ in range(8):
            if net is None:
                break
            drivers = [inst for inst, pin in design["nets"][net] if inst != "PIN"
                       and macros[design["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT"]
            if not drivers:
                break
            cell = macros[design["components"][drivers[0]]["master"]]["pins"]
            if "CLK" in cell:
                flop = drivers[0]
                break
            inputs = [pin for pin, kind in cell.items() if kind == "INPUT"]
            following = terminals.get((drivers[0], inputs[0])) if len(inputs) == 1 else None
            net = following[0] if following else None
        if flop is None:
            undriven.append(name)
            continue
        x, y = design["components"][flop]["at"]
        if abs(x - group_end) > reach or y > core_bottom + height + 10.0:
            far.append(flop)
    if undriven:
        fail(f"{len(undriven)} output pins of {prefix} are driven by no flop, such as {undriven[0]}")
    end = "west end of their moved pins" if eco else "east end of their pins"
    if far:
        fail(f"{len(far)} point output flops lie away from the {end}, such as {far[0]}")
    note(f"point output flops within {reach - 10.0:.0f} um of the {end} and {height:.0f} um of the south edge", start)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--report", required=True,
                        help="chain report, in the stitch step's lines: the placement log or a metal change's report")
    parser.add_argument("--settings", required=True, help="layout settings (make syntax)")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--limits", default="signoff/tce.limits.toml", help="sign-off limits")
    parser.add_argument("--routed", action="store_true",
                        help="routed DEF: wires and fill cells left out, placement density not held to the blockages")
    parser.add_argument("--eco", action="store_true",
                        help="routed DEF of the pin-move ECO, with the point output in the east quarter")
    arguments = parser.parse_args()
    routed = arguments.routed or arguments.eco
    try:
        settings = read_settings(arguments.settings)
        try:
            limits = tomllib.loads(read(arguments.limits))
        except tomllib.TOMLDecodeError as error:
            raise Unreadable(f"{arguments.limits}: {error}")
        kit = settings["KIT_DIR"].replace("$(PDK_ROOT)", os.environ.get("PDK_ROOT", "/opt/pdk"))
        macros = {}
        read_lef(f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef", macros)
        report = {int(chain): (clock, int(length))
                  for chain, clock, length in STITCH_LINE.findall(read(arguments.report))}
        if not report:
            raise Unreadable(f"{arguments.report}: no chain lines")
        design = read_def(arguments.def_file, routed=routed)
        if routed:
            fill = set(settings.get("FILL_CELLS", "").split())
            if not fill:
                raise Unreadable(f"{arguments.settings}: no setting FILL_CELLS")
            design["components"] = {name: component for name, component in design["components"].items()
                                    if component["master"] not in fill}
        design["row_height"] = macros["sg13g2_inv_1"]["size"][1]
        for master in {component["master"] for component in design["components"].values()}:
            if master.startswith("RM_"):
                read_lef(f"{kit}/sg13g2_sram/lef/{master}.lef", macros)
        unknown = {component["master"] for component in design["components"].values()} - set(macros)
        if unknown:
            raise Unreadable(f"{arguments.def_file}: masters with no LEF: {sorted(unknown)[:5]}")
        netlist_area = read_netlist_area(arguments.netlist, macros)
    except Unreadable as error:
        print(f"FAIL cannot read {error}")
        return 2

    check_settings(settings, limits)
    core = check_outline(design, netlist_area, macros)
    if core:
        check_macros(design, macros, settings, core, routed)
    check_pins(design, settings, arguments.eco)
    check_port_flops(design, macros, settings, arguments.eco)
    check_chains(design, macros, settings, report)
    print(f"{0 if failures else 1} passed, {len(failures)} failed: floorplan check")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
