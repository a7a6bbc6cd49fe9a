"""Bus formats of the Manuka-RAST interface: beats, records, pixels, headers, registers."""

from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

MASK128 = (1 << 128) - 1


@dataclass(frozen=True)
class Config:
    """Raw register values, reset values from the register table."""

    fx: int = 0x2000
    fy: int = 0x2000
    cx: int = 0x1400
    cy: int = 0x0F00
    znear: int = 0x0020
    bg: int = 0x000000
    tmin: int = 0x004

    def __post_init__(self):
        widths = {"fx": 16, "fy": 16, "cx": 16, "cy": 16, "znear": 16, "bg": 24, "tmin": 10}
        for name, width in widths.items():
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError(f"{name} = {value:#x} does not fit {width} bits")


# Gaussian stream

BEAT_FIELDS = ("x", "y", "z", "s_xx", "s_xy", "s_xz", "s_yy", "s_yz", "s_zz")

TUSER_NULL = 1 << 6
TUSER_KEYFRAME = 1 << 5


def fp16_bits(value: float) -> int:
    return int(np.array(value, dtype=np.float16).view(np.uint16))


def fp16_value(bits: int) -> float:
    return float(np.array(bits, dtype=np.uint16).view(np.float16))


def pack_beat_bits(fields, opac: int, red: int, green: int, blue: int) -> int:
    """Beat from nine FP16 bit patterns in the order of BEAT_FIELDS."""
    assert len(fields) == 9
    tdata = 0
    for i, bits in enumerate(fields):
        assert 0 <= bits < 1 << 16
        tdata |= bits << (16 * i)
    for i, byte in enumerate((opac, red, green, blue)):
        assert 0 <= byte < 256
        tdata |= byte << (144 + 8 * i)
    return tdata


def make_beat(mean, cov, opac: int, color) -> int:
    """Beat from floats: mean (x, y, z) in m, cov (s_xx, s_xy, s_xz, s_yy, s_yz, s_zz) in m^2."""
    fields = [fp16_bits(v) for v in tuple(mean) + tuple(cov)]
    return pack_beat_bits(fields, opac, *color)


def unpack_beat(tdata: int) -> dict:
    beat = {name: (tdata >> (16 * i)) & 0xFFFF for i, name in enumerate(BEAT_FIELDS)}
    beat["opac"] = (tdata >> 144) & 0xFF
    beat["red"] = (tdata >> 152) & 0xFF
    beat["green"] = (tdata >> 160) & 0xFF
    beat["blue"] = (tdata >> 168) & 0xFF
    return beat


def make_tuser(row: int, keyframe: bool = False, null: bool = False) -> int:
    return (row & 0x1F) | (TUSER_KEYFRAME if keyframe else 0) | (TUSER_NULL if null else 0)


# Band rows 0 to 29 cover the keyframe; 30 and 31 lie below it
BAND_ROWS = 30


def row_out_of_range(row: int) -> bool:
    """Whether a band row (gs_tuser[4:0]) sets STATUS.ROW_RANGE."""
    return (row & 0x1F) >= BAND_ROWS


# Splat record

class Record(NamedTuple):
    first: int
    last: int
    conic_c: int
    conic_b: int
    conic_a: int
    conic_e: int
    red: int
    green: int
    blue: int
    opac: int
    depth: int
    mean_y: int
    mean_x: int


# (field, low bit, width, signed)
RECORD_LAYOUT = (
    ("first", 0, 6, False),
    ("last", 6, 6, False),
    ("conic_c", 12, 12, False),
    ("conic_b", 24, 12, True),
    ("conic_a", 36, 12, False),
    ("conic_e", 48, 4, False),
    ("red", 52, 8, False),
    ("green", 60, 8, False),
    ("blue", 68, 8, False),
    ("opac", 76, 8, False),
    ("depth", 84, 16, False),
    ("mean_y", 100, 14, True),
    ("mean_x", 114, 14, True),
)


def _pack(values: dict, layout) -> int:
    word = 0
    for name, low, width, signed in layout:
        value = values[name]
        if signed:
            assert -(1 << (width - 1)) <= value < 1 << (width - 1), (name, value)
            value &= (1 << width) - 1
        else:
            assert 0 <= value < 1 << width, (name, value)
        word |= value << low
    return word


def _unpack(word: int, layout) -> dict:
    values = {}
    for name, low, width, signed in layout:
        value = (word >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values[name] = value
    return values


def pack_record(record: Record) -> int:
    return _pack(record._asdict(), RECORD_LAYOUT)


def unpack_record(word: int) -> Record:
    return Record(**_unpack(word, RECORD_LAYOUT))


# Successor link that the sorter writes over bits [11:0] of a list-buffer entry

def link_bits(successor: int, end: bool) -> int:
    assert 0 <= successor < 256
    return successor | (0x100 if end else 0)


def apply_link(word: int, successor: int, end: bool) -> int:
    return (word & ~0xFFF & MASK128) | link_bits(successor, end)


# Pass header

def pack_header(tiles: dict, row: int, keyframe: bool, bg: int, tmin: int) -> int:
    """Header beat; tiles maps a partition number (0 to 3) to its tile column."""
    word = 0
    for part, column in tiles.items():
        assert 0 <= part < 4 and 0 <= column < 40
        word |= (column | 0x40) << (7 * part)
    assert 0 <= row < 32 and 0 <= bg < 1 << 24 and 0 <= tmin < 1 << 10
    word |= row << 28
    word |= int(bool(keyframe)) << 33
    word |= bg << 34
    word |= tmin << 58
    return word


def unpack_header(word: int) -> dict:
    tiles = {}
    for part in range(4):
        field = (word >> (7 * part)) & 0x7F
        if field & 0x40:
            tiles[part] = field & 0x3F
    return {
        "tiles": tiles,
        "row": (word >> 28) & 0x1F,
        "keyframe": bool((word >> 33) & 1),
        "bg": (word >> 34) & 0xFFFFFF,
        "tmin": (word >> 58) & 0x3FF,
    }


# Pixel stream

class Pixel(NamedTuple):
    red: int
    green: int
    blue: int
    alpha: int
    depth: int


PIXEL_LAYOUT = (
    ("red", 0, 8, False),
    ("green", 8, 8, False),
    ("blue", 16, 8, False),
    ("alpha", 32, 10, False),
    ("depth", 48, 16, False),
)


def pack_pixel(pixel: Pixel) -> int:
    return _pack(pixel._asdict(), PIXEL_LAYOUT)


def unpack_pixel(word: int) -> Pixel:
    return Pixel(**_unpack(word, PIXEL_LAYOUT))


def make_px_tuser(row: int, column: int, keyframe: bool) -> int:
    return (row & 0x1F) | (column << 5) | (int(bool(keyframe)) << 11)


# Registers

# ID: bits [7:0] are the revision, 0x01 in release 1.0
REVISION = 0x02
BLOCK_ID = 0x4D520000 | REVISION

STATUS_TABLE_OVF = 1 << 0
STATUS_LIST_OVF = 1 << 1
STATUS_BUSY = 1 << 2
STATUS_CORE_RESET = 1 << 3
STATUS_ROW_RANGE = 1 << 4
