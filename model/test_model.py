"""Tests of the Manuka-RAST reference model."""

import math
import pathlib
import random
import time
from fractions import Fraction

import numpy as np
import pytest

import gen_exp_table
from manuka import ifloat
from manuka.band import render_stream
from manuka.exptable import EXP, round_half_up
from manuka.formats import (
    BLOCK_ID,
    REVISION,
    STATUS_LIST_OVF,
    STATUS_ROW_RANGE,
    STATUS_TABLE_OVF,
    Config,
    Pixel,
    Record,
    apply_link,
    fp16_bits,
    fp16_value,
    make_beat,
    make_tuser,
    pack_beat_bits,
    pack_header,
    pack_pixel,
    pack_record,
    row_out_of_range,
    unpack_header,
    unpack_pixel,
    unpack_record,
)
from manuka.ifloat import IF, fadd, fix_to_if, fmul, fp16_to_if, frecip, fsqrt, if_to_fix
from manuka.project import project, project_trace
from manuka.render import background_pixel, composite_pixel, composite_tile, render_tile
from manuka.sorter import make_key, sort_keys, walk
from manuka.sortnet import NETWORK, zero_one_check

UNIT_COV = (1e-4, 0.0, 0.0, 1e-4, 0.0, 1e-4)


def value(a: IF) -> float:
    return float(a.to_fraction())


def random_if(rng: random.Random, low: int = -40, high: int = 40) -> IF:
    return IF(rng.randrange(2), rng.randrange(1 << 15, 1 << 16), rng.randrange(low, high))


# Sorting network

def test_network_is_batcher_8():
    assert len(NETWORK) == 6
    assert sum(len(layer) for layer in NETWORK) == 19
    for layer in NETWORK:
        wires = [w for pair in layer for w in pair]
        assert len(wires) == len(set(wires))
        assert all(i < j for i, j in layer)


def test_zero_one_check_passes():
    assert zero_one_check(NETWORK)


def test_zero_one_check_fails_without_any_comparator():
    for depth, layer in enumerate(NETWORK):
        for pair in layer:
            broken = [[p for p in lay if not (d == depth and p == pair)] for d, lay in enumerate(NETWORK)]
            assert not zero_one_check(broken), f"network without {pair} in layer {depth} passed"


# Internal float

@pytest.mark.parametrize("bits, expected", [
    (0x3C00, IF(0, 32768, 0)),        # 1.0
    (0xBE00, IF(1, 49152, 0)),        # -1.5
    (0x7BFF, IF(0, 65504, 15)),       # 65504
    (0x0400, IF(0, 32768, -14)),      # smallest normal
    (0x0001, IF(0, 32768, -24)),      # smallest subnormal
    (0x03FF, IF(0, 65472, -15)),      # largest subnormal
    (0x8200, IF(1, 32768, -15)),      # negative subnormal
    (0x0000, ifloat.ZERO),
    (0x8000, ifloat.ZERO),
])
def test_fp16_decode(bits, expected):
    assert fp16_to_if(bits) == expected


@pytest.mark.parametrize("bits", [0x7C00, 0xFC00, 0x7E00, 0x7C01, 0xFFFF])
def test_fp16_decode_invalid(bits):
    assert fp16_to_if(bits) is None


def test_fp16_decode_matches_ieee_everywhere():
    for bits in range(1 << 16):
        decoded = fp16_to_if(bits)
        if (bits >> 10) & 0x1F == 31:
            assert decoded is None
            continue
        assert decoded.to_fraction() == Fraction(fp16_value(bits))


def test_fix_to_if():
    assert fix_to_if(0x2000, 4) == IF(0, 32768, 9)
    assert fix_to_if(0x1400, 4) == IF(0, 40960, 8)
    assert fix_to_if(0, 4) == ifloat.ZERO
    assert fix_to_if(0x3FFFF, 0) == IF(0, 0xFFFF, 17)
    assert fix_to_if(1, 8) == IF(0, 32768, -8)


