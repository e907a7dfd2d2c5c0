"""Bit-exact reference model of the Huetel-TCE correspondence engine.

The model is untimed. Profiles are lined up across the cameras as the profile
barrier lines them up, so configuration taken between two profiles applies to
the next one.
"""

EMPTY = 0xFFFF

ROW = 0
FIRST = 1
LAST = 2
CONFIG = 3

CAMERAS = ("a", "b", "c")

# camera flags
GAP = 0x01
BACKWARD = 0x02
EXTRA = 0x04
CONFIG_DROPPED = 0x08
OUTSIDE = 0x10
SHORT = 0x20
OVERFLOW = 0x40
RANGE = 0x80

# global flags
ABORTED = 0x01
CFG_INCOMPLETE = 0x02
DISCARDED = 0x04
SATURATED = 0x08

REVISION = 0x01

LAST_ROW_MIN = 63
ROW_OFFSET_MAX = 3
WINDOW_BELOW = 191
WINDOW_ABOVE = 60
RESIDUAL_MAX = 4094
COUNT_MAX = (1 << 24) - 1

# address: (name, width, signed, reset value)
REGISTERS = {
    0x0001: ("LAST_ROW", 12, False, 2047),
    0x0002: ("DISP_MIN", 17, True, 16),
    0x0003: ("DISP_MAX", 17, True, 16383),
    0x0004: ("TOLERANCE", 16, False, 32),
    0x0010: ("HX0", 24, True, 0x100000),
    0x0011: ("HX1", 24, True, 0),
    0x0012: ("HX2", 24, True, 0),
    0x0013: ("HX3", 32, True, 0),
    0x0014: ("HY0", 24, True, 0),
    0x0015: ("HY1", 24, True, 0x100000),
    0x0016: ("HY2", 24, True, 0),
    0x0017: ("HY3", 32, True, 0),
    0x0018: ("HZ0", 24, True, 0),
    0x0019: ("HZ1", 24, True, 0),
    0x001A: ("HZ2", 24, True, 0),
    0x001B: ("HZ3", 32, True, 0x100000),
    0x0020: ("GAIN", 18, True, 0),
    0x0021: ("KZ", 24, False, 0x100000),
    0x0022: ("KX", 18, True, 0x10000),
    0x0023: ("KY", 18, True, 0x10000),
    0x0024: ("CX", 16, False, 0),
    0x0025: ("CY", 16, False, 0),
}
ADDRESS = {name: address for address, (name, _, _, _) in REGISTERS.items()}
GRID_BASE = {"a": 0x1000, "b": 0x1100, "c": 0x1200}

# Readings where the specification leaves a choice. Each is applied in exactly
# one place below and named there.
#  1. Short is set only when rows were filled after the profile closed early.
#     A first-row beat that arrives while row LAST_ROW is open closes the
#     profile without the flag.
#  2. A last-row beat closes the profile when its row ends, so a two-beat last
#     row keeps its second beat.
#  3. A beat that is dropped leaves the open row open, so a later beat with
#     that row's tag still becomes its second beat.
#  4. A first-row beat with a tag above LAST_ROW opens the profile and is then
#     dropped with flag outside.
#  5. A header inside an open packet is an ignored register write and does
#     not restart the packet. While the core discards beats up to a tlast, a
#     header is discarded like any other beat.
#  6. An empty packet is a whole packet, so it clears cfg_incomplete.
#  7. A reset of clk_peak closes the core's packet and discard state.
#  8. Row beats dropped after a reset while the inputs wait for a first-row
#     beat are row beats between profiles and set flag outside.


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def reset_registers():
    return {name: reset for (name, _, _, reset) in REGISTERS.values()}


def last_row(registers):
    return max(LAST_ROW_MIN, registers["LAST_ROW"])


def node_fields(word):
    return signed(word, 16), signed(word >> 16, 16)


def interpolate(grid, field, x, s):
    gx = (x >> 12) & 15
    fx = x & 0xFFF
    gy = (s >> 8) & 15
    fy = s & 0xFF
    gx1 = min(gx + 1, 15)
    gy1 = min(gy + 1, 15)

    def node(row, col):
        return node_fields(grid[row * 16 + col])[field]

    top = node(gy, gx) * 4096 + (node(gy, gx1) - node(gy, gx)) * fx
    bottom = node(gy1, gx) * 4096 + (node(gy1, gx1) - node(gy1, gx)) * fx
    value = top * 256 + (bottom - top) * fy
    return (value + (1 << 19)) >> 20


