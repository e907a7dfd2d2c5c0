#!/usr/bin/env python3
"""Write the testbench cases into tests/cases/<name>/ from the reference model."""

import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import tce_model as m

CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
LAST = 63
LONG_LAST = 271
PX = 16

# control.hex lines
BEATS_A, BEATS_B, BEATS_C, RECORDS = 0, 1, 2, 3
RESET_KIND, RESET_POINT, RESUME_A, RESUME_B, RESUME_C = 4, 5, 6, 7, 8
READY_PATTERN, INPUT_GAPS, MEASURE, MEASURED_LAST_ROW, RESET_LENGTH = 9, 10, 11, 12, 13
ABORT_FLAGS, SECOND_RESET, THIRD_RESET, STALL_START = 14, 15, 16, 17
PAUSE_POINT, PAUSE_LENGTH, ABORT_GLOBAL = 18, 19, 20
ABORT_REQUIRED = 21
CONTROL_LINES = 22

# line 21 is left out while it is 0, so that earlier cases keep their files
BASE_CONTROL_LINES = 21

NO_RESET, PEAK_RESET, CORE_RESET = 0, 1, 2


class Config:
    """Register values and grids, kept in step with the packets that load them."""

    def __init__(self):
        self.engine = m.Engine()

    def packet(self, registers=None, grids=None, raw=()):
        writes = [(m.ADDRESS[name], value) for name, value in (registers or {}).items()]
        for camera, words in (grids or {}).items():
            writes += [(m.GRID_BASE[camera] + n, word) for n, word in enumerate(words)]
        writes += list(raw)
        beats = m.packet(writes)
        for tdata, _, tlast in beats:
            self.engine.config_beat(tdata, tlast)
        return beats

    @property
    def registers(self):
        return dict(self.engine.registers)

    @property
    def grids(self):
        return {camera: list(words) for camera, words in self.engine.grids.items()}


def smooth_grid(rng, dx_span, dy_low, dy_high):
    return [m.grid_word(rng.randint(-dx_span, dx_span), rng.randint(dy_low, dy_high))
            for _ in range(256)]


def column_grid(rng, dx_span, dy_by_column):
    """Row offsets set per grid column, equal in every grid row."""
    return [m.grid_word(rng.randint(-dx_span, dx_span), dy_by_column[n % 16])
            for n in range(256)]


class Scene:
    """Peaks of one profile by camera and sensor row, placed through the grids."""

    def __init__(self, config, rng, last=LAST, ordered=False):
        self.ordered = ordered
        self.registers = config.registers
        self.grids = config.grids
        self.rng = rng
        self.last = last
        self.sensor = {camera: [[] for _ in range(last + 1)] for camera in m.CAMERAS}
        self.rectified = {camera: [[] for _ in range(last + 1)] for camera in m.CAMERAS}

    def room(self, camera, s, r):
        return len(self.sensor[camera][s]) < 8 and len(self.rectified[camera][r]) < 8

    def place(self, camera, target, r, error=2):
        """Sensor position whose corrected peak is nearest target on rectified row r."""
        grid = self.grids[camera]
        rows = [s for s in range(r - 3, r + 4) if 0 <= s <= self.last]
        self.rng.shuffle(rows)
        best = None
        for s in rows:
            if not self.room(camera, s, r):
                continue
            x = target
            for _ in range(4):
                corrected = m.correct(grid, max(0, min(0xFFFE, x)), s)
                if corrected is None:
                    break
                x += target - corrected[0]
            for candidate in range(x - 3, x + 4):
                if not 0 <= candidate <= 0xFFFE or candidate in self.sensor[camera][s]:
                    continue
                corrected = m.correct(grid, candidate, s)
                if corrected is None or s + corrected[1] != r:
                    continue
                miss = abs(corrected[0] - target)
                if miss <= error and (best is None or miss < best[0]):
                    best = (miss, s, candidate, corrected[0])
        return None if best is None else best[1:]

    def add(self, camera, s, x, r, xr):
        self.sensor[camera][s].append(x)
        self.rectified[camera][r].append(xr)

    def pair(self, a, r, disparity):
        """A and B peaks of a true point; returns their corrected columns."""
        placed_a = self.place("a", a, r)
        if placed_a is None:
            return None
        self.add("a", placed_a[0], placed_a[1], r, placed_a[2])
        placed_b = self.place("b", placed_a[2] - disparity, r)
        if placed_b is None:
            self.remove("a", placed_a, r)
            return None
        self.add("b", placed_b[0], placed_b[1], r, placed_b[2])
        return placed_a, placed_b

    def remove(self, camera, placed, r):
        self.sensor[camera][placed[0]].remove(placed[1])
        self.rectified[camera][r].remove(placed[2])

    def point(self, a, r, disparity):
        """A true point seen by all three cameras. False if it can't be placed."""
        placed = self.pair(a, r, disparity)
        if placed is None:
            return False
        placed_a, placed_b = placed
        u = placed_a[2]
        d = u - placed_b[2]
        projection = None
        if self.registers["DISP_MIN"] <= d <= self.registers["DISP_MAX"]:
            projection = m.reproject(self.registers, u, r, d)
        placed_c = None
        if projection is not None:
            xc, _, rc = projection
            if 0 <= rc <= self.last and r - 191 <= rc <= r + 60 and 0 <= xc <= 0xFFFE:
                placed_c = self.place("c", xc, rc, error=1)
        if placed_c is None:
            self.remove("a", placed_a, r)
            self.remove("b", placed_b, r)
            return False
        self.add("c", placed_c[0], placed_c[1], rc, placed_c[2])
        return True

    def noise(self, camera, per_row, low=100, high=3900):
        for s in range(self.last + 1):
            for _ in range(per_row):
                x = self.rng.randint(low * PX, high * PX)
                corrected = m.correct(self.grids[camera], x, s)
                if corrected is None:
                    continue
                r = s + corrected[1]
                if 0 <= r <= self.last and self.room(camera, s, r) \
                        and x not in self.sensor[camera][s]:
                    self.add(camera, s, x, r, corrected[0])

    def fill(self, per_row, disparity=(30, 400), columns=(300, 3600)):
        for r in range(self.last + 1):
            for _ in range(per_row):
                self.point(self.rng.randint(columns[0] * PX, columns[1] * PX), r,
                           self.rng.randint(disparity[0] * PX, disparity[1] * PX))

    def rows(self, camera):
        if self.ordered:
            return [list(peaks) for peaks in self.sensor[camera]]
        return [sorted(peaks) for peaks in self.sensor[camera]]

    def beats(self, camera):
        return m.profile_beats(self.rows(camera), self.last)


