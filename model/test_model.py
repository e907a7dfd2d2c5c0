import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tce_model as m


def short_profile_packet(*writes):
    return m.packet([(m.ADDRESS["LAST_ROW"], 63)] + list(writes))


def empty_rows(count=64):
    return [[] for _ in range(count)]


def fields(tdata):
    def field(low, width, is_signed=True):
        value = (tdata >> low) & ((1 << width) - 1)
        return m.signed(value, width) if is_signed else value
    return {"x": field(0, 24), "y": field(24, 24), "z": field(48, 24),
            "residual": field(72, 12, False), "row": field(84, 12, False)}


def end_fields(tdata):
    return {"a": tdata & 0xFF, "b": (tdata >> 8) & 0xFF, "c": (tdata >> 16) & 0xFF,
            "global": (tdata >> 24) & 0xFF, "revision": (tdata >> 32) & 0xFF,
            "zero": (tdata >> 40) & 0xFF, "count": (tdata >> 48) & 0xFFFFFF,
            "residual": (tdata >> 72) & 0xFFF, "last": (tdata >> 84) & 0xFFF}


def test_identity_reprojection():
    registers = m.reset_registers()
    for u, r, w in [(0, 0, 16), (16000, 5, 1600), (0xFFFE, 2047, -700), (1234, 63, 16383)]:
        xc, yc, rc = m.reproject(registers, u, r, w)
        assert xc == u
        assert yc == r * 16
        assert rc == r


def test_identity_profile():
    rows_a = empty_rows()
    rows_b = empty_rows()
    rows_c = empty_rows()
    rows_a[5] = [16000]
    rows_b[5] = [14400]
    rows_c[5] = [16000]
    records = m.run(short_profile_packet() + m.profile_beats(rows_a, 63),
                    m.profile_beats(rows_b, 63), m.profile_beats(rows_c, 63))
    assert len(records) == 2
    point, tlast = records[0]
    assert tlast == 0
    assert fields(point) == {"x": 20476, "y": 102, "z": 5242, "residual": 0, "row": 5}
    end, tlast = records[1]
    assert tlast == 1
    assert end_fields(end) == {"a": 0, "b": 0, "c": 0, "global": 0, "revision": 1,
                               "zero": 0, "count": 1, "residual": 0xFFF, "last": 63}


def test_bilinear_rounding():
    grid = [0] * 256
    grid[0] = m.grid_word(1, 0)
    assert m.interpolate(grid, 0, 0x0800, 0) == 1
    assert m.interpolate(grid, 0, 0x0801, 0) == 0
    grid[0] = m.grid_word(-1, 0)
    assert m.interpolate(grid, 0, 0x0800, 0) == 0
    assert m.interpolate(grid, 0, 0x07FF, 0) == -1


def test_row_offset_and_range():
    grid = [m.grid_word(0, 40)] * 256
    assert m.correct(grid, 0x1000, 10) == (0x1000, 3)
    grid = [m.grid_word(0, 56)] * 256
    assert m.correct(grid, 0x1000, 10) is None
    grid = [m.grid_word(0, -56)] * 256
    assert m.correct(grid, 0x1000, 10) == (0x1000, -3)
    grid = [m.grid_word(2, 0)] * 256
    assert m.correct(grid, 0xFFFC, 0) == (0xFFFE, 0)
    assert m.correct(grid, 0xFFFD, 0) is None


def test_reciprocal_limits():
    assert m.reciprocal(1 << 15) == 1 << 18
    assert m.reciprocal((1 << 17) - 1) == 65536
    registers = m.reset_registers()
    registers["HZ3"] = ((1 << 15) << 8) // 16
    assert m.reproject(registers, 100, 0, 16) is not None
    registers["HZ3"] = ((1 << 15) << 8) // 16 - 1
    assert m.reproject(registers, 100, 0, 16) is None
    registers["HZ3"] = ((1 << 17) << 8) // 16
    assert m.reproject(registers, 100, 0, 16) is None


def test_divider_limits():
    registers = m.reset_registers()
    registers["KZ"] = (1 << 24) - 1
    assert m.inverse_disparity(16) == 1 << 23
    assert m.triangulate(registers, 0, 0, 0, 0, 0, 0)[2] == (1 << 23) - 1
    assert m.triangulate(registers, 0, 0, -5000, 0, 0, 0)[2] == (1 << 23) - 1
    assert m.inverse_disparity(65535) == 2048
    registers["KZ"] = 1 << 20
    assert m.triangulate(registers, 0, 0, 70000, 0, 0, 0)[2] == (2048 << 20) >> 24


def test_sat24():
    assert m.sat24(1 << 23) == (1 << 23) - 1
    assert m.sat24((1 << 23) - 1) == (1 << 23) - 1
    assert m.sat24(-(1 << 23)) == -(1 << 23)
    assert m.sat24(-(1 << 23) - 1) == -(1 << 23)
    registers = m.reset_registers()
    registers["KZ"] = (1 << 24) - 1
    x, y, z, residual = m.triangulate(registers, 0xFFFE, 4095, 16, 0, 0, 5000)
    assert (x, y, z, residual) == ((1 << 23) - 1, (1 << 23) - 1, (1 << 23) - 1, 4094)


def test_gap_fill():
    beats = m.row_beats(0, [100], m.FIRST) + m.row_beats(1, [200]) + m.row_beats(4, [300])
    stream = m.StreamInput("b", beats + m.row_beats(63, [], m.LAST))
    rows = stream.profile(63)
    assert len(rows) == 64
    assert rows[2] == [m.EMPTY] * 8 and rows[3] == [m.EMPTY] * 8
    assert rows[4][0] == 300
    assert stream.flags == m.GAP


