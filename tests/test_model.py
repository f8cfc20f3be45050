# ============================================================================
# test_model.py : known-answer checks of the reference model
# ============================================================================

import math
import sys
from collections import Counter
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import caf_model as caf  # noqa: E402

# Error of R(x) against x / sqrt(2), per unit of |x|
R_SLOPE = 1 / math.sqrt(2) - 181 / 256

# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------


def test_rhu_edges():
    assert caf.rhu(1, 1) == 1
    assert caf.rhu(-1, 1) == 0
    assert caf.rhu(-3, 1) == -1
    assert caf.rhu(-2, 1) == -1
    assert caf.rhu(7, 4) == 0
    assert caf.rhu(8, 4) == 1
    assert caf.rhu(-8, 4) == 0
    assert caf.rhu(-9, 4) == -1
    assert caf.rhu(262136, 7) == 2048
    assert caf.rhu(-262144, 7) == -2048
    for x in range(-300, 300):
        assert caf.rhu(x, 3) == math.floor(x / 8 + 0.5)


def test_sat_edges():
    stats = Counter()
    assert caf.sat(2047, 12, stats, "y12") == 2047
    assert caf.sat(2048, 12, stats, "y12") == 2047
    assert caf.sat(-2048, 12, stats, "y12") == -2048
    assert caf.sat(-2049, 12, stats, "y12") == -2048
    assert stats == Counter(y12_pos=1, y12_neg=1)
    assert caf.sat_unsigned(65536, 16) == 65535
    assert caf.sat_unsigned(65535, 16) == 65535


def test_ring_value_edges():
    assert caf.ring_value((2039, -2048)) == (127, -128)
    assert caf.ring_value((2040, 2047)) == (127, 127)
    assert caf.ring_value((8, 7)) == (1, 0)
    assert caf.ring_value((-8, -9)) == (0, -1)

# ----------------------------------------------------------------------------
# Filter and transform
# ----------------------------------------------------------------------------


def test_default_coefficients_follow_the_prototype():
    for j, h in enumerate(caf.DEFAULT_COEFS):
        window = 0.5 - 0.5 * math.cos(2 * math.pi * (j + 0.5) / 32)
        x = (j - 15.5) / 8
        sinc = math.sin(math.pi * x) / (math.pi * x)
        assert h == round(16384 * window * sinc), j


def test_polyphase_against_dot_products():
    rng = np.random.default_rng(1)
    coefs = [int(c) for c in rng.integers(-32768, 32768, 32)]
    for _ in range(50):
        history = [tuple(int(p) for p in s) for s in rng.integers(-512, 512, (32, 2))]
        v = caf.polyphase(history, coefs)
        s = np.array(history, dtype=np.int64)
        for k in range(8):
            total = np.dot(np.array(coefs[k::8], dtype=np.int64), s[k::8])
            expected = [min(max(math.floor(t / 512 + 0.5), -32768), 32767) for t in total]
            assert list(v[k]) == expected


def test_transform_against_fft():
    rng = np.random.default_rng(2)
    vectors = [rng.integers(-32768, 32768, (8, 2)) for _ in range(200)]
    vectors.append(np.full((8, 2), -32768))
    vectors.append(np.tile([[32767, -32768]], (8, 1)))
    for raw in vectors:
        v = [tuple(int(p) for p in row) for row in raw]
        x = caf.transform8(v)
        z = raw[:, 0] + 1j * raw[:, 1]
        reference = 8 * np.fft.ifft(z)
        b1 = raw[1] - raw[5]
        b3 = raw[3] - raw[7]
        bound = 2 * (0.5 + R_SLOPE * max(abs(b1[0]) + abs(b1[1]), abs(b3[0]) + abs(b3[1])))
        for c in range(8):
            error = max(abs(x[c][0] - reference[c].real), abs(x[c][1] - reference[c].imag))
            if c % 2 == 0:
                assert error < 1e-6, c
            else:
                assert error <= bound + 1e-6, c
            assert max(abs(x[c][0]), abs(x[c][1])) < 1 << 19


def test_tone_lands_in_its_channel():
    n = np.arange(256)
    for c in range(8):
        tone = 300 * np.exp(2j * np.pi * c / 8 * n + 0.3j)
        samples = [(int(round(t.real)), int(round(t.imag))) for t in tone]
        frames = caf.channelize(caf.accept_all(samples))
        power = [y[0] ** 2 + y[1] ** 2 for y in frames[-1].bins]
        assert power.index(max(power)) == c
        assert max(power) > 100 * sorted(power)[-2]


