"""Gaussian scenes for the top-level testbench, placed in pixel space."""

import math
from dataclasses import dataclass, field

from manuka.formats import Config, fp16_bits, make_beat, make_tuser, pack_beat_bits, unpack_record
from manuka.project import project

COLUMNS = 40
TILE = 16
FP16_INF = 0x7C00
FP16_NAN = 0x7E00


@dataclass
class Band:
    row: int
    config: Config = field(default_factory=Config)
    keyframe: bool = False
    beats: list = field(default_factory=list)     # (tdata, null) in stream order
    overrides: dict = field(default_factory=dict)  # beat index -> (row, keyframe) sent on that beat

    def add(self, tdata: int) -> None:
        self.beats.append((tdata, False))

    def add_null(self, tdata: int = 0) -> None:
        self.beats.append((tdata, True))

    def stream(self) -> list:
        """Beats as (tdata, tuser, tlast); a band without beats is sent as one null beat."""
        beats = self.beats or [(0, True)]
        out = []
        for i, (tdata, null) in enumerate(beats):
            row, keyframe = self.overrides.get(i, (self.row, self.keyframe and i == 0))
            tuser = make_tuser(row, keyframe, null)
            out.append((tdata, tuser, int(i == len(beats) - 1)))
        return out


def gaussian(cfg: Config, u: float, v: float, z: float, su: float, sv: float,
             rho: float = 0.0, sz: float = 0.002, opac: int = 128, color=(255, 255, 255)) -> int:
    """Beat for a Gaussian whose splat lies near pixel (u, v) with pixel sigmas su and sv.

    The depth sigma is sz times the depth and kept small by default, because
    the depth extent of a Gaussian seen off axis widens its splat sideways.
    """
    fx, fy = cfg.fx / 16, cfg.fy / 16
    cx, cy = cfg.cx / 16, cfg.cy / 16
    x = (u - cx) * z / fx
    y = (v - cy) * z / fy
    sx = su * z / fx
    sy = sv * z / fy
    szz = (sz * z) ** 2
    cov = (sx * sx, rho * sx * sy, 0.0, sy * sy, 0.0, szz)
    return make_beat((x, y, z), cov, opac, color)


def raw_gaussian(fields: dict, opac: int = 128, color=(255, 255, 255)) -> int:
    """Beat from FP16 bit patterns; fields missing from the dict are +0."""
    names = ("x", "y", "z", "s_xx", "s_xy", "s_xz", "s_yy", "s_yz", "s_zz")
    bits = [fields.get(name, 0) for name in names]
    return pack_beat_bits(bits, opac, *color)


def fp16(value: float) -> int:
    return fp16_bits(value)


def tile_range(tdata: int, row: int, cfg: Config):
    """(first, last) of the splat, or None where the projection culls it."""
    record = project(tdata, row, cfg)
    if record is None:
        return None
    fields = unpack_record(record)
    return fields.first, fields.last


def random_color(rng) -> tuple:
    return (rng.randrange(256), rng.randrange(256), rng.randrange(256))


def fill_band(band: Band, rng, target: int, sigma_u, sigma_v, opacity, depth=(1.5, 8.0),
              spread: float = 8.0, stratified: int = 0) -> list:
    """Add Gaussians until every tile holds target splats.

    The first stratified Gaussians are spread evenly over the row, and the
    rest are centred on the least covered tile. Returns the per-tile counts.
    Gaussians that the projection culls are not kept.
    """
    counts = [0] * COLUMNS
    step = TILE * COLUMNS / stratified if stratified else 0.0
    placed = 0
    while min(counts) < target:
        assert len(band.beats) < 512, "the splat table is full before every tile reached its target"
        if placed < stratified:
            u = step * (placed + rng.random())
        else:
            low = min(counts)
            column = rng.choice([c for c in range(COLUMNS) if counts[c] == low])
            u = TILE * column + TILE / 2 + rng.uniform(-spread, spread)
        placed += 1
        v = TILE * band.row + rng.uniform(1.0, TILE - 1.0)
        tdata = gaussian(band.config, u, v, rng.uniform(*depth), rng.uniform(*sigma_u),
                         rng.uniform(*sigma_v), rho=rng.uniform(-0.3, 0.3),
                         opac=rng.randint(*opacity), color=random_color(rng))
        covered = tile_range(tdata, band.row, band.config)
        if covered is None:
            continue
        band.add(tdata)
        for c in range(covered[0], covered[1] + 1):
            counts[c] += 1
    return counts


