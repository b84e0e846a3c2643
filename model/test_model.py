"""Self-tests of the reference model and the case generator."""

import collections
import pathlib
import subprocess
import sys
import tempfile
import time

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "tests"))

import dof_arith  # noqa: E402
import schedule  # noqa: E402
from dof_arith import SEED, depth_weight, level_select, normalize, stripe_outputs  # noqa: E402
from dof_model import (  # noqa: E402
    CORE_RESET_EVENT, DRAIN, END_EVENT, GEOMETRY, LATENCY, STATUS, TLAST_ERR, TUSER_ERR, UNDERRUN,
    WRITE_EVENT, Beat, Config, expected_outputs, simulate_ports,
)
from gen_cases import fill_limit_alpha  # noqa: E402


def pixel_word(red, green, blue, coverage, depth):
    return red | (green << 10) | (blue << 20) | (coverage << 30) | (depth << 40)


def uniform_stripe(rows, word, covered_rows=None):
    slots = np.full((rows + 18, 160), word, dtype=np.int64)
    covered = np.zeros(slots.shape, dtype=bool)
    covered[:covered_rows if covered_rows is not None else rows] = True
    return slots, covered


def stream(rows, stripes=1, first_gap=0, word=None):
    beats = []
    for stripe in range(stripes):
        for row in range(rows):
            for column in range(160):
                data = word if word is not None else (stripe << 20) | (row << 8) | column
                beats.append(Beat(0, 0, int(column == 159), data))
    beats[0].tuser = 1
    beats[0].gap = first_gap
    return beats


def geometry_events(stripes, rows, end, extra=()):
    writes = [(GEOMETRY, ((rows - 1) << 16) | (stripes - 1))]
    events = sorted([(0, WRITE_EVENT, 0), *extra]) + [(end, END_EVENT, 0)]
    return events, writes


# Arithmetic

def test_seed_table():
    assert len(SEED) == 32
    assert SEED[0] == 1008 and SEED[31] == 516
    assert all(a > b for a, b in zip(SEED, SEED[1:]))


def test_constant_color_is_exact():
    config = Config(0x800, 0x100, [255] * 16, 1, 8)
    for color in [(1000, 500, 3), (1023, 1023, 1023), (1, 2, 0), (512, 511, 700)]:
        slots, covered = uniform_stripe(8, pixel_word(*color, 1023, 0x800))
        out = stripe_outputs(slots, covered, 0, config)
        assert (out == (color[0] | (color[1] << 10) | (color[2] << 20))).all()


def test_zero_coverage_is_black():
    config = Config(0x800, 0x100, [255] * 16, 1, 8)
    slots, covered = uniform_stripe(8, pixel_word(700, 300, 100, 0, 0x123))
    assert (stripe_outputs(slots, covered, 0, config) == 0).all()


def test_weight_curve():
    weights = [0, 100, 50] + [7] * 12 + [200]
    depth = np.array([0, 128, 256, 384, 511, 3839, 3840, 4095])
    got = depth_weight(depth, weights).tolist()
    assert got == [0, 50, 100, 75, 50, (7 + ((193 * 255) >> 8)), 200, 200]


def test_level_select():
    cases = {0: (0, 0), 1: (1, 0), 2: (1, 32), 3: (2, 0), 5: (2, 32), 6: (2, 48), 7: (3, 0), 60000: (3, 0)}
    for coc, expected in cases.items():
        level, frac = level_select(np.array([0x800 + coc]), 0x800, 0x100)
        assert (int(level[0]), int(frac[0])) == expected, coc


def test_reciprocal_error():
    """Seeded reciprocal against exact division, for every alpha and color."""
    alpha = np.arange(1, 1025)[:, None] + np.zeros((1, 1024), dtype=np.int64)
    color = np.arange(1024)[None, :] + np.zeros((1024, 1), dtype=np.int64)
    channel = (color * alpha) >> 8
    out = normalize(np.stack([channel, channel, channel, alpha], -1))[..., 0]
    ideal = np.minimum(np.floor(channel * 256 / alpha + 0.5), 1023)
    difference = out - ideal
    assert difference.min() >= -1 and difference.max() <= 1
    assert (out[alpha >= 256] - color[alpha >= 256]).min() >= -1
    assert (out[alpha == 1024] == color[alpha == 1024]).all()
    return float((difference != 0).mean())