def test_operations_on_known_values():
    half = IF(0, 32768, -1)
    one_half = IF(0, 49152, 0)
    assert fmul(one_half, one_half) == IF(0, 36864, 1)
    assert fadd(one_half, IF(1, 49152, 0)) == ifloat.ZERO
    assert fadd(one_half, half) == IF(0, 32768, 1)
    assert frecip(IF(0, 32768, 3)) == IF(0, 32768, -3)
    assert fsqrt(IF(0, 32768, 2)) == IF(0, 32768, 1)
    assert if_to_fix(IF(1, 49152, 0), 3) == -12
    assert if_to_fix(IF(0, 49152, -4), 0) == 0
    assert ifloat.fhalf(ifloat.fdbl(one_half)) == one_half


def test_operations_stay_within_truncation_error():
    rng = random.Random(1)
    bound = 2.0 ** -14
    for _ in range(3000):
        a, b = random_if(rng), random_if(rng)
        exact = a.to_fraction() * b.to_fraction()
        assert abs(fmul(a, b).to_fraction() - exact) <= abs(exact) * bound
        exact = 1 / a.to_fraction()
        assert abs(frecip(a).to_fraction() - exact) <= abs(exact) * bound
        positive = IF(0, a.m, a.e)
        root = math.sqrt(value(positive))
        assert abs(value(fsqrt(positive)) - root) <= root * bound
        same_sign = IF(a.s, b.m, b.e)
        exact = a.to_fraction() + same_sign.to_fraction()
        assert abs(fadd(a, same_sign).to_fraction() - exact) <= abs(exact) * bound
        exact = a.to_fraction() + b.to_fraction()
        larger = max(abs(a.to_fraction()), abs(b.to_fraction()))
        assert abs(fadd(a, b).to_fraction() - exact) <= abs(exact) * bound + larger * 2.0 ** -17


# Projection

def test_worked_example():
    beat = make_beat((0.0, 0.0, 2.0), UNIT_COV, 200, (10, 20, 30))
    trace = project_trace(beat, 15, Config())
    assert "cull" not in trace

    # FP16 holds 1e-4 as 1.0001659e-4, so the variance is 6.5547 + 0.3 px^2.
    assert value(trace["A2"]) == pytest.approx(6.5536 + 0.3, abs=0.002)
    assert value(trace["C2"]) == value(trace["A2"])
    assert value(trace["CA"]) == pytest.approx(0.0730, abs=0.0001)
    assert value(trace["WX"]) == pytest.approx(7.85, abs=0.005)

    # Every step truncates, so conic_a is 2390 where exact arithmetic gives 2390.56.
    record = unpack_record(trace["record"])
    assert record == Record(first=19, last=20, conic_c=2390, conic_b=0, conic_a=2390, conic_e=4,
                            red=10, green=20, blue=30, opac=200, depth=512,
                            mean_y=1920, mean_x=2560)
    assert trace["wx"] == trace["wy"] == 62


def test_culling():
    cfg = Config()
    assert project(make_beat((0.0, 0.0, -2.0), UNIT_COV, 255, (0, 0, 0)), 15, cfg) is None
    assert project(make_beat((0.0, 0.0, 0.1), UNIT_COV, 255, (0, 0, 0)), 15, cfg) is None
    assert project(make_beat((0.0, 0.0, 2.0), UNIT_COV, 255, (0, 0, 0)), 3, cfg) is None
    assert project(make_beat((50.0, 0.0, 2.0), UNIT_COV, 255, (0, 0, 0)), 15, cfg) is None
    fields = [fp16_bits(v) for v in (0.0, 0.0, 2.0) + UNIT_COV]
    fields[4] = 0x7C00
    assert project_trace(pack_beat_bits(fields, 255, 0, 0, 0), 15, cfg)["cull"] == "invalid"
    degenerate = make_beat((0.0, 0.0, 2.0), (1.0, 1.0, 0.0, 1.0, 0.0, 1.0), 255, (0, 0, 0))
    assert project_trace(degenerate, 15, cfg)["cull"] == "determinant"