def correct(grid, x, s):
    """Return (xr, k) for a peak, or None when the range check drops it."""
    dx = interpolate(grid, 0, x, s)
    dy = interpolate(grid, 1, x, s)
    xr = x + dx
    k = (dy + 8) >> 4
    if xr < 0 or xr > 0xFFFE or not -ROW_OFFSET_MAX <= k <= ROW_OFFSET_MAX:
        return None
    return xr, k


def reciprocal(den):
    return (1 << 33) // den


def reproject(registers, u, r, w):
    """Return (xc, yc, rc) for a pair, or None when it can have no match."""
    v = r * 16

    def numerator(prefix):
        return (registers[prefix + "0"] * u + registers[prefix + "1"] * v
                + registers[prefix + "2"] * w + registers[prefix + "3"] * 16)

    den = numerator("HZ") >> 8
    if not (1 << 15) <= den < (1 << 17):
        return None
    rec = reciprocal(den)
    nx = numerator("HX") >> 14
    ny = numerator("HY") >> 14
    limit = 1 << 23
    if not (-limit <= nx < limit and -limit <= ny < limit):
        return None
    xc = (nx * rec) >> 23
    yc = (ny * rec) >> 23
    rc = (yc + 8) >> 4
    return xc, yc, rc


def inverse_disparity(dr):
    return (1 << 27) // dr


def triangulate(registers, u, r, d, xm, xc, e):
    """Return (X, Y, Z, residual) of a survivor."""
    t = xm - xc
    dr = d + ((registers["GAIN"] * t) >> 16)
    dr = max(16, min(65535, dr))
    invd = inverse_disparity(dr)
    z = min((registers["KZ"] * invd) >> 24, (1 << 23) - 1)
    v = r * 16
    xn = ((u - registers["CX"]) * registers["KX"]) >> 16
    yn = ((v - registers["CY"]) * registers["KY"]) >> 16
    x = sat24((xn * z) >> 12)
    y = sat24((yn * z) >> 12)
    return x, y, z, min(e, RESIDUAL_MAX)


def point_record(x, y, z, residual, row):
    tdata = ((x & 0xFFFFFF) | (y & 0xFFFFFF) << 24 | (z & 0xFFFFFF) << 48
             | (residual & 0xFFF) << 72 | (row & 0xFFF) << 84)
    return tdata, 0


def end_record(camera_flags, global_flags, count, last):
    tdata = (camera_flags["a"] | camera_flags["b"] << 8
             | camera_flags["c"] << 16 | global_flags << 24 | REVISION << 32
             | min(count, COUNT_MAX) << 48 | 0xFFF << 72 | (last & 0xFFF) << 84)
    return tdata, 1


def saturated(records):
    """True when a point record among records carries the saturated residual."""
    return any(not tlast and (tdata >> 72) & 0xFFF == RESIDUAL_MAX for tdata, tlast in records)


def beat_slots(tdata):
    return [(tdata >> (16 * slot)) & 0xFFFF for slot in range(4)]


def match(registers, c_slots, xc):
    """Best C slot for a prediction: (e, xm), or None."""
    best = None
    for c in c_slots:
        if c == EMPTY:
            continue
        e = abs(c - xc)
        if e <= registers["TOLERANCE"] and (best is None or e < best[0]):
            best = (e, c)
    return best


def verify_row(registers, r, a_slots, b_slots, rectified_c, last):
    """Points of one rectified row in output order."""
    points = []
    for i in range(8):
        survivor = None
        for j in range(8):
            u = a_slots[i]
            if u == EMPTY or b_slots[j] == EMPTY:
                continue
            d = u - b_slots[j]
            if not registers["DISP_MIN"] <= d <= registers["DISP_MAX"]:
                continue
            projection = reproject(registers, u, r, d)
            if projection is None:
                continue
            xc, _, rc = projection
            if not (r - WINDOW_BELOW <= rc <= r + WINDOW_ABOVE and 0 <= rc <= last):
                continue
            best = match(registers, rectified_c[rc], xc)
            if best is None:
                continue
            if survivor is None or best[0] < survivor[0]:
                survivor = (best[0], best[1], xc, d)
        if survivor is not None:
            e, xm, xc, d = survivor
            x, y, z, residual = triangulate(registers, a_slots[i], r, d, xm, xc, e)
            points.append(point_record(x, y, z, residual, r))
    return points