# Fill width

def offset_bounds(levels):
    """Largest offset d = c - 4 alpha of a full-red pixel at levels 0 to `levels`, by deficit 1024 - alpha.

    Children are chosen freely for every pixel, as if neighbours shared no pixels,
    so the result bounds what any image can reach.
    """
    deficit = np.arange(1025)
    bounds = [-4 + deficit // 256]
    weights = (1, 2, 1, 2, 4, 2, 1, 2, 1)
    unset = -(1 << 20)
    for _ in range(levels):
        best = np.full(16385, unset, dtype=np.int64)
        best[0] = 0
        for weight in weights:
            merged = np.full(16385, unset, dtype=np.int64)
            for loss in range(min(1024, 16384 // weight) + 1):
                shift = weight * loss
                np.maximum(merged[shift:], best[:16385 - shift] + weight * bounds[-1][loss], out=merged[shift:])
            best = merged
        level = np.full(1025, unset, dtype=np.int64)
        for loss in range(1025):
            for remainder in range(16):
                total = 16 * loss - remainder
                if 0 <= total <= 16384 and best[total] > unset // 2:
                    level[loss] = max(level[loss], (4 * remainder + best[total]) // 16)
        bounds.append(level)
    return bounds


def limit_stripe(**pattern):
    """Pyramid, F_2 and F_1 of a 16-row stripe at full red with the fill-limit pattern."""
    alpha = np.zeros((34, 160), dtype=np.int64)
    alpha[:16, 16:144] = 1024
    for (row, column), value in fill_limit_alpha(2, 10, **pattern).items():
        alpha[row, column] = value
    red = (1023 * alpha) >> 8
    built = [np.stack([red, red, red, alpha], -1)]
    for _ in range(3):
        built.append(dof_arith.downsample(built[-1]))
    filled_2 = dof_arith.fill(built[2], built[3])
    return built, filled_2, dof_arith.fill(built[1], filled_2)


def test_fill_bound():
    """Unsaturated, F_2 reaches its bound of 4098, over the 12 bits that the fill keeps; the fill saturates it."""
    offsets = offset_bounds(2)[2]
    bound = 4092
    for loss in range(1, 1025):
        own = 4096 - 4 * loss + int(offsets[loss])
        # the pixel weighs at least 1/16 in every level-3 pixel that it up-samples
        up = (15 * 4092 + own) // 16
        bound = max(bound, own + (loss * up) // 1024)
    assert bound == 4098

    built, filled_2, filled_1 = limit_stripe()
    assert filled_2[..., :3].max() == 4095 and filled_1[..., :3].max() == 4095

    built, filled_2, filled_1 = limit_stripe(centre=768, last=1019)
    assert filled_2[..., :3].max() == 4095 and filled_1[..., :3].max() == 4095

    limit = dof_arith.FILL_COLOR_LIMIT
    check = dof_arith.check_width
    dof_arith.FILL_COLOR_LIMIT = 1 << 20
    try:
        limit_stripe(centre=768, last=1019)
    except AssertionError as error:
        assert "F channel 0 out of range" in str(error)
    else:
        raise AssertionError("width check passed an F_2 over 4095")
    dof_arith.check_width = lambda array, name: None
    try:
        built, filled_2, filled_1 = limit_stripe(centre=768, last=1019)
    finally:
        dof_arith.check_width = check
        dof_arith.FILL_COLOR_LIMIT = limit
    assert filled_2[2, 10, 0] == filled_2[..., :3].max() == bound
    assert filled_1[..., :3].max() == 4096
    assert max(level[..., 3].max() for level in (filled_1, filled_2)) <= 1024


# Memory slots

def test_slot_schedule():
    schedule.phase_check()
    for rows in (1, 2, 3, 5, 8, 9, 33, 40, 41, 2160):
        per_row, dropped, content = schedule.check_stripe(rows)
    banks = sum((per_row[bank] for bank in schedule.DELAY_BANKS), start=collections.Counter())
    assert max(banks.values()) == 160
    assert sum(len(content[bank]) for bank in schedule.DELAY_BANKS) == 1024


def test_delay_table_faults():
    """The replay reports each fault of a broken delay-bank table."""
    rows = 40
    accesses = schedule.delay_accesses(rows)
    assert schedule.replay(accesses)[0] == []

    # one read of bank 0 moved onto a write of bank 0
    read = next(a for a in accesses if a.memory == "u_delay_bank0" and not a.write)
    write = next(a for a in accesses if a.memory == "u_delay_bank0" and a.write and a.cycle > read.cycle + 160)
    moved = [a._replace(cycle=write.cycle) if a is read else a for a in accesses]
    faults = schedule.replay(moved)[0]
    assert len(faults) == 1 and faults[0].startswith("port conflict") and "u_delay_bank0" in faults[0]

    # a 16-row ring overwrites every row one row time before its reads
    faults = schedule.replay(schedule.delay_accesses(rows, ring=16))[0]
    assert any(fault.startswith("read of ('P0', 0, 0) finds ('P0', 16, 0)") for fault in faults)

    # reads in the row of their write meet it in one bank and come before it
    faults = schedule.replay(schedule.delay_accesses(rows, lag=0))[0]
    assert any(fault.startswith("port conflict") for fault in faults)
    assert any(fault.startswith("read of") and "finds None" in fault for fault in faults)


# Ports

def test_stream_timing():
    rows = 4
    beats = stream(rows, stripes=2, first_gap=20)
    events, writes = geometry_events(2, rows, 20000)
    result = simulate_ports(beats, events, writes, trace_states=True)
    per_stripe = rows * 160
    assert result.accept[0] == 20
    assert result.accept[:per_stripe] == list(range(20, 20 + per_stripe))
    assert result.accept[per_stripe] - result.accept[0] == (rows + 18) * 160
    assert result.status == 0

    first_stripe = result.state_trace[:result.accept[per_stripe]]
    drain = [edge for edge, (state, tready) in enumerate(first_stripe) if tready == 0]
    assert drain[0] == 20 + per_stripe - 1
    assert drain[-1] == 20 + (rows + 18) * 160 - 2
    assert result.state_trace[20 + per_stripe - 1][0] == DRAIN

    transfers = expected_outputs(result)
    assert len(transfers) == 2 * rows * 128
    assert transfers[0][0] == 20 + 16 + LATENCY and transfers[0][1] == 1
    assert transfers[127][2] == 1 and transfers[128][0] == transfers[0][0] + 160


def test_underrun_and_tlast():
    beats = stream(2, first_gap=10)
    beats[200].gap = 1
    events, writes = geometry_events(1, 2, 8000)
    result = simulate_ports(beats, events, writes)
    assert result.status == UNDERRUN | TLAST_ERR
    assert result.accept[-1] == 10 + 320
    assert result.stripes[0].covered.sum() == 319


def test_status_timing():
    beats = stream(2, first_gap=10)
    beats[200].gap = 1
    underrun_edge = 10 + 200
    clear_writes = [(STATUS, UNDERRUN)]

    def status_after(edge, write_cycle=None):
        extra = [] if write_cycle is None else [(write_cycle, WRITE_EVENT, 1)]
        events, geometry = geometry_events(1, 2, edge, extra)
        return simulate_ports(beats, events, geometry + clear_writes).status & UNDERRUN

    # set at the core edge after the underrun slot
    assert not status_after(underrun_edge)
    assert status_after(underrun_edge + 1)

    # a write of 1 that lands at ctrl edge 400 clears at core edge 401
    assert status_after(400, write_cycle=398)
    assert not status_after(401, write_cycle=398)

    # a clear that lands at the underrun slot reaches the bit at the edge that sets it, and the set wins
    assert status_after(underrun_edge + 1, write_cycle=underrun_edge - 2)


def test_core_reset_and_first_beat_after():
    beats = stream(8, first_gap=10) + stream(8)
    reset_edge = 10 + 500
    events, writes = geometry_events(1, 8, 20000, extra=[(reset_edge, CORE_RESET_EVENT, 3)])
    result = simulate_ports(beats, events, writes)
    assert reset_edge not in result.accept and reset_edge + 2 not in result.accept
    assert reset_edge + 3 in result.accept
    assert result.stripes[0].cutoff == reset_edge + 1
    assert result.stripes[1].start == result.accept[8 * 160]
    assert result.status == 0


def test_restart_cutoff_and_causality():
    rows = 24
    beats = stream(rows, first_gap=4)[:20 * 160 + 100]
    beats += stream(rows, word=pixel_word(300, 200, 100, 1023, 0x700))
    events, writes = geometry_events(1, rows, 20000)
    result = simulate_ports(beats, events, writes)
    old = result.stripes[0]
    assert result.status == TUSER_ERR
    assert old.cutoff == result.stripes[1].start + 3

    transfers = [t for t in expected_outputs(result) if t[0] < old.cutoff]
    assert transfers[-1][0] == old.cutoff - 1
    rng = np.random.default_rng(1)
    filled = old.slots.copy()
    filled[old.covered == 0] = rng.integers(0, 1 << 52, int((old.covered == 0).sum()))
    again = stripe_outputs(filled, np.ones_like(old.covered), 0, old.config)
    for edge, _, _, data in transfers:
        offset = edge - old.start - LATENCY - 16
        assert again[offset // 160, offset % 160] == data


# Scalar stripe, written term by term from the arithmetic rules

def scalar_stripe(slots, covered, stripe, config):
    rows = config.rows
    total = rows + 18
    weights = config.weights

    def field(word, low, bits):
        return (word >> low) & ((1 << bits) - 1)

    p0 = {}
    level = {}
    for r in range(total):
        for c in range(160):
            word = int(slots[r, c]) if covered[r, c] else 0
            red, green, blue = field(word, 0, 10), field(word, 10, 10), field(word, 20, 10)
            coverage, depth = field(word, 30, 10), field(word, 40, 12)
            if (stripe == 0 and c < 16) or (stripe == config.stripes - 1 and c >= 144):
                coverage = 0
            i, t = depth >> 8, depth & 255
            w = weights[15] if i == 15 else weights[i] + (((weights[i + 1] - weights[i]) * t) >> 8)
            alpha = ((coverage + (coverage >> 9)) * (w + (w >> 7))) >> 8
            p0[c, r] = ((red * alpha) >> 8, (green * alpha) >> 8, (blue * alpha) >> 8, alpha)
            v = ((abs(depth - config.focus) * config.gain) >> 8) + 1
            e = v.bit_length() - 1
            level[c, r] = (3, 0) if e >= 3 else (e, ((v << 6) >> e) & 63)

    zero = (0, 0, 0, 0)
    pyramid = [p0]
    widths = [160, 80, 40, 20]
    heights = [total]
    for k in range(3):
        fine = pyramid[k]
        height = heights[k] // 2 + 1
        coarse = {}
        for i in range(height):
            for j in range(widths[k + 1]):
                def h(y):
                    return tuple(fine.get((2 * j - 1, y), zero)[n] + 2 * fine.get((2 * j, y), zero)[n]
                                 + fine.get((2 * j + 1, y), zero)[n] for n in range(4))
                a, b, d = h(2 * i - 1), h(2 * i), h(2 * i + 1)
                coarse[j, i] = tuple((a[n] + 2 * b[n] + d[n]) >> 4 for n in range(4))
        pyramid.append(coarse)
        heights.append(height)

    filled = {3: pyramid[3]}
    for k in (2, 1):
        upper = filled[k + 1]
        result = {}
        for (x, y), pixel in pyramid[k].items():
            taps = [upper.get((x >> 1, y >> 1), zero), upper.get(((x + 1) >> 1, y >> 1), zero),
                    upper.get((x >> 1, (y + 1) >> 1), zero), upper.get(((x + 1) >> 1, (y + 1) >> 1), zero)]
            up = [sum(tap[n] for tap in taps) >> 2 for n in range(4)]
            result[x, y] = tuple(pixel[n] + (((1024 - pixel[3]) * up[n]) >> 10) for n in range(4))
        filled[k] = result

    out = np.zeros((rows, 128), dtype=np.int64)
    for y in range(rows):
        for c in range(16, 144):
            samples = {}
            for k in (1, 2, 3):
                size = 1 << k
                u, p, v, q = c >> k, c & (size - 1), y >> k, y & (size - 1)
                get = lambda x, yy: filled[k].get((x, yy), zero)
                samples[k] = tuple(
                    ((get(u, v)[n] * (size - p) + get(u + 1, v)[n] * p) * (size - q)
                     + (get(u, v + 1)[n] * (size - p) + get(u + 1, v + 1)[n] * p) * q) >> (2 * k)
                    for n in range(4))
            own = p0[c, y]
            samples[0] = tuple(own[n] + (((1024 - own[3]) * samples[1][n]) >> 10) for n in range(4))
            lev, frac = level[c, y]
            first, second = samples[lev], samples[min(lev + 1, 3)]
            blend = [first[n] + ((frac * (second[n] - first[n])) >> 6) for n in range(4)]
            alpha = blend[3]
            color = [0, 0, 0]
            if alpha:
                e = alpha.bit_length() - 1
                m = alpha << (10 - e)
                r0 = SEED[(m >> 5) & 31]
                r1 = (r0 * (2048 - ((m * r0) >> 10))) >> 6
                color = [min((blend[n] * r1 + (1 << (e + 5))) >> (e + 6), 1023) for n in range(3)]
            out[y, c - 16] = color[0] | (color[1] << 10) | (color[2] << 20)
    return out


def test_scalar_agreement():
    rng = np.random.default_rng(5)
    for stripe, stripes, rows in [(0, 1, 5), (1, 3, 9), (0, 2, 3)]:
        config = Config(int(rng.integers(0, 4096)), int(rng.integers(0, 64)),
                        [int(v) for v in rng.integers(0, 256, 16)], stripes, rows)
        slots = rng.integers(0, 1 << 52, (rows + 18, 160))
        covered = rng.random((rows + 18, 160)) < 0.9
        covered[rows:] = False
        slots[0:2, 30:60] &= ~(1023 << 30)
        expected = scalar_stripe(slots, covered, stripe, config)
        assert (stripe_outputs(slots, covered, stripe, config) == expected).all()


# Generator

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by tests/gen_cases.py")
    return [int(line, 16) for line in lines[1:] if line and not line.startswith("//")]


def test_generator():
    with tempfile.TemporaryDirectory() as folder:
        began = time.time()
        subprocess.run([sys.executable, str(HERE.parent / "tests" / "gen_cases.py"), "--out", folder],
                       check=True, capture_output=True)
        seconds = time.time() - began
        cases = sorted(pathlib.Path(folder).iterdir())
        assert 1 <= len(cases) <= 12
        for case in cases:
            beats = read_hex(case / "beats.hex")
            accept = read_hex(case / "accept.hex")
            expect = read_hex(case / "expect.hex")
            events = read_hex(case / "events.hex")
            writes = read_hex(case / "writes.hex")
            status = read_hex(case / "status.hex")
            assert len(beats) == len(accept) and len(status) == 1 and writes
            assert all(a < b for a, b in zip(accept, accept[1:]))
            assert all(word >> 96 == 0 and (word >> 66) & 0x3FFF == 0 for word in beats)
            cycles = [word >> 32 for word in events]
            assert cycles == sorted(cycles) and (events[-1] >> 28) & 15 == END_EVENT
            edges = [word >> 34 for word in expect]
            assert all(a < b for a, b in zip(edges, edges[1:])) and edges[-1] <= cycles[-1]
            assert all((word >> 30) & 3 == 0 for word in expect)
            assert cycles[-1] <= 60000, f"{case.name} runs {cycles[-1]} cycles"
            for index, word in enumerate(expect):
                if (word >> 32) & 1:
                    assert index >= 127 and edges[index - 127] == edges[index] - 127
            assert "generated by tests/gen_cases.py" in (case / "info.txt").read_text().lower()
        return seconds


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            began = time.time()
            value = function()
            note = f" ({value:.4g})" if isinstance(value, float) else ""
            print(f"{name:40s} ok {time.time() - began:6.2f} s{note}")
