# ============================================================================
# caf_model.py : bit-exact reference model of the CAF block
# ============================================================================

from collections import Counter
from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

FRAME = 8
CHANNELS = 8
TAPS = 32
A_WORDS = 192
B_WORDS = 255
LAG_MIN = -32
LAG_MAX = 31
LAGS = LAG_MAX - LAG_MIN + 1
BLOCK = 16
BLOCKS = A_WORDS // BLOCK
GUARD = 2
REFERENCE = 8
LIST_DEPTH = 256
REPLAY_BEATS = 2 * A_WORDS

DEFAULT_COEFS = (
    -1, -34, -152, -372, -650, -873, -866, -432,
    596, 2301, 4640, 7431, 10364, 13057, 15120, 16240,
    16240, 15120, 13057, 10364, 7431, 4640, 2301, 596,
    -432, -866, -873, -650, -372, -152, -34, -1,
)

# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------


def rhu(x, s):
    return (x + (1 << (s - 1))) >> s


def sat(x, n, stats=None, name=None):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    if x > high:
        if stats is not None:
            stats[name + "_pos"] += 1
        return high
    if x < low:
        if stats is not None:
            stats[name + "_neg"] += 1
        return low
    return x


def sat_unsigned(x, n):
    return min(max(x, 0), (1 << n) - 1)


def field_bits(x, n):
    return x & ((1 << n) - 1)


def signed(x, n):
    x = field_bits(x, n)
    return x - (1 << n) if x >> (n - 1) else x


def check_sample(sample):
    for part in sample:
        if not -512 <= part <= 511:
            raise ValueError(f"sample {sample} outside 10 bits")

# ----------------------------------------------------------------------------
# Ingress and sample numbering
# ----------------------------------------------------------------------------


@dataclass
class Accepted:
    sample: tuple
    epoch: int
    number: int
    cycle: int


@dataclass
class IngressResult:
    paths: tuple
    overrun: bool = False
    sync_miss: bool = False
    synced: bool = False
    sample_count: int = 0


def ingress(cycles):
    """Accepted samples of both paths from (sync, a_valid, a, b_valid, b) per cycle.

    Each sample carries its epoch, one per sync that the path caught, and
    its number in that epoch.
    """
    paths = ([], [])
    result = IngressResult(paths=paths)
    synced = [False, False]
    epoch = [-1, -1]
    number = [0, 0]
    last_accept = [None, None]
    window_end = [None, None]

    for t, (sync, *inputs) in enumerate(cycles):
        if sync:
            for p in (0, 1):
                window_end[p] = t + 1

        for p in (0, 1):
            valid = inputs[2 * p]
            sample = inputs[2 * p + 1]
            if valid and last_accept[p] == t - 1:
                result.overrun = True
                valid = False
            if valid:
                check_sample(sample)
                if window_end[p] is not None and t <= window_end[p]:
                    window_end[p] = None
                    synced[p] = True
                    epoch[p] += 1
                    number[p] = 0
                if synced[p]:
                    paths[p].append(Accepted(tuple(sample), epoch[p], number[p], t))
                    number[p] += 1
                    last_accept[p] = t
            if window_end[p] is not None and t >= window_end[p]:
                window_end[p] = None
                synced[p] = False
                result.sync_miss = True

    result.synced = synced[0] and synced[1]
    result.sample_count = field_bits(number[0], 32) if synced[0] else 0
    return result


def accept_all(samples):
    """Accepted stream of one path that caught a single sync at its first sample."""
    return [Accepted(tuple(s), 0, n, 2 * n) for n, s in enumerate(samples)]

# ----------------------------------------------------------------------------
# Polyphase filter and transform
# ----------------------------------------------------------------------------


def polyphase(history, coefs, stats=None):
    """Branch outputs v[0..7] from s[0..31], s[0] the frame's last sample."""
    v = []
    for k in range(FRAME):
        parts = []
        for c in (0, 1):
            total = sum(coefs[k + 8 * t] * history[k + 8 * t][c] for t in range(4))
            parts.append(sat(rhu(total, 9), 16, stats, "v16"))
        v.append(tuple(parts))
    return v