def float_projection(beat: int, cfg: Config) -> dict:
    """Plain float64 projection of the decoded FP16 fields."""
    fields = [fp16_value((beat >> (16 * i)) & 0xFFFF) for i in range(9)]
    x, y, z, sxx, sxy, sxz, syy, syz, szz = fields
    fx, fy, cx, cy = cfg.fx / 16, cfg.fy / 16, cfg.cx / 16, cfg.cy / 16
    u, v = x / z, y / z
    m00 = sxx - 2 * u * sxz + u * u * szz
    m11 = syy - 2 * v * syz + v * v * szz
    m01 = sxy - u * syz - v * sxz + u * v * szz
    a = fx * fx / (z * z) * m00 + 0.3
    c = fy * fy / (z * z) * m11 + 0.3
    b = fx * fy / (z * z) * m01
    det = a * c - b * b
    return {"mean_x": fx * u + cx, "mean_y": fy * v + cy,
            "ca": c / det / 2, "cb": -b / det / 2, "cc": a / det / 2, "wx": 3 * math.sqrt(a)}


def random_gaussian(rng: random.Random, row: int, spread: float = 1.0) -> int:
    z = rng.uniform(0.5, 20.0)
    x = (rng.uniform(0, 640) - 320) * z / 512
    y = (row * 16 + rng.uniform(0, 16) - 240) * z / 512
    scale = [rng.uniform(0.005, 0.08 * spread) * z for _ in range(3)]
    basis, _ = np.linalg.qr(np.array([[rng.gauss(0, 1) for _ in range(3)] for _ in range(3)]))
    cov = basis @ np.diag(np.square(scale)) @ basis.T
    return make_beat((x, y, z), (cov[0, 0], cov[0, 1], cov[0, 2], cov[1, 1], cov[1, 2], cov[2, 2]),
                     rng.randrange(256), (rng.randrange(256), rng.randrange(256), rng.randrange(256)))


def test_projection_tracks_float_reference():
    rng = random.Random(2)
    cfg = Config()
    checked = 0
    for _ in range(400):
        beat = random_gaussian(rng, 12)
        trace = project_trace(beat, 12, cfg)
        if "record" not in trace:
            continue
        ref = float_projection(beat, cfg)
        if ref["mean_x"] < 0 or ref["mean_x"] > 640:
            continue
        checked += 1
        assert trace["mean_x"] / 8 == pytest.approx(ref["mean_x"], abs=0.2)
        assert trace["mean_y"] / 8 == pytest.approx(ref["mean_y"], abs=0.2)
        assert value(trace["CA"]) == pytest.approx(ref["ca"], rel=0.01)
        assert value(trace["CC"]) == pytest.approx(ref["cc"], rel=0.01)
        assert value(trace["CB"]) == pytest.approx(ref["cb"], abs=0.01 * max(ref["ca"], ref["cc"]))
        assert value(trace["WX"]) == pytest.approx(ref["wx"], rel=0.01)
        scale = 2.0 ** -(trace["E"] + 11)
        assert trace["conic_a"] * scale == pytest.approx(ref["ca"], rel=0.02, abs=scale)
    assert checked > 200


def test_exponent_trap():
    with pytest.raises(OverflowError):
        fmul(IF(0, 32768, 300), IF(0, 32768, 300))