def rectify(grid, sensor_rows, last):
    """File corrected peaks under rectified rows: (rows, flags)."""
    rows = [[] for _ in range(last + 1)]
    flags = 0
    for s, slots in enumerate(sensor_rows):
        for x in slots:
            if x == EMPTY:
                continue
            corrected = correct(grid, x, s)
            if corrected is None:
                flags |= RANGE
                continue
            xr, k = corrected
            r = s + k
            if not 0 <= r <= last:
                continue
            if len(rows[r]) == 8:
                flags |= OVERFLOW
                continue
            rows[r].append(xr)
    return [row + [EMPTY] * (8 - len(row)) for row in rows], flags


def collected_flags(grids, profiles, last):
    """Camera flags of an aborted end record.

    profiles holds, for every profile that the reset finds open in the core,
    the sensor rows of each camera that the core has corrected. Only the core
    flags are collected, and one aborted end record carries those of every
    such profile.
    """
    flags = {camera: 0 for camera in CAMERAS}
    for sensor in profiles:
        for camera in CAMERAS:
            flags[camera] |= rectify(grids[camera], sensor[camera], last)[1]
    return flags


class StreamInput:
    """Row checks of one camera, in the order of its beats."""

    def __init__(self, camera, beats):
        self.camera = camera
        self.beats = list(beats)
        self.index = 0
        self.flags = 0

    def head(self):
        return self.beats[self.index] if self.index < len(self.beats) else None

    def wait_for_first(self, engine):
        """Take beats between profiles. True once a first-row beat waits."""
        while True:
            beat = self.head()
            if beat is None:
                return False
            tdata, tuser, tlast = beat
            kind = (tuser >> 12) & 3
            if kind == FIRST:
                return True
            self.index += 1
            if kind == CONFIG and self.camera == "a":
                engine.config_beat(tdata, tlast)
            elif kind == CONFIG:
                self.flags |= CONFIG_DROPPED
            else:
                self.flags |= OUTSIDE

    def profile(self, last):
        """Normalized sensor rows of one profile, or None if input runs out."""
        rows = []
        open_tag = None
        open_ended = True
        last_marked = False
        first = True

        def fill(upto):
            while len(rows) <= upto:
                rows.append([EMPTY] * 8)

        def close_after_row():
            # reading 1 and 2
            if open_tag == last or last_marked:
                if open_tag < last:
                    self.flags |= SHORT
                fill(last)
                return True
            return False

        while True:
            beat = self.head()
            if beat is None:
                return None
            tdata, tuser, tlast = beat
            kind = (tuser >> 12) & 3
            tag = tuser & 0xFFF
            slots = beat_slots(tdata)

            if first:
                kind = ROW
                first = False
            elif kind == CONFIG:
                self.flags |= CONFIG_DROPPED
                self.index += 1
                continue
            elif not open_ended and tag == open_tag:
                rows[open_tag][4:8] = slots
                open_ended = True
                self.index += 1
                if close_after_row():
                    break
                continue
            elif kind == FIRST:
                # reading 1: the beat is left to wait at the barrier
                if len(rows) <= last:
                    self.flags |= SHORT
                fill(last)
                break

            self.index += 1
            if open_tag is not None and tag == open_tag:
                self.flags |= EXTRA
                continue
            if tag < len(rows):
                self.flags |= BACKWARD
                continue
            if tag > last:
                # reading 3 and 4
                self.flags |= OUTSIDE
                continue
            if tag > len(rows):
                self.flags |= GAP
                fill(tag - 1)
            rows.append(slots + [EMPTY] * 4)
            open_tag = tag
            open_ended = bool(tlast)
            last_marked = kind == LAST
            if open_ended and close_after_row():
                break
        return rows