class Case:
    def __init__(self, name):
        self.name = name
        self.beats = {camera: [] for camera in m.CAMERAS}
        self.control = [0] * CONTROL_LINES
        self.control[MEASURED_LAST_ROW] = LAST
        self.expected = None

    def extend(self, camera, beats):
        self.beats[camera].extend(beats)

    def add_scene(self, scene):
        for camera in m.CAMERAS:
            self.extend(camera, scene.beats(camera))

    def mark(self, camera):
        return len(self.beats[camera])

    def write(self):
        if self.expected is None:
            self.expected = m.run(self.beats["a"], self.beats["b"], self.beats["c"])
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        for index, camera in enumerate(m.CAMERAS):
            beats = self.beats[camera]
            self.control[BEATS_A + index] = len(beats)
            lines = [f"{(tlast & 1) << 78 | (tuser & 0x3FFF) << 64 | tdata:020x}"
                     for tdata, tuser, tlast in beats] or ["0" * 20]
            write_lines(os.path.join(folder, f"cam_{camera}.hex"), lines)
        self.control[RECORDS] = len(self.expected)
        lines = [f"{(tlast & 1) << 96 | tdata:025x}" for tdata, tlast in self.expected]
        write_lines(os.path.join(folder, "expected.hex"), lines or ["0" * 25])
        control = self.control
        if control[ABORT_REQUIRED] == 0:
            control = control[:BASE_CONTROL_LINES]
        write_lines(os.path.join(folder, "control.hex"), [f"{value:08x}" for value in control])
        ends = [tdata for tdata, tlast in self.expected if tlast]
        points = len(self.expected) - len(ends)
        flags = " ".join(f"{(tdata & 0xFFFFFFFF):08x}" for tdata in ends)
        print(f"{self.name:15s} beats {len(self.beats['a']):5d} {len(self.beats['b']):5d} "
              f"{len(self.beats['c']):5d}  points {points:5d}  end flags {flags}")


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# geometries

def midpoint_geometry():
    """Camera C between A and B, on the same rows."""
    return {
        "LAST_ROW": LAST,
        "DISP_MIN": -65536,
        "DISP_MAX": 65535,
        "TOLERANCE": 32,
        "HX0": 0x102000, "HX1": 0, "HX2": -0x7F000, "HX3": 192 << 16,
        "HY0": 0, "HY1": 0x100000, "HY2": 0, "HY3": 0,
        "HZ0": 0, "HZ1": 0, "HZ2": 0, "HZ3": 0x100000,
        "GAIN": 0xC000, "KZ": 0x600000, "KX": 0xC000, "KY": -0x8000 & 0x3FFFF,
        "CX": 2048 * PX, "CY": 32 * PX,
    }


def offset_geometry():
    """Camera C displaced along the rows too, with a perspective term."""
    registers = midpoint_geometry()
    registers.update({
        "DISP_MIN": 16, "DISP_MAX": 1000 * PX, "TOLERANCE": 24,
        "HX0": 0x100000, "HX1": 0x800, "HX2": -0x80000, "HX3": 150 << 16,
        "HY0": 0x400, "HY1": 0x100000, "HY2": 0x8000, "HY3": -(8 * PX) << 16,
        "HZ2": 0x100,
        "GAIN": -0x6000 & 0x3FFFF,
    })
    return registers


def row_step_geometry():
    """Camera C one row further per 16 pixels of disparity, no perspective."""
    registers = midpoint_geometry()
    registers.update({
        "DISP_MIN": 0, "DISP_MAX": 0xFFFF,
        "HX0": 0x100000, "HX2": -0x80000, "HX3": 0,
        "HY2": 0x10000,
    })
    return registers


def standard_grids(rng):
    return {camera: smooth_grid(rng, 40, -8, 7) for camera in m.CAMERAS}


def basic_case(name, seed, profiles, per_row, noise, geometry=offset_geometry):
    rng = random.Random(seed)
    case = Case(name)
    config = Config()
    case.extend("a", config.packet(geometry(), standard_grids(rng)))
    for _ in range(profiles):
        scene = Scene(config, rng)
        scene.fill(per_row)
        for camera in m.CAMERAS:
            scene.noise(camera, noise)
        case.add_scene(scene)
    return case, config, rng


# cases

def workload():
    rng = random.Random(101)
    case = Case("workload")
    config = Config()
    case.extend("a", config.packet(midpoint_geometry(), standard_grids(rng)))
    registers = config.registers
    for _ in range(6):
        scene = Scene(config, rng)
        for r in range(LAST + 1):
            while not workload_row(scene, registers, r, rng):
                pass
        case.add_scene(scene)
    case.control[MEASURE] = 1
    return case


def workload_row(scene, registers, r, rng):
    """Eight true points on row r and no false match among the 64 pairs."""
    columns = sorted(rng.sample(range(400, 3800, 8), 8))
    placed = 0
    for column in columns:
        if scene.point(column * PX + rng.randint(0, 15), r, rng.randint(30, 300) * PX):
            placed += 1
    c = scene.rectified["c"][r]
    good = placed == 8 and len(c) == 8
    matches = 0
    for u in scene.rectified["a"][r] if good else []:
        for v in scene.rectified["b"][r]:
            xc, _, rc = m.reproject(registers, u, r, u - v)
            good = good and rc == r
            if m.match(registers, c, xc) is not None:
                matches += 1
    if good and matches == 8:
        return True
    for camera in m.CAMERAS:
        for s in range(max(0, r - 3), min(LAST, r + 3) + 1):
            scene.sensor[camera][s] = [x for x in scene.sensor[camera][s]
                                       if not rectified_on(scene, camera, x, s, r)]
        scene.rectified[camera][r] = []
    return False


def rectified_on(scene, camera, x, s, r):
    corrected = m.correct(scene.grids[camera], x, s)
    return corrected is not None and s + corrected[1] == r