def test_no_exponent_overflow_on_any_fields():
    rng = random.Random(3)
    configs = [Config(), Config(fx=0xFFFF, fy=0xFFFF, cx=0xFFFF, cy=0xFFFF, znear=0),
               Config(fx=1, fy=1, cx=0, cy=0, znear=0)]
    extremes = [0x0001, 0x8001, 0x7BFF, 0xFBFF, 0x0400, 0x3C00, 0x0000]
    for n in range(3000):
        fields = [rng.choice(extremes) if rng.random() < 0.5 else rng.randrange(0x7C00) | (rng.randrange(2) << 15)
                  for _ in range(9)]
        if n % 3 == 0:
            fields[2] = rng.choice([0x0001, 0x0400, 0x7BFF])
        project_trace(pack_beat_bits(fields, 255, 1, 2, 3), rng.randrange(32), configs[n % 3])


# Formats

def test_record_and_pixel_round_trip():
    record = Record(first=3, last=39, conic_c=4095, conic_b=-2047, conic_a=1, conic_e=15,
                    red=1, green=2, blue=3, opac=255, depth=65535, mean_y=-8192, mean_x=8191)
    word = pack_record(record)
    assert word < 1 << 128
    assert unpack_record(word) == record
    assert apply_link(word, 0x5A, True) & 0xFFF == 0x15A
    assert apply_link(word, 0x5A, True) >> 12 == word >> 12
    pixel = Pixel(red=255, green=0, blue=7, alpha=1023, depth=0xABCD)
    assert unpack_pixel(pack_pixel(pixel)) == pixel
    assert pack_pixel(pixel) == 0xABCD_03FF_0007_00FF
    header = pack_header({0: 5, 3: 39}, 29, True, 0x123456, 4)
    assert unpack_header(header) == {"tiles": {0: 5, 3: 39}, "row": 29, "keyframe": True,
                                     "bg": 0x123456, "tmin": 4}


# Sorter