def test_dc_gain_of_the_default_set():
    frames = caf.channelize(caf.accept_all([(100, -100)] * 64))
    v = [math.floor(100 * sum(caf.DEFAULT_COEFS[k::8]) / 512 + 0.5) for k in range(8)]
    expected = math.floor(sum(v) / 128 + 0.5)
    assert expected == 203
    assert frames[-1].bins[0] == (expected, -expected)

    # The branch gains differ slightly, so DC leaks into channels 1 and 7.
    leak = 8 * np.fft.ifft(np.array(v) * (1 - 1j)) / 128
    for c in range(1, 8):
        assert abs(frames[-1].bins[c][0] - leak[c].real) <= 1
        assert abs(frames[-1].bins[c][1] - leak[c].imag) <= 1

# ----------------------------------------------------------------------------
# Sample numbering and sync
# ----------------------------------------------------------------------------


def alternate(count, sync_cycle, a_phase=0, b_phase=1, start=0):
    cycles = []
    for t in range(count):
        a = (t % 2 == a_phase)
        b = (t % 2 == b_phase)
        cycles.append((t == sync_cycle, a, (start + t, -t), b, (-t, start + t)))
    return cycles


def test_sync_defines_sample_zero_of_each_path():
    result = caf.ingress(alternate(41, 10))
    assert result.synced and not result.sync_miss and not result.overrun
    a, b = result.paths
    assert (a[0].cycle, a[0].number, a[0].sample) == (10, 0, (10, -10))
    assert (b[0].cycle, b[0].number) == (11, 0)
    assert [item.number for item in a] == list(range(16))
    assert len(b) == 15
    assert result.sample_count == 16


def test_samples_before_the_first_sync_are_ignored():
    result = caf.ingress(alternate(12, 6))
    assert all(item.cycle >= 6 for path in result.paths for item in path)


def test_path_without_valid_misses_the_sync():
    cycles = [(t == 4, t % 2 == 0, (1, 1), t >= 8, (2, 2)) for t in range(20)]
    result = caf.ingress(cycles)
    assert result.sync_miss and not result.synced
    assert result.paths[1] == []
    assert len(result.paths[0]) == 8


def test_valid_in_the_next_cycle_is_an_overrun():
    cycles = [(t == 0, True, (t, 0), t % 2 == 0, (0, 0)) for t in range(8)]
    result = caf.ingress(cycles)
    assert result.overrun
    assert [item.cycle for item in result.paths[0]] == [0, 2, 4, 6]