def mixed():
    rng = random.Random(202)
    case = Case("mixed")
    config = Config()
    registers = offset_geometry()
    registers.update({"DISP_MIN": -65536, "DISP_MAX": 65535})
    case.extend("a", config.packet(registers, standard_grids(rng)))
    # a narrow band of columns keeps most of the 64 pairs of a row valid and
    # spreads their C rows over about 30 rows
    for _ in range(3):
        scene = Scene(config, rng)
        scene.fill(5, disparity=(40, 500), columns=(1600, 2000))
        scene.noise("a", 3, 1600, 2000)
        scene.noise("b", 3, 1100, 1960)
        scene.noise("c", 2, 500, 3500)
        # peaks in random slot order, so the rows of a group are unordered too
        scene.ordered = True
        for rows in scene.sensor.values():
            for peaks in rows:
                rng.shuffle(peaks)
        case.add_scene(scene)
    return case


def conflicts():
    rng = random.Random(303)
    case = Case("conflicts")
    config = Config()
    grids = {camera: smooth_grid(rng, 0, 0, 0) for camera in m.CAMERAS}
    case.extend("a", config.packet(row_step_geometry(), grids))
    registers = config.registers
    # row offsets of the four lanes of a group for B slots 0-3 and 4-7
    patterns = [
        ([12, 8, 4, 0], [3, 3, 3, 3]),
        ([9, 8, 4, 0], [6, 4, 1, 0]),
        ([6, 4, 1, 0], [12, 8, 4, 0]),
        ([8, 8, 4, 4], [2, 2, 2, 2]),
        ([3, 3, 3, 3], [9, 8, 4, 0]),
    ]
    for profile in range(2):
        # B peaks keep their slot order so that each group gets its pattern
        scene = Scene(config, rng, ordered=True)
        for r in range(LAST - 15):
            first, second = patterns[(r + profile) % len(patterns)]
            directed_row(scene, registers, r, first + second, rng)
        case.add_scene(scene)
    return case


def directed_row(scene, registers, r, offsets, rng):
    """A peaks and eight B peaks, in slot order, whose pairs reach the given C rows."""
    a = rng.randint(2200, 3000) * PX
    disparities = []
    while len(set(disparities)) < 8:
        disparities = [rng.randint(max(16, offset * 256 - 128), offset * 256 + 127)
                       for offset in offsets]
    columns_a = [a, a + 1024] if r + max(offsets) + 4 <= LAST else [a]
    for u in columns_a:
        scene.add("a", r, u, r, u)
    for w in disparities:
        scene.add("b", r, a - w, r, a - w)
    for u in columns_a:
        for w in rng.sample(disparities, 2):
            xc, _, rc = m.reproject(registers, u, r, u - (a - w))
            if 0 <= rc <= LAST and len(scene.rectified["c"][rc]) < 8 \
                    and xc not in scene.sensor["c"][rc]:
                scene.add("c", rc, xc, rc, xc)


def boundaries():
    rng = random.Random(404)
    case = Case("boundaries")
    config = Config()

    # Two 272-row profiles back to back cross from grid row 0 to grid row 1
    # at sensor row 256, and the second starts again at grid row 0. The odd
    # profile lengths also give sequence bases that are not multiples of 64.
    registers = offset_geometry()
    registers["LAST_ROW"] = LONG_LAST
    case.extend("a", config.packet(registers, standard_grids(rng)))

    def profile(per_row=3, noise=1):
        scene = Scene(config, rng, last=m.last_row(config.registers))
        scene.fill(per_row)
        for camera in m.CAMERAS:
            scene.noise(camera, noise)
        case.add_scene(scene)

    profile()
    second = case.mark("c")
    profile()

    # Camera C stops at row 150 of profile 2 for 20 us, so that cameras A and
    # B fill their delays and wait at the bound of the release rule.
    pause_row = 150
    case.control[PAUSE_POINT] = second + next(
        index for index, beat in enumerate(case.beats["c"][second:]) if beat[1] & 0xFFF == pause_row)
    case.control[PAUSE_LENGTH] = 2000
    grids = {"b": smooth_grid(rng, 60, -8, 7)}
    case.extend("a", config.packet(
        {"TOLERANCE": 8, "GAIN": 0x1A000, "KZ": 0xFFFFFF, "LAST_ROW": 86,
         "DISP_MIN": 40 * PX},
        grids, raw=[(0x0030, 0x12345678), (0x0005, 1)]))
    profile()

    # Ten short packets follow profile 3 back to back, so they wait while the
    # core drains it. The last ones move the tolerance, the disparity window
    # and the principal column, which every point of profile 4 depends on.
    case.extend("a", config.packet({"LAST_ROW": 5}))
    case.extend("a", config.packet())
    for registers in ({"TOLERANCE": 16}, {"DISP_MIN": 20 * PX, "DISP_MAX": 900 * PX},
                      {"GAIN": 0x8000}, {"KX": 0xA000}, {"TOLERANCE": 12},
                      {"DISP_MIN": 30 * PX}, {"TOLERANCE": 20, "CX": 1500 * PX},
                      {"CX": 1800 * PX}):
        case.extend("a", config.packet(registers))
    profile(4, 0)

    # Seven empty packets and a stray register beat with tlast make eight
    # one-beat runs, the only way to have eight waiting in the eight-beat
    # configuration FIFO. The stray beat must wait for the core, which
    # discards it before profile 5 and sets that profile's discarded flag.
    for _ in range(7):
        case.extend("a", config.packet())
    stray = m.config_beat(m.ADDRESS["TOLERANCE"], 1, 1)
    config.engine.config_beat(stray[0], stray[2])
    case.extend("a", [stray])
    profile(4, 0)
    return case


def config_mid():
    rng = random.Random(505)
    case = Case("config_mid")
    config = Config()
    case.extend("a", config.packet(offset_geometry(), standard_grids(rng)))
    reload_grids = {camera: smooth_grid(rng, 80, -8, 7) for camera in m.CAMERAS}
    reload = m.packet([(m.GRID_BASE[camera] + n, word)
                       for camera, words in reload_grids.items()
                       for n, word in enumerate(words)])

    scene = Scene(config, rng)
    scene.fill(4)
    case.add_scene(scene)

    scene = Scene(config, rng)
    scene.fill(4)
    beats_a = scene.beats("a")
    half = len(beats_a) // 2
    while beats_a[half - 1][2] == 0:
        half += 1
    # The reload is sent twice so that camera A stops long enough for its
    # delay to run empty, while camera C is far enough ahead to release the
    # row that A has not sent yet.
    case.extend("a", beats_a[:half] + reload * 2 + beats_a[half:])
    for camera, position in (("b", 20), ("c", 70)):
        beats = scene.beats(camera)
        while beats[position - 1][2] == 0:
            position += 1
        extra = [m.config_beat(0, 0), m.config_beat(m.ADDRESS["TOLERANCE"], 1, 1)]
        case.extend(camera, beats[:position] + extra + beats[position:])

    case.extend("a", config.packet(grids=reload_grids))
    scene = Scene(config, rng)
    scene.fill(4)
    case.add_scene(scene)
    return case