def round_181(x):
    return (181 * x + 128) >> 8


def times_j(z):
    return (-z[1], z[0])


def add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def sub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def transform8(v):
    a = [add(v[k], v[k + 4]) for k in range(4)]
    b = [sub(v[k], v[k + 4]) for k in range(4)]

    rotated = [
        b[0],
        (round_181(b[1][0] - b[1][1]), round_181(b[1][0] + b[1][1])),
        times_j(b[2]),
        (round_181(-b[3][0] - b[3][1]), round_181(b[3][0] - b[3][1])),
    ]

    c0 = add(a[0], a[2])
    c1 = add(a[1], a[3])
    d0 = sub(a[0], a[2])
    d1 = times_j(sub(a[1], a[3]))
    e0 = add(rotated[0], rotated[2])
    e1 = add(rotated[1], rotated[3])
    f0 = sub(rotated[0], rotated[2])
    f1 = times_j(sub(rotated[1], rotated[3]))

    x = [None] * CHANNELS
    x[0] = add(c0, c1)
    x[4] = sub(c0, c1)
    x[2] = add(d0, d1)
    x[6] = sub(d0, d1)
    x[1] = add(e0, e1)
    x[5] = sub(e0, e1)
    x[3] = add(f0, f1)
    x[7] = sub(f0, f1)
    return x


def channel_outputs(x, stats=None):
    return [tuple(sat(rhu(part, 7), 12, stats, "y12") for part in z) for z in x]


def channelize_frame(history, coefs, stats=None):
    return channel_outputs(transform8(polyphase(history, coefs, stats)), stats)


@dataclass
class Frame:
    epoch: int
    number: int
    bins: list


def channelize(accepted, coefs=DEFAULT_COEFS, stats=None):
    """Frames of one path from its accepted stream.

    The history runs across syncs and is zero before the first accepted
    sample.  A sync restarts the numbering, so a partial frame never
    completes but its samples stay in the history.
    """
    if len(coefs) != TAPS:
        raise ValueError("32 coefficients expected")
    for h in coefs:
        if not -32768 <= h <= 32767:
            raise ValueError(f"coefficient {h} outside 16 bits")

    frames = []
    history = [(0, 0)] * TAPS
    for item in accepted:
        check_sample(item.sample)
        history = [item.sample] + history[:-1]
        if item.number % FRAME == FRAME - 1:
            frames.append(Frame(item.epoch, item.number // FRAME,
                                channelize_frame(history, coefs, stats)))
    return frames


def frames_by_number(frames, epoch=None):
    """Frame bins keyed by frame number, for one epoch (the last by default)."""
    if epoch is None:
        epoch = frames[-1].epoch if frames else 0
    return {f.number: f.bins for f in frames if f.epoch == epoch}


def pack_bins(bins):
    """192-bit frame bus value, channel c at [24c+23:24c] as {I, Q}."""
    value = 0
    for c, (i, q) in enumerate(bins):
        value |= ((field_bits(i, 12) << 12) | field_bits(q, 12)) << (24 * c)
    return value

# ----------------------------------------------------------------------------
# Ring words
# ----------------------------------------------------------------------------


def ring_value(y, stats=None):
    return tuple(sat(rhu(part, 4), 8, stats, "r8") for part in y)


def channel_word(value):
    i, q = value
    return (field_bits(i, 8) << 8) | field_bits(q, 8)


def channel_value(word16):
    return (signed(word16 >> 8, 8), signed(word16, 8))


def interleave(words16):
    """Ring word from four 16-bit channel values, bit b of channel k at 4b + k."""
    word = 0
    for k, value in enumerate(words16):
        for b in range(16):
            word |= ((value >> b) & 1) << (4 * b + k)
    return word