def narrow_splats(band: Band, rng, column: int, count: int, opacity, sigma=(1.5, 3.0),
                  depth=(1.5, 8.0), ties: int = 0) -> None:
    """Add count splats that cover only the given column.

    ties gives how many of them share one depth with another, to exercise the
    arrival-order rule of the sort.
    """
    added = 0
    shared_depth = rng.uniform(*depth)
    while added < count:
        s = rng.uniform(*sigma)
        half = 3.0 * math.sqrt(s * s + 0.3) + 1.0
        low = TILE * column + half if column > 0 else -half
        high = TILE * (column + 1) - half if column < COLUMNS - 1 else TILE * COLUMNS + half
        u = rng.uniform(low, high) if high > low else TILE * column + TILE / 2
        v = TILE * band.row + rng.uniform(0.0, TILE)
        z = shared_depth if added < ties else rng.uniform(*depth)
        tdata = gaussian(band.config, u, v, z, s, rng.uniform(*sigma),
                         rho=rng.uniform(-0.4, 0.4), opac=rng.randint(*opacity),
                         color=random_color(rng))
        if tile_range(tdata, band.row, band.config) != (column, column):
            continue
        band.add(tdata)
        added += 1


def scatter(band: Band, rng, count: int, opacity=(60, 220), sigma=(1.0, 6.0),
            depth=(1.0, 10.0)) -> None:
    """Add count Gaussians anywhere in the band's row, of modest size."""
    added = 0
    while added < count:
        u = rng.uniform(-10.0, 650.0)
        v = TILE * band.row + rng.uniform(-4.0, TILE + 4.0)
        tdata = gaussian(band.config, u, v, rng.uniform(*depth), rng.uniform(*sigma),
                         rng.uniform(*sigma), rho=rng.uniform(-0.5, 0.5),
                         opac=rng.randint(*opacity), color=random_color(rng))
        if tile_range(tdata, band.row, band.config) is None:
            continue
        band.add(tdata)
        added += 1


def decoy(band: Band, rng) -> int:
    """Data of a Gaussian that would be drawn in the band, for a null beat to carry."""
    while True:
        tdata = gaussian(band.config, rng.uniform(0.0, 640.0), TILE * band.row + TILE / 2,
                         rng.uniform(1.0, 4.0), rng.uniform(4.0, 10.0), rng.uniform(4.0, 10.0),
                         opac=255, color=random_color(rng))
        if tile_range(tdata, band.row, band.config) is not None:
            return tdata


def correlated(band: Band, rng, count: int, sigma=(25.0, 60.0), rho=(0.8, 0.95),
               opacity=(60, 160), depth=(3.0, 9.0)) -> None:
    """Add count wide splats with a strong correlation of either sign."""
    added = 0
    while added < count:
        sign = rng.choice((-1.0, 1.0))
        u = rng.uniform(40.0, 600.0)
        v = TILE * band.row + rng.uniform(0.0, TILE)
        tdata = gaussian(band.config, u, v, rng.uniform(*depth),
                         rng.uniform(*sigma), rng.uniform(*sigma), rho=sign * rng.uniform(*rho),
                         opac=rng.randint(*opacity), color=random_color(rng))
        if tile_range(tdata, band.row, band.config) is None:
            continue
        band.add(tdata)
        added += 1


def opaque_cover(band: Band, rng, count: int, sigma=(18.0, 30.0), opacity=(200, 255),
                 depth=(1.5, 9.0)) -> None:
    """Add count large, nearly opaque splats spread over the whole row."""
    added = 0
    while added < count:
        u = rng.uniform(-20.0, 660.0)
        v = TILE * band.row + rng.uniform(0.0, TILE)
        tdata = gaussian(band.config, u, v, rng.uniform(*depth),
                         rng.uniform(*sigma), rng.uniform(*sigma), rho=rng.uniform(-0.3, 0.3),
                         opac=rng.randint(*opacity), color=random_color(rng))
        if tile_range(tdata, band.row, band.config) is None:
            continue
        band.add(tdata)
        added += 1