def backpressure():
    case, _, _ = basic_case("backpressure", 606, 2, 3, 1)
    case.control[READY_PATTERN] = 2
    return case


def malformed():
    rng = random.Random(707)
    case = Case("malformed")
    config = Config()
    case.extend("a", config.packet(offset_geometry(), standard_grids(rng)))

    def scene(per_row=3):
        built = Scene(config, rng)
        built.fill(per_row)
        return built

    def rows_by_tag(beats):
        grouped = {}
        for beat in beats:
            grouped.setdefault(beat[1] & 0xFFF, []).append(beat)
        return grouped

    # an eight-peak row of true points on A and B, then a one-beat row at the
    # same row of the next profile, whose C rows still confirm the old slots
    first = scene()
    for camera in m.CAMERAS:
        for s in range(7, 14):
            first.sensor[camera][s] = [x for x in first.sensor[camera][s]
                                       if not rectified_on(first, camera, x, s, 10)]
        first.rectified[camera][10] = []
    while len(first.rectified["a"][10]) < 8:
        first.point(rng.randint(300, 3600) * PX, 10, rng.randint(30, 400) * PX)
    rows_a = rows_by_tag(first.beats("a"))
    beats_a = []
    for tag in sorted(rows_a):
        # A rows 40 and 41 swapped
        if tag == 40:
            continue
        beats_a += rows_a[tag]
        if tag == 41:
            beats_a += rows_a[40]
    case.extend("a", beats_a)
    beats_b = first.beats("b")
    position = sum(1 for beat in beats_b if (beat[1] & 0xFFF) < 20)
    beats_b.insert(position, m.config_beat(m.ADDRESS["KZ"], 5, 1))
    case.extend("b", beats_b)
    # C row 30 missing
    case.extend("c", [beat for beat in first.beats("c") if beat[1] & 0xFFF != 30])

    second = Scene(config, rng)
    for camera in ("a", "b"):
        second.noise(camera, 2)
        second.sensor[camera][10] = sorted(first.sensor[camera][10])[:2]
    second.sensor["c"] = [list(peaks) for peaks in first.sensor["c"]]
    beats_a = []
    for tag, beats in sorted(rows_by_tag(second.beats("a")).items()):
        if tag == 25:
            # three beats on one row
            slots = [(1000 + 40 * n) * PX for n in range(12)]
            beats = [(m.pack_slots(slots[0:4]), m.tuser(m.ROW, 25), 0),
                     (m.pack_slots(slots[4:8]), m.tuser(m.ROW, 25), 0),
                     (m.pack_slots(slots[8:12]), m.tuser(m.ROW, 25), 1)]
        beats_a += beats
    case.extend("a", beats_a)
    beats_b = []
    for tag, beats in sorted(rows_by_tag(second.beats("b")).items()):
        beats_b += beats
        if tag == 30:
            # row tag past LAST_ROW
            beats_b += m.row_beats(100, [2000 * PX])
    case.extend("b", beats_b)
    case.extend("c", second.beats("c"))

    third = scene()
    case.extend("a", third.beats("a"))
    case.extend("b", third.beats("b"))
    # C profile closes early at row 50
    beats_c = [beat for beat in third.beats("c") if beat[1] & 0xFFF <= 50]
    beats_c = [(tdata, m.tuser(m.LAST, 50) if tuser & 0xFFF == 50 else tuser, tlast)
               for tdata, tuser, tlast in beats_c]
    case.extend("c", beats_c)

    # a B row beat between profiles
    case.extend("b", m.row_beats(7, [1500 * PX]))
    fourth = scene()
    case.add_scene(fourth)
    return case


def rectify():
    rng = random.Random(808)
    case = Case("rectify")
    config = Config()
    step = [-48, -48, -32, -32, -16, -16, 0, 0, 16, 16, 32, 32, 48, 48]
    grids = {
        "a": column_grid(rng, 30, step + [64, 64]),
        "b": column_grid(rng, 30, list(reversed(step)) + [0, 0]),
        "c": column_grid(rng, 30, step[7:] + step[:7] + [0, 0]),
    }
    case.extend("a", config.packet(midpoint_geometry(), grids))
    for profile in range(3):
        scene = Scene(config, rng)
        scene.fill(4, disparity=(30, 300), columns=(300, 3400))
        if profile == 1:
            overflow_and_range(scene, rng)
        case.add_scene(scene)
    return case


def overflow_and_range(scene, rng):
    """A ninth peak on an A rectified row, and one A peak with row offset +4."""
    target = 20
    # cell 6 has a row offset of 0 and cell 4 one of -1
    row = [6 * 4096 + rng.randint(0, 4000) for _ in range(8)]
    scene.sensor["a"][target] = sorted(set(row))
    scene.sensor["a"][target + 1] = sorted(set(scene.sensor["a"][target + 1][:7]
                                               + [4 * 4096 + 2000]))
    scene.sensor["a"][40] = sorted(scene.sensor["a"][40][:7] + [15 * 4096 + 1000])


