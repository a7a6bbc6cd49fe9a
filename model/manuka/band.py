"""A whole Gaussian stream: band framing, splat table, gather, sort and render."""

from dataclasses import dataclass, field

from .formats import (
    STATUS_LIST_OVF,
    STATUS_ROW_RANGE,
    STATUS_TABLE_OVF,
    TUSER_KEYFRAME,
    TUSER_NULL,
    Config,
    row_out_of_range,
    unpack_record,
)
from .project import project
from .render import render_tile

TABLE_ENTRIES = 512
LIST_ENTRIES = 256
TILE_COLUMNS = 40


@dataclass
class BandResult:
    row: int
    keyframe: bool
    config: Config
    beats: int = 0
    gaussians: int = 0
    records: list = field(default_factory=list)       # splat-table contents, 128-bit words
    row_range: bool = False                           # the first beat sets STATUS.ROW_RANGE
    table_ovf: bool = False
    table_dropped: int = 0
    tiles: dict = field(default_factory=dict)         # column -> 256 pixel words
    counts: dict = field(default_factory=dict)        # column -> splats in the tile's list
    list_ovf: dict = field(default_factory=dict)      # column -> more than 256 records covered it
    list_dropped: dict = field(default_factory=dict)  # column -> records dropped, one ovf pulse each


@dataclass
class StreamResult:
    bands: list = field(default_factory=list)
    pending_beats: int = 0                            # beats after the last gs_tlast
    pending_row_range: bool = False                   # their first beat set STATUS.ROW_RANGE

    @property
    def records(self) -> int:
        return sum(len(band.records) for band in self.bands)

    @property
    def table_ovf(self) -> bool:
        return any(band.table_ovf for band in self.bands)

    @property
    def list_ovf(self) -> bool:
        return any(any(band.list_ovf.values()) for band in self.bands)

    @property
    def row_range(self) -> bool:
        return any(band.row_range for band in self.bands) or self.pending_row_range

    @property
    def status(self) -> int:
        """Sticky STATUS flags that the stream leaves set, with no clear written."""
        return ((STATUS_TABLE_OVF if self.table_ovf else 0)
                | (STATUS_LIST_OVF if self.list_ovf else 0)
                | (STATUS_ROW_RANGE if self.row_range else 0))

    @property
    def splat_tiles(self) -> int:
        return sum(sum(band.counts.values()) for band in self.bands)


def _config_for(cfg_per_band, index: int) -> Config:
    if cfg_per_band is None:
        return Config()
    if isinstance(cfg_per_band, Config):
        return cfg_per_band
    if callable(cfg_per_band):
        return cfg_per_band(index)
    return cfg_per_band[index]


def gather(records: list, column: int) -> tuple:
    """The tile's list in arrival order, and the number of records dropped beyond 256."""
    kept = []
    dropped = 0
    for word in records:
        record = unpack_record(word)
        if record.first <= column <= record.last:
            if len(kept) < LIST_ENTRIES:
                kept.append(word)
            else:
                dropped += 1
    return kept, dropped


def render_band(band: BandResult) -> None:
    cfg = band.config
    for column in range(TILE_COLUMNS):
        kept, dropped = gather(band.records, column)
        band.counts[column] = len(kept)
        band.list_ovf[column] = dropped > 0
        band.list_dropped[column] = dropped
        band.tiles[column] = render_tile(kept, column, band.row, cfg.bg, cfg.tmin)


def render_stream(beats, cfg_per_band=None, render: bool = True) -> StreamResult:
    """Run beats (tdata, tuser, tlast) through the block.

    cfg_per_band is one Config for every band, a list indexed by band, or a
    function of the band index (None means reset values). A band's first
    beat is the first beat of the stream or the first after a gs_tlast, and
    beats after the last gs_tlast are counted as pending, not rendered. Only
    a band's first beat, null or not, can set STATUS.ROW_RANGE.
    """
    result = StreamResult()
    band = None
    for tdata, tuser, tlast in beats:
        if band is None:
            band = BandResult(
                row=tuser & 0x1F,
                keyframe=bool(tuser & TUSER_KEYFRAME),
                config=_config_for(cfg_per_band, len(result.bands)),
                row_range=row_out_of_range(tuser & 0x1F),
            )
        band.beats += 1

        if not tuser & TUSER_NULL:
            band.gaussians += 1
            record = project(tdata, band.row, band.config)
            if record is not None:
                if len(band.records) < TABLE_ENTRIES:
                    band.records.append(record)
                else:
                    band.table_ovf = True
                    band.table_dropped += 1

        if tlast:
            if render:
                render_band(band)
            result.bands.append(band)
            band = None

    if band is not None:
        result.pending_beats = band.beats
        result.pending_row_range = band.row_range
    return result