@pytest.mark.parametrize("count", [0, 1, 2, 7, 8, 9, 17, 64, 100, 255, 256])
def test_sorter_random_keys(count):
    rng = random.Random(count)
    depths = [rng.randrange(1 << 16) for _ in range(count)]
    keys = [make_key(d, i) for i, d in enumerate(depths)]
    result = sort_keys(keys)
    assert [k & 0xFF for k in sorted(keys)] == result.order
    assert walk(result.links, result.head, count) == result.order
    blocks = -(-count // 8)
    assert len(result.passes) == 1 + max(0, math.ceil(math.log2(blocks)) if blocks else 0)


@pytest.mark.parametrize("distinct", [1, 2, 3, 17])
def test_sorter_tie_heavy(distinct):
    rng = random.Random(distinct)
    for count in (5, 40, 129, 256):
        depths = [rng.randrange(distinct) * 1000 + 65535 - 1000 * distinct for _ in range(count)]
        result = sort_keys([make_key(d, i) for i, d in enumerate(depths)])
        assert result.order == sorted(range(count), key=lambda i: (depths[i], i))
        assert walk(result.links, result.head, count) == result.order


def test_sorter_check_catches_broken_network():
    broken = [layer[:-1] if depth == 5 else layer for depth, layer in enumerate(NETWORK)]
    keys = [make_key(d, i) for i, d in enumerate([9, 0, 0, 0, 9, 0, 0, 0] * 4)]
    with pytest.raises(AssertionError):
        sort_keys(keys, broken)


def test_sorter_with_maximum_depths():
    result = sort_keys([make_key(65535, i) for i in range(255)])
    assert result.order == list(range(255))


# Rendering

def test_empty_tile_is_background():
    bg = 0x30_80_FF
    expected = pack_pixel(Pixel((1023 * 0xFF) >> 10, (1023 * 0x80) >> 10, (1023 * 0x30) >> 10, 0, 0))
    assert background_pixel(bg) == expected
    assert render_tile([], 7, 3, bg, 4) == [expected] * 256


def test_single_splat_centre_pixel():
    beat = make_beat((0.0, 0.0, 2.0), UNIT_COV, 255, (200, 100, 50))
    record = project(beat, 15, Config())
    pixels = render_tile([record], 20, 15, 0, 4)

    # Pixel 0 of tile (20, 15) is centred at (320.5, 240.5), half a pixel from the mean.
    trace = []
    composite_pixel([unpack_record(record)], 0, 20, 15, 0, 4, trace)
    step = trace[0]
    assert (step["dx"], step["dy"]) == (4, 4)
    assert step["Q"] == 2390 * 32 and step["qi"] == 0
    assert step["alpha"] == 254 and step["w"] == 1015 and step["T"] == 7
    assert unpack_pixel(pixels[0]) == Pixel((1015 * 200) >> 10, (1015 * 100) >> 10, (1015 * 50) >> 10,
                                            1016, (1015 * 512) >> 10)
    assert unpack_pixel(pixels[255]).alpha < 1016


def random_tile_records(rng: random.Random, column: int, row: int, count: int) -> list:
    records = []
    for _ in range(count):
        records.append(pack_record(Record(
            first=column, last=column,
            conic_c=rng.randrange(4096), conic_b=rng.randrange(-2047, 2048), conic_a=rng.randrange(4096),
            conic_e=rng.randrange(3, 9),
            red=rng.randrange(256), green=rng.randrange(256), blue=rng.randrange(256), opac=rng.randrange(256),
            depth=rng.randrange(4) * 300 + 256,
            mean_y=(16 * row + rng.randrange(-4, 20)) * 8 + rng.randrange(8),
            mean_x=(16 * column + rng.randrange(-4, 20)) * 8 + rng.randrange(8),
        )))
    return records


def test_vector_composite_matches_scalar():
    rng = random.Random(5)
    for tmin in (0, 4, 300):
        records = random_tile_records(rng, 11, 6, 60)
        fast = composite_tile(records, 11, 6, 0x204060, tmin)
        unpacked = [unpack_record(w) for w in records]
        for p in range(256):
            assert fast[p] == composite_pixel(unpacked, p, 11, 6, 0x204060, tmin), p


def test_render_tile_speed():
    rng = random.Random(6)
    records = random_tile_records(rng, 4, 2, 100)
    start = time.perf_counter()
    render_tile(records, 4, 2, 0, 0)
    assert time.perf_counter() - start < 0.5


def test_exp_table():
    assert EXP[0] == 255 and EXP[16] == 94 and EXP[127] == 0
    assert all(a >= b for a, b in zip(EXP, EXP[1:]))
    assert round_half_up(2.4999) == 2 and round_half_up(2.5001) == 3
    with pytest.raises(ValueError):
        round_half_up(2.5 + 1e-7)
    committed = pathlib.Path(gen_exp_table.DEFAULT_OUTPUT).read_text()
    assert committed == gen_exp_table.render()


# Whole stream

def test_empty_band_and_framing():
    beats = [
        (0, make_tuser(4, keyframe=True, null=True), 1),
        (make_beat((0.0, 0.0, 2.0), UNIT_COV, 255, (9, 9, 9)), make_tuser(15), 0),
        (0, make_tuser(3, null=True), 0),
        (make_beat((0.0, 0.0, 2.0), UNIT_COV, 255, (9, 9, 9)), make_tuser(2, keyframe=True), 1),
        (make_beat((0.0, 0.0, 2.0), UNIT_COV, 255, (9, 9, 9)), make_tuser(15), 0),
    ]
    result = render_stream(beats, Config(bg=0x010203))
    assert [(b.row, b.keyframe, len(b.records)) for b in result.bands] == [(4, True, 0), (15, False, 2)]
    assert result.pending_beats == 1
    empty = result.bands[0]
    assert sorted(empty.tiles) == list(range(40))
    assert all(pixels == [background_pixel(0x010203)] * 256 for pixels in empty.tiles.values())
    assert result.bands[1].counts[19] == 2 and result.bands[1].counts[18] == 0


def test_dense_band():
    rng = random.Random(7)
    row = 9
    beats = [(random_gaussian(rng, row, spread=3.0), make_tuser(row), 0) for _ in range(700)]
    beats.append((0, make_tuser(row, null=True), 1))
    result = render_stream(beats, Config(bg=0x808080, tmin=16))
    band = result.bands[0]
    assert band.gaussians == 700
    assert len(band.records) == 512 and band.table_ovf
    assert band.table_dropped == sum(project(t, row, Config()) is not None for t, _, _ in beats[:-1]) - 512
    assert result.records == 512
    assert all(len(band.tiles[c]) == 256 for c in range(40))
    assert sum(band.counts.values()) > 2000
    assert any(band.list_ovf.values())
    for pixels in band.tiles.values():
        for word in pixels:
            assert word & 0xFC00_FF00_0000 == 0


def test_list_overflow():
    beat = make_beat((0.0, 0.0, 2.0), UNIT_COV, 255, (9, 9, 9))
    beats = [(beat, make_tuser(15), 0)] * 300 + [(beat, make_tuser(15), 1)]
    band = render_stream(beats).bands[0]
    assert band.counts[19] == 256 and band.list_ovf[19] and not band.list_ovf[18]
    assert band.list_dropped[19] == band.list_dropped[20] == 45
    assert not band.table_ovf


# Revision 0x02: ID and STATUS.ROW_RANGE

def test_block_id():
    assert BLOCK_ID == 0x4D520002
    assert REVISION == BLOCK_ID & 0xFF == 0x02
    assert BLOCK_ID >> 8 == 0x4D520001 >> 8


def test_rows_out_of_range():
    assert [row for row in range(64) if row_out_of_range(row)] == [30, 31, 62, 63]


def row_beat(row: int) -> int:
    """A small Gaussian at the centre of tile column 19 of the row."""
    y = (16 * row + 8 - 240) * 2.0 / 512
    return make_beat((0.0, y, 2.0), UNIT_COV, 255, (9, 9, 9))


@pytest.mark.parametrize("row", [0, 29, 30, 31])
def test_row_range_empty_band(row):
    result = render_stream([(0, make_tuser(row, null=True), 1)])
    band = result.bands[0]
    assert band.row == row and band.row_range == (row >= 30)
    assert result.status == (STATUS_ROW_RANGE if row >= 30 else 0)
    assert sorted(band.tiles) == list(range(40))


@pytest.mark.parametrize("row", [29, 30, 31])
def test_row_range_band_is_rendered(row):
    beats = [(row_beat(row), make_tuser(row), 0), (row_beat(row), make_tuser(row), 1)]
    band = render_stream(beats).bands[0]
    assert band.row_range == (row >= 30)
    assert len(band.records) == 2 and band.counts[19] == 2
    assert band.tiles[19] != band.tiles[0]


def test_row_range_first_beat_only():
    later = [
        (0, make_tuser(5, null=True), 0),
        (row_beat(5), make_tuser(31), 0),
        (row_beat(5), make_tuser(30, keyframe=True), 1),
    ]
    result = render_stream(later)
    assert not result.bands[0].row_range and result.status == 0
    assert result.bands[0].counts[19] == 2

    leading_null = [(0, make_tuser(30, null=True), 0), (row_beat(30), make_tuser(3), 1)]
    band = render_stream(leading_null).bands[0]
    assert band.row == 30 and band.row_range and len(band.records) == 1


def test_row_range_pending_and_other_flags():
    beats = [(0, make_tuser(2, null=True), 1), (row_beat(31), make_tuser(31), 0)]
    result = render_stream(beats)
    assert not result.bands[0].row_range
    assert result.pending_beats == 1 and result.pending_row_range and result.row_range

    beat = make_beat((0.0, 1.03125, 2.0), UNIT_COV, 255, (9, 9, 9))
    crowded = [(beat, make_tuser(31), 0)] * 300 + [(beat, make_tuser(31), 1)]
    result = render_stream(crowded)
    assert result.status == STATUS_LIST_OVF | STATUS_ROW_RANGE
    assert not result.status & STATUS_TABLE_OVF