def reset_peak():
    rng = random.Random(909)
    case = Case("reset_peak")
    config = Config()
    grids = standard_grids(rng)
    # grid column 0 of camera C pulls 2.5 pixels left, so a peak at the
    # left edge leaves the sensor and sets flag range
    for n in (0, 16):
        grids["c"][n] = m.grid_word(-40, 0)
    case.extend("a", config.packet(offset_geometry(), grids))
    for _ in range(2):
        scene = Scene(config, rng)
        scene.fill(3)
        for camera in m.CAMERAS:
            scene.noise(camera, 1)
        case.add_scene(scene)
    starts = {camera: case.mark(camera) for camera in m.CAMERAS}
    for profile in range(2):
        scene = Scene(config, rng)
        scene.fill(3)
        for camera in m.CAMERAS:
            scene.noise(camera, 1)
        if profile == 0:
            range_peak(scene, "c", range(40, 60))
        case.add_scene(scene)
    second = first_row_beats(case.beats["a"])[1]
    resume_a = starts["a"] - 4
    profile_3_beats = first_row_beats(case.beats["a"])[3] - starts["a"]
    case.control[RESET_KIND] = PEAK_RESET
    case.control[RESET_POINT] = (second + starts["a"]) // 2
    case.control[RESUME_A] = resume_a
    case.control[RESUME_B] = starts["b"]
    case.control[RESUME_C] = starts["c"]
    case.control[READY_PATTERN] = 3
    case.control[RESET_LENGTH] = 4

    # The output stalls 12 camera A beats before the first reset, so the
    # first aborted end record takes the last entry of the output queue and
    # the second waits. The second reset comes once camera C has finished
    # profile 3 with its range flag, and the third 18 camera A beats later,
    # after the core has opened profile 3 again but before camera C reaches
    # that flag. The third aborted end record can then carry no camera flags.
    case.control[STALL_START] = case.control[RESET_POINT] - 12
    case.control[SECOND_RESET] = 4 + profile_3_beats * 7 // 8
    case.control[THIRD_RESET] = 18
    case.control[ABORT_FLAGS] = 0
    case.control[ABORT_GLOBAL] = m.ABORTED
    engine = m.Engine()
    engine.run(case.beats["a"][:second], [], [])
    engine.reset_peak(profile_open=True)
    case.expected = engine.run(case.beats["a"][resume_a:], case.beats["b"][starts["b"]:],
                               case.beats["c"][starts["c"]:])
    return case


def range_peak(scene, camera, rows):
    """A peak at the left edge whose corrected column is negative, on the first row that takes one."""
    grid = scene.grids[camera]
    for s in rows:
        for x in range(16):
            if len(scene.sensor[camera][s]) < 8 and x not in scene.sensor[camera][s] \
                    and m.correct(grid, x, s) is None:
                scene.sensor[camera][s].append(x)
                return
    raise ValueError("no column out of range on the given rows")


def reset_core():
    return core_reset_case("reset_core", 1010, 4)


def reset_core_long():
    """A core reset long enough for the upper end of the tready bound."""
    return core_reset_case("reset_core_long", 1717, 18)


def core_reset_case(name, seed, length):
    case, config, rng = basic_case(name, seed, 2, 3, 1)
    setup = first_row_beats(case.beats["a"])[0]
    resume_a = case.mark("a")
    case.extend("a", case.beats["a"][:setup])
    starts = {camera: case.mark(camera) for camera in m.CAMERAS}
    for _ in range(2):
        scene = Scene(config, rng)
        scene.fill(3)
        for camera in m.CAMERAS:
            scene.noise(camera, 1)
        case.add_scene(scene)
    second = first_row_beats(case.beats["a"])[1]
    case.control[RESET_KIND] = CORE_RESET
    case.control[RESET_POINT] = (second + resume_a) // 2
    case.control[RESUME_A] = resume_a
    case.control[RESUME_B] = starts["b"]
    case.control[RESUME_C] = starts["c"]
    case.control[RESET_LENGTH] = length
    case.expected = m.run(case.beats["a"][resume_a:], case.beats["b"][starts["b"]:],
                          case.beats["c"][starts["c"]:])
    return case


def first_row_beats(beats):
    """Indices of the beats that open a profile."""
    return [index for index, beat in enumerate(beats) if (beat[1] >> 12) == m.FIRST
            and (index == 0 or beats[index - 1][2] == 1)]


def cut_packet():
    rng = random.Random(1111)
    case = Case("cut_packet")
    config = Config()
    cut = m.packet([(m.GRID_BASE["a"] + n, word)
                    for n, word in enumerate(smooth_grid(rng, 40, -8, 7))])
    case.extend("a", cut)
    resume = 200
    case.extend("a", config.packet(offset_geometry(), standard_grids(rng)))
    scene = Scene(config, rng)
    scene.fill(4)
    for camera in m.CAMERAS:
        scene.noise(camera, 1)
    case.add_scene(scene)
    case.control[RESET_KIND] = PEAK_RESET
    case.control[RESET_POINT] = resume
    case.control[RESUME_A] = resume
    case.control[RESET_LENGTH] = 4
    engine = m.Engine()
    engine.run(case.beats["a"][:resume], [], [])
    engine.reset_peak()
    case.expected = engine.run(case.beats["a"][resume:], case.beats["b"], case.beats["c"])
    return case


def random_traffic():
    rng = random.Random(1212)
    case = Case("random")
    config = Config()

    def random_registers():
        registers = offset_geometry()
        registers.update({
            "TOLERANCE": rng.randint(8, 64),
            "DISP_MIN": rng.randint(-50, 40) * PX,
            "DISP_MAX": rng.randint(500, 1500) * PX,
            "HX1": rng.randint(-0x1000, 0x1000),
            "HY2": rng.randint(0x4000, 0xC000),
            "HZ0": rng.randint(-0x20, 0x20),
            "HZ2": rng.randint(0, 0x200),
            "GAIN": rng.randint(-0x1FFFF, 0x1FFFF) & 0x3FFFF,
            "KZ": rng.randint(0x100000, 0xFFFFFF),
            "KX": rng.randint(-0x1FFFF, 0x1FFFF) & 0x3FFFF,
            "KY": rng.randint(-0x1FFFF, 0x1FFFF) & 0x3FFFF,
            "CX": rng.randint(0, 0xFFFF),
            "CY": rng.randint(0, 64 * PX),
        })
        return registers

    grids = {camera: smooth_grid(rng, 60, -20, 20) for camera in m.CAMERAS}
    case.extend("a", config.packet(random_registers(), grids))
    for profile in range(3):
        if profile == 2:
            # the largest depth scale with negative disparities saturates Z, X and Y
            registers = random_registers()
            registers.update({"KZ": 0xFFFFFF, "DISP_MIN": -60 * PX})
            case.extend("a", config.packet(registers))
        scene = Scene(config, rng)
        for r in range(LAST + 1):
            for _ in range(rng.choice([0, 1, 2, 3, 5, 8])):
                scene.point(rng.randint(100, 3900) * PX, r, rng.randint(-60, 1200) * PX)
        for camera in m.CAMERAS:
            scene.noise(camera, rng.choice([0, 1, 2]), low=0, high=4095)
        case.add_scene(scene)
    case.control[READY_PATTERN] = 1
    case.control[INPUT_GAPS] = 1

    # A clk_peak reset half-way through camera A's second profile, while
    # pt_tready toggles and the first profile's records leave. Every source
    # then starts again from its first beat, so the records after the aborted
    # end record are the same whichever profile the core had open.
    first = first_row_beats(case.beats["a"])
    case.control[RESET_KIND] = PEAK_RESET
    case.control[RESET_POINT] = (first[1] + first[2]) // 2
    case.control[RESET_LENGTH] = 4
    case.control[ABORT_FLAGS] = 0xC0C0C0
    case.control[ABORT_GLOBAL] = m.ABORTED
    engine = m.Engine()
    engine.run(case.beats["a"][:first[0]], [], [])
    engine.reset_peak(profile_open=True)
    case.expected = engine.run(case.beats["a"], case.beats["b"], case.beats["c"])
    return case