def deinterleave(word, k):
    value = 0
    for b in range(16):
        value |= ((word >> (4 * b + k)) & 1) << b
    return value


def ring_words(bins, stats=None):
    """The two ring words (channels 0-3, channels 4-7) of one frame."""
    values = [channel_word(ring_value(y, stats)) for y in bins]
    return interleave(values[0:4]), interleave(values[4:8])


def ring_read(rings, time_index, channel):
    """The 16-bit value of one channel at one address of a path's two rings."""
    return deinterleave(rings[channel // 4][time_index], channel % 4)

# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------


def start_frames(base, delay):
    """Start frames (A, B) of a capture from base and D."""
    if delay >= 32:
        return base, base + delay - 32
    return base + 32 - delay, base


def capture(frames_a, frames_b, start_a, delay, stats=None):
    """Ring contents of both paths for A start frame mA0 and D.

    Returns ((a0, a1), (b0, b1)), each a list of 64-bit words by address.
    """
    if not 0 <= delay < 4096:
        raise ValueError("D is a 12-bit value")
    start_b = start_a + delay - 32
    if start_b < 0:
        raise ValueError("B would start before frame 0")

    rings_a = ([], [])
    for n in range(A_WORDS):
        words = ring_words(frames_a[start_a + n], stats)
        rings_a[0].append(words[0])
        rings_a[1].append(words[1])

    rings_b = ([], [])
    for j in range(B_WORDS):
        words = ring_words(frames_b[start_b + j], stats)
        rings_b[0].append(words[0])
        rings_b[1].append(words[1])
    return rings_a, rings_b

# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------


def channel_samples(rings, channel, length):
    values = [channel_value(ring_read(rings, n, channel)) for n in range(length)]
    array = np.array(values, dtype=np.int64)
    return array[:, 0], array[:, 1]


def lane_metrics(a, b, lags, stats=None):
    """Metrics of the given lags of one channel, from its A and B samples."""
    ar, ai = a
    br, bi = b
    result = []
    for lag in lags:
        if not LAG_MIN <= lag <= LAG_MAX:
            raise ValueError(f"lag {lag} outside -32..+31")
        offset = lag + 32
        wr = br[offset:offset + A_WORDS]
        wi = bi[offset:offset + A_WORDS]
        pr = ar * wr + ai * wi
        pi = ai * wr - ar * wi
        cr = np.abs(pr.reshape(BLOCKS, BLOCK).sum(axis=1))
        ci = np.abs(pi.reshape(BLOCKS, BLOCK).sum(axis=1))
        magnitude = np.maximum(cr, ci) + (np.minimum(cr, ci) + 1) // 2
        rounded = rhu(magnitude, 3)
        if stats is not None:
            stats["m16"] += int(np.count_nonzero(rounded > 0xFFFF))
        result.append(int(np.minimum(rounded, 0xFFFF).sum()))
    return result


def lane_metric(rings_a, rings_b, channel, lag, stats=None):
    a = channel_samples(rings_a, channel, A_WORDS)
    b = channel_samples(rings_b, channel, B_WORDS)
    return lane_metrics(a, b, [lag], stats)[0]


@dataclass
class MetricGroup:
    channel: int
    base: int
    mask: list
    data: list
    last: bool


def search(rings_a, rings_b, lanes, stats=None):
    """Metric groups in search order, as handed to the CFAR."""
    if lanes < 1:
        raise ValueError("LANES must be at least 1")
    groups = []
    for channel in range(CHANNELS):
        a = channel_samples(rings_a, channel, A_WORDS)
        b = channel_samples(rings_b, channel, B_WORDS)
        for base in range(0, LAGS, lanes):
            cells = [base + lane for lane in range(lanes)]
            mask = [cell < LAGS for cell in cells]
            lags = [cell + LAG_MIN for cell in cells if cell < LAGS]
            data = lane_metrics(a, b, lags, stats)
            data += [None] * (lanes - len(data))
            groups.append(MetricGroup(channel, base, mask, data, base + lanes >= LAGS))
    return groups


def metric_table(groups):
    """metrics[channel][cell] from the metric groups."""
    table = [[None] * LAGS for _ in range(CHANNELS)]
    for group in groups:
        for lane, valid in enumerate(group.mask):
            if valid:
                table[group.channel][group.base + lane] = group.data[lane]
    return table

# ----------------------------------------------------------------------------
# CFAR and records
# ----------------------------------------------------------------------------


def reference_sum(metrics, cell):
    left = sum(metrics[cell - GUARD - REFERENCE:cell - GUARD]) if cell >= GUARD + REFERENCE else None
    right_end = cell + GUARD + REFERENCE
    right = sum(metrics[cell + GUARD + 1:right_end + 1]) if right_end < LAGS else None
    if left is None:
        return 2 * right
    if right is None:
        return 2 * left
    return left + right


def cfar(metrics, scale):
    """Detected cells of one channel's 64 metrics, in lag order."""
    if not 0 <= scale <= 255:
        raise ValueError("SCALE is an 8-bit value")
    return [cell for cell in range(LAGS) if 256 * metrics[cell] > scale * reference_sum(metrics, cell)]


def pack_record(timestamp, channel, lag, metric):
    return (field_bits(timestamp, 32) << 32) | (channel << 29) | (field_bits(lag, 6) << 23) | field_bits(metric, 20)


def unpack_record(record):
    return {
        "time": record >> 32,
        "channel": (record >> 29) & 7,
        "lag": signed(record >> 23, 6),
        "zero": (record >> 20) & 7,
        "metric": record & 0xFFFFF,
    }


def records(timestamp, table, scale):
    result = []
    for channel in range(CHANNELS):
        for cell in cfar(table[channel], scale):
            result.append(pack_record(timestamp, channel, cell + LAG_MIN, table[channel][cell]))
    return result


def list_queue(all_records, depth=LIST_DEPTH):
    """Records kept by a queue that is never read during the dwell, and the drop count."""
    return all_records[:depth], max(len(all_records) - depth, 0)

# ----------------------------------------------------------------------------
# Replay
# ----------------------------------------------------------------------------


def replay(rings_a, rings_b, channel, lag):
    """The 384 beats (last, path, data) of a replay."""
    if not 0 <= channel < CHANNELS:
        raise ValueError("channel 0 to 7")
    if not LAG_MIN <= lag <= LAG_MAX:
        raise ValueError(f"lag {lag} outside -32..+31")
    neighbours = [(channel - 1) % CHANNELS, channel, (channel + 1) % CHANNELS]

    def data(rings, index):
        value = 0
        for slot, c in enumerate(neighbours):
            value |= ring_read(rings, index, c) << (16 * slot)
        return value

    beats = []
    for n in range(A_WORDS):
        beats.append((0, 0, data(rings_a, n)))
        beats.append((0, 1, data(rings_b, n + lag + 32)))
    last = beats[-1]
    beats[-1] = (1, last[1], last[2])
    return beats


def pack_beat(beat):
    last, path, data = beat
    return (last << 49) | (path << 48) | data

# ----------------------------------------------------------------------------
# Dwell
# ----------------------------------------------------------------------------


@dataclass
class Dwell:
    start_a: int
    delay: int
    scale: int
    timestamp: int
    rings_a: tuple
    rings_b: tuple
    metrics: list
    records: list
    stats: Counter = field(default_factory=Counter)


def dwell(frames_a, frames_b, start_a, delay, scale, lanes=4, stats=None):
    """Capture, search, CFAR and records of one dwell with A start frame mA0."""
    if stats is None:
        stats = Counter()
    rings_a, rings_b = capture(frames_a, frames_b, start_a, delay, stats)
    table = metric_table(search(rings_a, rings_b, lanes, stats))
    timestamp = field_bits(FRAME * start_a, 32)
    return Dwell(start_a, delay, scale, timestamp, rings_a, rings_b, table,
                 records(timestamp, table, scale), stats)