def test_three_beat_row():
    beats = m.row_beats(0, [], m.FIRST)
    beats += [(m.pack_slots([1, 2, 3, 4]), m.tuser(m.ROW, 1), 0),
              (m.pack_slots([5, 6, 7, 8]), m.tuser(m.ROW, 1), 0),
              (m.pack_slots([9, 10, 11, 12]), m.tuser(m.ROW, 1), 1)]
    beats += m.row_beats(2, [13])
    stream = m.StreamInput("a", beats + m.row_beats(63, [], m.LAST))
    rows = stream.profile(63)
    assert rows[1] == [1, 2, 3, 4, 5, 6, 7, 8]
    assert rows[2][0] == 13
    assert stream.flags == m.EXTRA | m.GAP


def test_last_row_clamp_and_short():
    engine = m.Engine()
    rows = empty_rows(51)
    beats_a = m.packet([(m.ADDRESS["LAST_ROW"], 10)]) + m.profile_beats(rows, 50)
    records = engine.run(beats_a, m.profile_beats(empty_rows(), 63),
                         m.profile_beats(empty_rows(), 63))
    end = end_fields(records[-1][0])
    assert end["last"] == 63
    assert end["a"] == m.SHORT and end["b"] == 0


def test_config_packets():
    engine = m.Engine()
    engine.config_beat(m.config_beat(0, 0)[0], 0)
    engine.config_beat(m.config_beat(m.ADDRESS["TOLERANCE"], 0x12345)[0], 0)
    engine.reset_peak()
    assert engine.registers["TOLERANCE"] == 0x2345
    assert engine.cfg_incomplete
    engine.config_beat(m.config_beat(m.ADDRESS["DISP_MIN"], 0x1FFFF)[0], 0)
    engine.config_beat(m.config_beat(m.ADDRESS["DISP_MAX"], 7)[0], 1)
    assert engine.discarded and engine.registers["DISP_MIN"] == 16
    engine.config_beat(m.config_beat(0, 0)[0], 1)
    assert not engine.cfg_incomplete
    engine.config_beat(m.config_beat(0, 0)[0], 0)
    engine.config_beat(m.config_beat(m.ADDRESS["DISP_MIN"], 0x1FFFF)[0], 1)
    assert engine.registers["DISP_MIN"] == -1


def test_malformed_c_row_and_config_on_b():
    rows_a = empty_rows()
    rows_b = empty_rows()
    rows_c = empty_rows()
    rows_a[30] = [16000]
    rows_b[30] = [14400]
    rows_c[30] = [16000]
    beats_c = [beat for beat in m.profile_beats(rows_c, 63) if beat[1] & 0xFFF != 30]
    beats_b = m.profile_beats(rows_b, 63)
    beats_b.insert(10, m.config_beat(m.ADDRESS["TOLERANCE"], 0))
    records = m.run(short_profile_packet() + m.profile_beats(rows_a, 63), beats_b, beats_c)
    assert len(records) == 1
    end = end_fields(records[0][0])
    assert (end["a"], end["b"], end["c"], end["count"]) == (0, m.CONFIG_DROPPED, m.GAP, 0)


def test_saturated_flag():
    def profile(offset):
        rows_a = empty_rows()
        rows_b = empty_rows()
        rows_c = empty_rows()
        rows_a[5] = [16000]
        rows_b[5] = [14400]
        rows_c[5] = [16000 + offset]
        return (m.profile_beats(rows_a, 63), m.profile_beats(rows_b, 63),
                m.profile_beats(rows_c, 63))

    beats = {"a": short_profile_packet((m.ADDRESS["TOLERANCE"], 0xFFFF)), "b": [], "c": []}
    for offset in (4093, 4094, 0, 5000, -4094):
        for camera, profile_beats in zip("abc", profile(offset)):
            beats[camera] += profile_beats
    records = m.run(beats["a"], beats["b"], beats["c"])
    residuals = [fields(tdata)["residual"] for tdata, tlast in records if not tlast]
    assert residuals == [4093, 4094, 0, 4094, 4094]
    flags = [end_fields(tdata)["global"] for tdata, tlast in records if tlast]
    assert flags == [0, m.SATURATED, 0, m.SATURATED, m.SATURATED]
    assert m.saturated(records[2:4]) and not m.saturated(records[4:6])


def test_collected_flags():
    grids = {camera: [0] * 256 for camera in m.CAMERAS}
    for n in (0, 16):
        grids["a"][n] = m.grid_word(-200, 0)
    first = {camera: empty_rows() for camera in m.CAMERAS}
    first["a"][5] = [10]
    # grid column 15 of camera B has row offset -1, so sensor row 21 adds a
    # ninth peak to rectified row 20
    grids["b"] = [m.grid_word(0, -16 if n % 16 == 15 else 0) for n in range(256)]
    second = {camera: empty_rows() for camera in m.CAMERAS}
    second["b"][20] = [1000 + 100 * n for n in range(8)]
    second["b"][21] = [15 * 4096 + 1000]
    assert m.collected_flags(grids, [first], 63) == {"a": m.RANGE, "b": 0, "c": 0}
    assert m.collected_flags(grids, [{camera: rows[:5] for camera, rows in first.items()}], 63) \
        == {"a": 0, "b": 0, "c": 0}
    assert m.collected_flags(grids, [first, second], 63) == {"a": m.RANGE, "b": m.OVERFLOW, "c": 0}


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    for test in TESTS:
        test()
        print("pass", test.__name__)