# saturated residual and tolerance

SATURATING = 0xFFFF
SATURATED_LAST = 199


def flat_grids():
    return {camera: [0] * 256 for camera in m.CAMERAS}


def directed_point(scene, registers, r, u, d, offset):
    """A and B peaks of one pair on row r, and a C peak offset from its prediction."""
    xc, _, rc = m.reproject(registers, u, r, d)
    c = xc + offset
    assert rc == r and 0 <= c <= 0xFFFE and 0 <= u - d <= 0xFFFE
    scene.add("a", r, u, r, u)
    scene.add("b", r, u - d, r, u - d)
    scene.add("c", rc, c, rc, c)


def ordinary_rows(scene, registers, rng, rows):
    """One to three points per row, each C peak within 20 of its prediction."""
    for r in rows:
        columns = rng.sample(range(600, 3400, 700), rng.randint(1, 3))
        for column in sorted(columns):
            directed_point(scene, registers, r, column * PX + rng.randint(0, 15),
                           rng.randint(30, 300) * PX, rng.randint(-20, 20))


def saturated_scene(config, rng, last, items):
    """A profile of ordinary points, with the given (row, offset) items alone on their rows."""
    registers = config.registers
    scene = Scene(config, rng, last=last, ordered=True)
    item_rows = {row for row, _ in items}
    ordinary_rows(scene, registers, rng, [r for r in range(last + 1)
                                          if r not in item_rows and rng.random() < 0.5])
    for row, offset in items:
        directed_point(scene, registers, row, 2000 * PX + rng.randint(0, 15),
                       rng.randint(30, 300) * PX, offset)
    return scene


def profile_records(config, scene):
    engine = copy.deepcopy(config.engine)
    return engine.profile({camera: scene.rows(camera) for camera in m.CAMERAS},
                          {camera: 0 for camera in m.CAMERAS}, scene.last)


def saturated():
    rng = random.Random(1313)
    case = Case("saturated")
    config = Config()
    registers = midpoint_geometry()
    registers["TOLERANCE"] = SATURATING
    case.extend("a", config.packet(registers, flat_grids()))

    # Residual 4094 from an error of exactly 4094, then 4093, then the clamp
    # of larger errors on the last point of a profile. The last profile takes
    # a tolerance of 4093, so a C peak 4094 away matches nothing.
    plans = [
        [(20, 4094)],
        [(10, -4093), (30, 4093)],
        [(40, 4095), (LAST, -9000)],
        [(12, 4093), (50, -4094)],
    ]
    for index, items in enumerate(plans):
        if index == 3:
            case.extend("a", config.packet({"TOLERANCE": 4093}))
        scene = saturated_scene(config, rng, LAST, items)
        records = profile_records(config, scene)
        assert m.saturated(records) == (index in (0, 2))
        case.add_scene(scene)
    case.control[READY_PATTERN] = 1
    case.control[INPUT_GAPS] = 1
    return case


def saturated_abort():
    rng = random.Random(1414)
    case = Case("saturated_abort")
    config = Config()
    registers = midpoint_geometry()
    registers.update({"TOLERANCE": SATURATING, "LAST_ROW": SATURATED_LAST})
    case.extend("a", config.packet(registers, flat_grids()))
    setup = case.mark("a")

    # The reset comes after camera A's row 149, which delay A takes only once
    # row 85 has left it, so the point of row 8 is in the output queue well
    # before the abort.
    reset_row = 150
    scene = saturated_scene(config, rng, SATURATED_LAST, [(8, 4094)])
    case.add_scene(scene)
    reset_point = setup + sum(1 for beat in scene.beats("a") if beat[1] & 0xFFF < reset_row)

    resume_a = case.mark("a")
    case.extend("a", config.packet({"LAST_ROW": LAST}))
    starts = {camera: case.mark(camera) for camera in m.CAMERAS}
    for items in ([(10, 4093)], [(LAST, 4094)]):
        case.add_scene(saturated_scene(config, rng, LAST, items))

    case.control[RESET_KIND] = PEAK_RESET
    case.control[RESET_POINT] = reset_point
    case.control[RESUME_A] = resume_a
    case.control[RESUME_B] = starts["b"]
    case.control[RESUME_C] = starts["c"]
    case.control[RESET_LENGTH] = 4
    case.control[ABORT_GLOBAL] = m.ABORTED | m.SATURATED
    engine = m.Engine()
    engine.run(case.beats["a"][:setup], [], [])
    engine.reset_peak(profile_open=True)
    case.expected = engine.run(case.beats["a"][resume_a:], case.beats["b"][starts["b"]:],
                               case.beats["c"][starts["c"]:])
    return case