class Engine:
    """Configuration, flags and profiles of the engine across calls of run()."""

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.registers = reset_registers()
        self.grids = {camera: [0] * 256 for camera in CAMERAS}
        self.in_packet = False
        self.discarding = False
        self.cfg_incomplete = False
        self.discarded = False
        self.pending = {camera: 0 for camera in CAMERAS}

    def reset_peak(self, profile_open=False):
        # reading 7
        if self.in_packet:
            self.cfg_incomplete = True
        self.in_packet = False
        self.discarding = False
        self.pending = {camera: 0 for camera in CAMERAS}
        if profile_open:
            self.discarded = False

    def write(self, address, value):
        if address in REGISTERS:
            name, width, is_signed, _ = REGISTERS[address]
            value &= (1 << width) - 1
            self.registers[name] = signed(value, width) if is_signed else value
            return
        for camera, base in GRID_BASE.items():
            if base <= address < base + 256:
                self.grids[camera][address - base] = value & 0xFFFFFFFF

    def config_beat(self, tdata, tlast):
        address = (tdata >> 32) & 0xFFFF
        value = tdata & 0xFFFFFFFF
        # reading 5 and 6
        if self.discarding:
            self.discarding = not tlast
        elif self.in_packet:
            if address != 0:
                self.write(address, value)
            if tlast:
                self.in_packet = False
                self.cfg_incomplete = False
        elif address == 0:
            self.in_packet = not tlast
            if tlast:
                self.cfg_incomplete = False
        else:
            self.discarded = True
            self.discarding = not tlast

    def run(self, beats_a, beats_b, beats_c):
        """Output records of every profile that the three streams complete.

        A profile that the input leaves open gives no record, and the stream
        state is not kept after the call.
        """
        inputs = {"a": StreamInput("a", beats_a), "b": StreamInput("b", beats_b),
                  "c": StreamInput("c", beats_c)}
        for camera in CAMERAS:
            inputs[camera].flags = self.pending[camera]
        records = []
        while True:
            ready = [inputs[camera].wait_for_first(self) for camera in CAMERAS]
            if not all(ready):
                break
            last = last_row(self.registers)
            sensor = {}
            for camera in CAMERAS:
                sensor[camera] = inputs[camera].profile(last)
            if any(rows is None for rows in sensor.values()):
                break
            records.extend(self.profile(sensor, {c: inputs[c].flags for c in CAMERAS}, last))
            for camera in CAMERAS:
                inputs[camera].flags = 0
        for camera in CAMERAS:
            self.pending[camera] = inputs[camera].flags
        return records

    def profile(self, sensor, flags, last):
        rectified = {}
        for camera in CAMERAS:
            rectified[camera], core_flags = rectify(self.grids[camera], sensor[camera], last)
            flags[camera] |= core_flags
        records = []
        for r in range(last + 1):
            records.extend(verify_row(self.registers, r, rectified["a"][r],
                                      rectified["b"][r], rectified["c"], last))
        global_flags = ((CFG_INCOMPLETE if self.cfg_incomplete else 0)
                        | (DISCARDED if self.discarded else 0)
                        | (SATURATED if saturated(records) else 0))
        self.discarded = False
        records.append(end_record(flags, global_flags, len(records), last))
        return records


def run(beats_a, beats_b, beats_c):
    return Engine().run(beats_a, beats_b, beats_c)


# beat builders

def tuser(kind, row=0):
    return (kind & 3) << 12 | (row & 0xFFF)


def pack_slots(slots):
    tdata = 0
    for slot, x in enumerate(slots):
        tdata |= (x & 0xFFFF) << (16 * slot)
    return tdata


def row_beats(row, peaks, kind=ROW):
    """One or two beats for a sensor row with up to eight peaks."""
    peaks = list(peaks)
    first = peaks[:4] + [EMPTY] * (4 - len(peaks[:4]))
    if len(peaks) <= 4:
        return [(pack_slots(first), tuser(kind, row), 1)]
    second = peaks[4:8] + [EMPTY] * (8 - len(peaks[:8]))
    return [(pack_slots(first), tuser(kind, row), 0),
            (pack_slots(second), tuser(kind, row), 1)]


def config_beat(address, value, tlast=0):
    return ((address & 0xFFFF) << 32 | (value & 0xFFFFFFFF), tuser(CONFIG), tlast)


def packet(writes):
    """Header and register beats; the last beat carries tlast."""
    beats = [config_beat(0, 0)] + [config_beat(address, value) for address, value in writes]
    tdata, user, _ = beats[-1]
    beats[-1] = (tdata, user, 1)
    return beats


def profile_beats(rows, last):
    """Beats of a well-formed profile from a list of per-row peak lists."""
    beats = []
    for s, peaks in enumerate(rows):
        kind = FIRST if s == 0 else LAST if s == last else ROW
        beats.extend(row_beats(s, peaks, kind))
    return beats


def grid_word(dx, dy):
    return (dy & 0xFFFF) << 16 | (dx & 0xFFFF)