def test_resync_discards_the_partial_frame_and_keeps_history():
    rng = np.random.default_rng(3)
    samples = [tuple(int(p) for p in s) for s in rng.integers(-512, 512, (40, 2))]
    cycles = []
    for t in range(80):
        valid = t % 2 == 0
        sample = samples[t // 2] if valid else (0, 0)
        cycles.append((t in (0, 40), valid, sample, valid, sample))
    result = caf.ingress(cycles)
    a = result.paths[0]
    assert [item.epoch for item in a].count(0) == 20
    assert a[20].epoch == 1 and a[20].number == 0

    frames = caf.channelize(a)
    assert [(f.epoch, f.number) for f in frames] == [(0, 0), (0, 1), (1, 0), (1, 1)]
    history = list(reversed(samples[:28]))
    history += [(0, 0)] * (32 - len(history))
    assert frames[2].bins == caf.channelize_frame(history, caf.DEFAULT_COEFS)

# ----------------------------------------------------------------------------
# Ring words and capture
# ----------------------------------------------------------------------------


def test_ring_word_layout():
    assert caf.interleave([0, 0xFFFF, 0, 0]) == 0x2222_2222_2222_2222
    assert caf.interleave([0x0001, 0, 0, 0x8000]) == (1 << 0) | (1 << 63)
    assert caf.channel_word((-128, 1)) == 0x8001
    bins = [(16 * c, -16 * c) for c in range(8)]
    low, high = caf.ring_words(bins)
    for c in range(8):
        word = low if c < 4 else high
        assert caf.channel_value(caf.deinterleave(word, c % 4)) == (c, -c)


def test_capture_start_frames():
    assert caf.start_frames(10, 32) == (10, 10)
    assert caf.start_frames(10, 640) == (10, 618)
    assert caf.start_frames(10, 31) == (11, 10)
    assert caf.start_frames(10, 0) == (42, 10)

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------


def constant_rings(a_value, b_value):
    word = caf.interleave([caf.channel_word(a_value)] * 4)
    other = caf.interleave([caf.channel_word(b_value)] * 4)
    return ([word] * 192, [word] * 192), ([other] * 255, [other] * 255)


def test_lane_metric_known_values():
    rings_a, rings_b = constant_rings((-128, -128), (-128, -128))
    stats = Counter()
    assert caf.lane_metric(rings_a, rings_b, 0, 0, stats) == 12 * 65535
    assert stats["m16"] == 12

    rings_a, rings_b = constant_rings((127, 127), (127, 127))
    assert caf.lane_metric(rings_a, rings_b, 5, -32) == 12 * 64516

    # p = (3 + 1j)(2 + 1j)* = 7 + 1j, C = 112 + 16j, M = 112 + 8
    rings_a, rings_b = constant_rings((3, 1), (2, 1))
    assert caf.lane_metric(rings_a, rings_b, 2, 31) == 12 * caf.rhu(120, 3)


def test_lane_metric_against_complex_sums():
    rng = np.random.default_rng(4)
    a = rng.integers(-128, 128, (192, 2))
    b = rng.integers(-128, 128, (255, 2))
    a_complex = a[:, 0] + 1j * a[:, 1]
    b_complex = b[:, 0] + 1j * b[:, 1]
    for lag in (-32, -1, 0, 17, 31):
        products = a_complex * np.conj(b_complex[lag + 32:lag + 224])
        metric = 0
        for k in range(12):
            c = products[16 * k:16 * k + 16].sum()
            big = max(abs(c.real), abs(c.imag))
            small = min(abs(c.real), abs(c.imag))
            metric += min(math.floor((big + math.floor((small + 1) / 2)) / 8 + 0.5), 65535)
        model = caf.lane_metrics((a[:, 0], a[:, 1]), (b[:, 0], b[:, 1]), [lag])[0]
        assert model == metric, lag


def test_lanes_do_not_change_the_metrics():
    rng = np.random.default_rng(5)
    values = rng.integers(-128, 128, (447, 8, 2))
    rings = []
    for start, count in ((0, 192), (192, 255)):
        low = [caf.interleave([caf.channel_word(tuple(values[start + n, c])) for c in range(4)]) for n in range(count)]
        high = [caf.interleave([caf.channel_word(tuple(values[start + n, c])) for c in range(4, 8)]) for n in range(count)]
        rings.append((low, high))
    tables = {}
    for lanes in (3, 4, 5):
        groups = caf.search(rings[0], rings[1], lanes)
        assert len(groups) == 8 * math.ceil(64 / lanes)
        last = groups[-1]
        assert last.last and last.base + sum(last.mask) == 64
        assert all(last.data[j] is None for j, valid in enumerate(last.mask) if not valid)
        tables[lanes] = caf.metric_table(groups)
    assert tables[3] == tables[4] == tables[5]
    assert tables[3][2][40] == caf.lane_metric(rings[0], rings[1], 2, 8)


def test_lags_above_31_are_refused():
    rings_a, rings_b = constant_rings((1, 1), (1, 1))
    with pytest.raises(ValueError):
        caf.lane_metric(rings_a, rings_b, 0, 32)
    with pytest.raises(ValueError):
        caf.lane_metric(rings_a, rings_b, 0, -33)

# ----------------------------------------------------------------------------
# CFAR and records
# ----------------------------------------------------------------------------


def test_cfar_edge_rule_on_a_ramp():
    rising = [100 + 10 * i for i in range(64)]
    # Inside, 256 * m equals 16 * sum exactly, so scale 1.0 detects nothing there.
    assert caf.cfar(rising, 16) == list(range(54, 64))
    assert caf.cfar(rising, 15) == list(range(10, 64))
    falling = list(reversed(rising))
    assert caf.cfar(falling, 16) == list(range(0, 10))


def test_cfar_reference_cells():
    metrics = [0] * 64
    metrics[20] = 1000
    for cell in (13, 14, 15, 16, 17, 18, 19, 21, 22, 23, 24, 25, 26, 27):
        assert 256 * metrics[cell] <= 16 * caf.reference_sum(metrics, cell)
    assert caf.reference_sum(metrics, 10) == 1000
    assert caf.reference_sum(metrics, 30) == 1000
    assert caf.reference_sum(metrics, 9) == 0
    assert caf.reference_sum(metrics, 31) == 0
    assert caf.cfar(metrics, 255) == [20]

    metrics = [0] * 64
    metrics[12] = 1000
    metrics[51] = 3000
    assert caf.reference_sum(metrics, 2) == 2000
    assert caf.reference_sum(metrics, 9) == 2000
    assert caf.reference_sum(metrics, 10) == 0
    assert caf.reference_sum(metrics, 61) == 6000
    assert caf.reference_sum(metrics, 54) == 6000
    assert caf.reference_sum(metrics, 53) == 0


def test_cfar_comparison_is_exact():
    metrics = [16] * 64
    metrics[30] = 26
    assert 30 not in caf.cfar(metrics, 26)
    metrics[30] = 27
    assert 30 in caf.cfar(metrics, 26)
    assert caf.cfar([0] * 64, 0) == []
    assert caf.cfar([1] * 64, 0) == list(range(64))


def test_record_packing():
    record = caf.pack_record(0x12345678, 5, -3, 0xABCDE)
    assert record == 0x12345678_BE8ABCDE
    assert caf.unpack_record(record) == {"time": 0x12345678, "channel": 5, "lag": -3, "zero": 0, "metric": 0xABCDE}
    assert caf.pack_record(8 * 3, 0, -32, 0) == 0x00000018_10000000
    assert caf.pack_record(0, 7, 31, 0xFFFFF) == 0x00000000_EF8FFFFF


def test_records_in_channel_then_lag_order():
    table = [[0] * 64 for _ in range(8)]
    table[6][40] = 500
    table[1][63] = 700
    table[1][0] = 900
    found = [caf.unpack_record(r) for r in caf.records(80, table, 26)]
    assert [(r["channel"], r["lag"], r["metric"], r["time"]) for r in found] == [
        (1, -32, 900, 80), (1, 31, 700, 80), (6, 8, 500, 80)]


def test_list_keeps_the_first_256():
    kept, dropped = caf.list_queue(list(range(300)))
    assert kept == list(range(256)) and dropped == 44

# ----------------------------------------------------------------------------
# Replay
# ----------------------------------------------------------------------------


def labelled_rings():
    def words(path, count):
        low = []
        high = []
        for n in range(count):
            values = [caf.channel_word((16 * path + c, n % 128)) for c in range(8)]
            low.append(caf.interleave(values[:4]))
            high.append(caf.interleave(values[4:]))
        return low, high
    return words(0, 192), words(1, 255)


def test_replay_neighbours_of_channels_0_and_7():
    rings_a, rings_b = labelled_rings()
    for channel, lag, order in ((0, 5, (7, 0, 1)), (7, -32, (6, 7, 0))):
        beats = caf.replay(rings_a, rings_b, channel, lag)
        assert len(beats) == 384
        assert [beat[0] for beat in beats] == [0] * 383 + [1]
        for index, (last, path, data) in enumerate(beats):
            n = index // 2
            assert path == index % 2
            word = n if path == 0 else n + lag + 32
            for slot, c in enumerate(order):
                assert (data >> (16 * slot)) & 0xFFFF == caf.channel_word((16 * path + c, word % 128))
    assert caf.pack_beat((1, 0, 0xABCD)) == (1 << 49) | 0xABCD
    assert caf.pack_beat((0, 1, 0xFFFF_FFFF_FFFF)) == 0x1_FFFF_FFFF_FFFF

# ----------------------------------------------------------------------------
# Dwell
# ----------------------------------------------------------------------------


def test_dwell_finds_a_delayed_copy():
    rng = np.random.default_rng(6)
    delay = 34
    lag = -6
    count = 8 * 300
    source = rng.integers(-300, 300, (count + 8 * (delay + lag), 2))
    path_a = [tuple(int(p) for p in s) for s in source[8 * (delay + lag):]]
    path_b = [tuple(int(p) for p in s) for s in source[:count]]
    frames_a = caf.frames_by_number(caf.channelize(caf.accept_all(path_a)))
    frames_b = caf.frames_by_number(caf.channelize(caf.accept_all(path_b)))
    result = caf.dwell(frames_a, frames_b, 5, delay, 26)
    assert result.timestamp == 40
    for channel in range(8):
        cells = result.metrics[channel]
        assert cells.index(max(cells)) == lag + 32
    found = {(caf.unpack_record(r)["channel"], caf.unpack_record(r)["lag"]) for r in result.records}
    assert {(c, lag) for c in range(8)} <= found