def saturated_reset():
    rng = random.Random(1515)
    case = Case("saturated_reset")
    config = Config()
    registers = midpoint_geometry()
    registers.update({"TOLERANCE": SATURATING, "LAST_ROW": SATURATED_LAST})
    setup = config.packet(registers, flat_grids())
    case.extend("a", setup)

    # as in saturated_abort, the flag is set long before the reset
    reset_row = 150
    scene = saturated_scene(config, rng, SATURATED_LAST, [(8, 4094)])
    case.add_scene(scene)
    reset_point = len(setup) + sum(1 for beat in scene.beats("a") if beat[1] & 0xFFF < reset_row)

    resume_a = case.mark("a")
    case.extend("a", setup)
    starts = {camera: case.mark(camera) for camera in m.CAMERAS}
    for items in ([(10, 4093)], [(100, 4094)]):
        case.add_scene(saturated_scene(config, rng, SATURATED_LAST, items))

    case.control[RESET_KIND] = CORE_RESET
    case.control[RESET_POINT] = reset_point
    case.control[RESUME_A] = resume_a
    case.control[RESUME_B] = starts["b"]
    case.control[RESUME_C] = starts["c"]
    case.control[RESET_LENGTH] = 4
    case.expected = m.run(case.beats["a"][resume_a:], case.beats["b"][starts["b"]:],
                          case.beats["c"][starts["c"]:])
    return case


# camera flags of an aborted end record

ABORT_LAST = 250
# Camera A's sensor row m is taken at its port only once row m - 66 has left
# delay A, after the C rows up to m - 9 were written, which needs every A and
# B rectified row up to m - 73 verified. The core has then corrected every
# sensor row up to m - 73 of every camera.
ABORT_LAG = 73


def packed_flags(flags):
    return flags["a"] | flags["b"] << 8 | flags["c"] << 16


def sent_rows(scene, rows):
    return {camera: scene.rows(camera)[:rows] for camera in m.CAMERAS}


def abort_mid_profile():
    case = Case("abort_mid_profile")
    config = Config()

    # The row offset falls from three rows at sensor row 0 toward 0 at sensor
    # row 256, so rectified rows 48, 132 and 217 each take two sensor rows,
    # and grid column 0 pulls peaks 12.5 pixels left.
    grid = [m.grid_word(-200 if n % 16 == 0 else 0, 48 if n < 16 else 0) for n in range(32)]
    registers = {"LAST_ROW": ABORT_LAST, "TOLERANCE": 100}
    case.extend("a", config.packet(registers, {camera: grid for camera in m.CAMERAS}))
    setup = case.mark("a")

    def profile(last):
        scene = Scene(config, None, last=last, ordered=True)
        for s in range(last + 1):
            columns = [6000 + 7000 * k + s % 50 for k in range(8)]
            if s == 5:
                columns[7] = 10
            scene.sensor["a"][s] = list(columns)
            scene.sensor["b"][s] = [x - 300 if x != 10 else x for x in columns]
            scene.sensor["c"][s] = list(columns)
        return scene

    # The reset comes once camera A has sent rows up to 232, just after the
    # point records of rectified row 160 have been taken.
    reset_row = 232
    scene = profile(ABORT_LAST)
    case.add_scene(scene)
    reset_point = setup + 2 * (reset_row + 1)

    resume_a = case.mark("a")
    case.extend("a", config.packet({"LAST_ROW": LAST}))
    starts = {camera: case.mark(camera) for camera in m.CAMERAS}
    case.add_scene(profile(LAST))

    grids = config.grids
    case.control[RESET_KIND] = PEAK_RESET
    case.control[RESET_POINT] = reset_point
    case.control[RESUME_A] = resume_a
    case.control[RESUME_B] = starts["b"]
    case.control[RESUME_C] = starts["c"]
    case.control[RESET_LENGTH] = 3
    case.control[ABORT_FLAGS] = packed_flags(m.collected_flags(grids, [sent_rows(scene, ABORT_LAST + 1)],
                                                               ABORT_LAST))
    case.control[ABORT_REQUIRED] = packed_flags(m.collected_flags(
        grids, [sent_rows(scene, reset_row - ABORT_LAG + 1)], ABORT_LAST))
    case.control[ABORT_GLOBAL] = m.ABORTED
    assert case.control[ABORT_REQUIRED] == 0xC0C0C0
    engine = m.Engine()
    engine.run(case.beats["a"][:setup], [], [])
    engine.reset_peak(profile_open=True)
    case.expected = engine.run(case.beats["a"][resume_a:], case.beats["b"][starts["b"]:],
                               case.beats["c"][starts["c"]:])
    return case


def abort_end_taken():
    rng = random.Random(1919)
    case = Case("abort_end_taken")
    config = Config()

    # Grid column 0 of cameras A and C pulls peaks 12.5 pixels left, and grid
    # column 15 of camera B moves peaks up one row.
    left = [m.grid_word(-200 if n % 16 == 0 else 0, 0) for n in range(32)]
    up = [m.grid_word(0, -16 if n % 16 == 15 else 0) for n in range(32)]
    grids = {"a": left, "b": up, "c": left}
    case.extend("a", config.packet({"LAST_ROW": LAST}, grids))
    registers = config.registers
    setup = case.mark("a")

    def points(scene, rows, per_row):
        for r in rows:
            for k in range(per_row):
                directed_point(scene, registers, r, 9000 + 5000 * k + rng.randint(0, 15),
                               rng.randint(30, 300) * PX, rng.randint(-20, 20))

    # Range on camera A at row 5 and on camera C at row 7, and a ninth B
    # peak on rectified row 20 from sensor row 21. Only the last rows have
    # points, so with pt_tready low the pipeline stalls once the rectifiers
    # have taken the profile's end and still hold its last rows.
    scene = Scene(config, rng, ordered=True)
    scene.sensor["a"][5].append(10)
    scene.sensor["c"][7].append(10)
    scene.sensor["b"][20] = [14 * 4096 + 200 * n for n in range(8)]
    scene.sensor["b"][21] = [15 * 4096 + 1000]
    points(scene, range(56, LAST + 1), 8)
    case.add_scene(scene)

    resume = {camera: case.mark(camera) for camera in m.CAMERAS}
    scenes = [scene]
    for _ in range(2):
        following = Scene(config, rng, ordered=True)
        points(following, range(LAST + 1), 2)
        case.add_scene(following)
        scenes.append(following)
    # Camera A then takes rows 0 to 6 of profile 3, one beat each, before
    # the stall reaches it, and the reset follows the last of them.
    reset_point = first_row_beats(case.beats["a"])[2] + 7

    case.control[RESET_KIND] = PEAK_RESET
    case.control[RESET_POINT] = reset_point
    case.control[RESUME_A] = resume["a"]
    case.control[RESUME_B] = resume["b"]
    case.control[RESUME_C] = resume["c"]
    case.control[READY_PATTERN] = 3
    case.control[STALL_START] = 0
    case.control[RESET_LENGTH] = 4
    # Profiles 2 and 3 may be open in the core too, and carry no flag.
    grids = config.grids
    case.control[ABORT_FLAGS] = packed_flags(m.collected_flags(
        grids, [sent_rows(profile, LAST + 1) for profile in scenes], LAST))
    case.control[ABORT_REQUIRED] = packed_flags(m.collected_flags(grids, [sent_rows(scene, LAST + 1)], LAST))
    assert case.control[ABORT_FLAGS] == case.control[ABORT_REQUIRED] == 0x804080
    case.control[ABORT_GLOBAL] = m.ABORTED
    engine = m.Engine()
    engine.run(case.beats["a"][:setup], [], [])
    engine.reset_peak(profile_open=True)
    case.expected = engine.run(case.beats["a"][resume["a"]:], case.beats["b"][resume["b"]:],
                               case.beats["c"][resume["c"]:])
    return case


def tolerance_geometry():
    """An odd HX0, so that the low bits of u reach the x numerator."""
    registers = midpoint_geometry()
    registers.update({"HX0": 0x102001, "DISP_MIN": 16, "DISP_MAX": 1000 * PX, "TOLERANCE": 24})
    return registers


def rounding_pairs(registers, rows):
    """For each row, a pair (r, u, d) whose predicted column moves by one when HX3 gains bit 0.

    Such a pair's x numerator lies within 16 of a multiple of 2^14, and the
    product with the reciprocal within one step of a column.
    """
    moved = dict(registers, HX3=registers["HX3"] | 1)
    candidates = ((u, d) for block in range(2, 14)
                  for u in range(block * 4096 - 16, block * 4096)
                  for d in range(30 * PX, 30 * PX + 256))
    for r in rows:
        for u, d in candidates:
            if m.reproject(registers, u, r, d)[0] != m.reproject(moved, u, r, d)[0]:
                yield r, u, d
                break


def tolerance():
    rng = random.Random(1616)
    case = Case("tolerance")
    config = Config()
    case.extend("a", config.packet(tolerance_geometry(), flat_grids()))
    registers = config.registers
    limit = registers["TOLERANCE"]
    assert registers["HX3"] & 1 == 0

    # Rows 0 to 31 hold one pair each, in slot 0 and so in lane 0 whenever
    # LANES divides 64, with its prediction at a step of the column. Its C
    # peak lies exactly at the tolerance, below the prediction on even rows
    # and above it on odd rows.
    scene = Scene(config, rng, ordered=True)
    for r, u, d in rounding_pairs(registers, range(32)):
        directed_point(scene, registers, r, u, d, -limit if r % 2 == 0 else limit)

    # Rows 32 to 63 put pairs into both lanes: slot 1 of B follows a B peak
    # right of the A peak, whose negative disparity gives no pair. Their C
    # peaks lie at the tolerance or one beyond it, on either side.
    offsets = [limit, -limit, limit + 1, -(limit + 1)]
    for r in range(32, LAST + 1):
        u = rng.randint(600, 3400) * PX
        if r % 2 == 1:
            scene.add("b", r, u + 100 * PX, r, u + 100 * PX)
        directed_point(scene, registers, r, u, rng.randint(30, 300) * PX, offsets[(r // 2) % 4])
    case.add_scene(scene)

    # the same rows once more, with every C peak one step further out
    for camera in m.CAMERAS:
        case.extend(camera, farther(scene, registers, camera))
    return case


def farther(scene, registers, camera):
    """Beats of scene with each C peak one step further from its prediction."""
    if camera != "c":
        return scene.beats(camera)
    rows = [[] for _ in range(scene.last + 1)]
    for r in range(scene.last + 1):
        for c in scene.rows("c")[r]:
            predictions = [m.reproject(registers, u, r, u - v)[0]
                           for u in scene.rows("a")[r] for v in scene.rows("b")[r]
                           if registers["DISP_MIN"] <= u - v <= registers["DISP_MAX"]]
            xc = min(predictions, key=lambda x: abs(x - c))
            rows[r].append(c + (1 if c >= xc else -1))
    return m.profile_beats(rows, scene.last)


# latency on an idle engine

LATENCY_REACH = 63
LATENCY_GRID_LAST = 316


def latency_profile(name, seed, last, pause):
    """One profile in which camera C stops before its last row.

    The last C row completes C rows last - 3 to last, and the write of the
    first of them releases A and B sensor row last - 60, which completes
    rectified row last - 63. The pause lets the engine finish every row
    before it, so that this row crosses an idle engine. The rows that
    complete it carry no peak, and the row itself has a point in A slot 0.
    The grids keep the zeros of the reset, so no packet loads them.
    """
    rng = random.Random(seed)
    case = Case(name)
    config = Config()
    registers = midpoint_geometry()
    registers["LAST_ROW"] = last
    case.extend("a", config.packet(registers))
    registers = config.registers
    measured = last - LATENCY_REACH
    completing = {measured + m.ROW_OFFSET_MAX, last}

    scene = Scene(config, rng, last=last, ordered=True)
    rows = [r for r in range(0, last + 1, 5) if r not in completing] + [measured]
    ordinary_rows(scene, registers, rng, sorted(set(rows)))
    case.add_scene(scene)

    case.control[PAUSE_POINT] = next(index for index, beat in enumerate(case.beats["c"])
                                     if beat[1] & 0xFFF == last)
    case.control[PAUSE_LENGTH] = pause
    case.control[MEASURED_LAST_ROW] = last
    return case


def latency():
    return latency_profile("latency", 1717, LAST, 300)


def latency_grid():
    # Sensor row 256 is the first of grid row 1, so ingress B crosses into
    # the next grid row on the row that completes the measured one.
    return latency_profile("latency_grid", 1818, LATENCY_GRID_LAST, 1000)


BUILDERS = [workload, mixed, conflicts, boundaries, config_mid, backpressure, malformed,
            rectify, reset_peak, reset_core, cut_packet, random_traffic,
            saturated, saturated_abort, saturated_reset, tolerance, reset_core_long,
            latency, latency_grid, abort_mid_profile, abort_end_taken]


def main(names):
    for builder in BUILDERS:
        case = builder()
        if names and case.name not in names:
            continue
        case.write()


if __name__ == "__main__":
    main(sys.argv[1:])
