diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/manuka/band.py b/model/manuka/band.py
--- a/model/manuka/band.py	2026-12-26 16:38:17.845537370 +0000
+++ b/model/manuka/band.py	2026-12-26 16:38:29.628147746 +0000
@@ -2,7 +2,16 @@
 
 from dataclasses import dataclass, field
 
-from .formats import TUSER_KEYFRAME, TUSER_NULL, Config, unpack_record
+from .formats import (
+    STATUS_LIST_OVF,
+    STATUS_ROW_RANGE,
+    STATUS_TABLE_OVF,
+    TUSER_KEYFRAME,
+    TUSER_NULL,
+    Config,
+    row_out_of_range,
+    unpack_record,
+)
 from .project import project
 from .render import render_tile
 
@@ -19,6 +28,7 @@
     beats: int = 0
     gaussians: int = 0
     records: list = field(default_factory=list)       # splat-table contents, 128-bit words
+    row_range: bool = False                           # the first beat sets STATUS.ROW_RANGE
     table_ovf: bool = False
     table_dropped: int = 0
     tiles: dict = field(default_factory=dict)         # column -> 256 pixel words
@@ -31,6 +41,7 @@
 class StreamResult:
     bands: list = field(default_factory=list)
     pending_beats: int = 0                            # beats after the last gs_tlast
+    pending_row_range: bool = False                   # their first beat set STATUS.ROW_RANGE
 
     @property
     def records(self) -> int:
@@ -45,6 +56,17 @@
         return any(any(band.list_ovf.values()) for band in self.bands)
 
     @property
+    def row_range(self) -> bool:
+        return any(band.row_range for band in self.bands) or self.pending_row_range
+
+    @property
+    def status(self) -> int:
+        """Sticky STATUS flags that the stream leaves set, with no clear written."""
+        return ((STATUS_TABLE_OVF if self.table_ovf else 0)
+                | (STATUS_LIST_OVF if self.list_ovf else 0)
+                | (STATUS_ROW_RANGE if self.row_range else 0))
+
+    @property
     def splat_tiles(self) -> int:
         return sum(sum(band.counts.values()) for band in self.bands)
 
@@ -89,7 +111,8 @@
     cfg_per_band is one Config for every band, a list indexed by band, or a
     function of the band index (None means reset values). A band's first
     beat is the first beat of the stream or the first after a gs_tlast, and
-    beats after the last gs_tlast are counted as pending, not rendered.
+    beats after the last gs_tlast are counted as pending, not rendered. Only
+    a band's first beat, null or not, can set STATUS.ROW_RANGE.
     """
     result = StreamResult()
     band = None
@@ -99,6 +122,7 @@
                 row=tuser & 0x1F,
                 keyframe=bool(tuser & TUSER_KEYFRAME),
                 config=_config_for(cfg_per_band, len(result.bands)),
+                row_range=row_out_of_range(tuser & 0x1F),
             )
         band.beats += 1
 
@@ -120,4 +144,5 @@
 
     if band is not None:
         result.pending_beats = band.beats
+        result.pending_row_range = band.row_range
     return result
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/manuka/formats.py b/model/manuka/formats.py
--- a/model/manuka/formats.py	2026-12-26 16:38:17.845639903 +0000
+++ b/model/manuka/formats.py	2026-12-26 16:38:29.627410302 +0000
@@ -1,4 +1,4 @@
-"""Bus formats of the Manuka-RAST interface: beats, records, pixels, headers."""
+"""Bus formats of the Manuka-RAST interface: beats, records, pixels, headers, registers."""
 
 from dataclasses import dataclass
 from typing import NamedTuple
@@ -76,6 +76,15 @@
     return (row & 0x1F) | (TUSER_KEYFRAME if keyframe else 0) | (TUSER_NULL if null else 0)
 
 
+# Band rows 0 to 29 cover the keyframe; 30 and 31 lie below it
+BAND_ROWS = 30
+
+
+def row_out_of_range(row: int) -> bool:
+    """Whether a band row (gs_tuser[4:0]) sets STATUS.ROW_RANGE."""
+    return (row & 0x1F) >= BAND_ROWS
+
+
 # Splat record
 
 class Record(NamedTuple):
@@ -214,3 +223,16 @@
 
 def make_px_tuser(row: int, column: int, keyframe: bool) -> int:
     return (row & 0x1F) | (column << 5) | (int(bool(keyframe)) << 11)
+
+
+# Registers
+
+# ID: bits [7:0] are the revision, 0x01 in release 1.0
+REVISION = 0x02
+BLOCK_ID = 0x4D520000 | REVISION
+
+STATUS_TABLE_OVF = 1 << 0
+STATUS_LIST_OVF = 1 << 1
+STATUS_BUSY = 1 << 2
+STATUS_CORE_RESET = 1 << 3
+STATUS_ROW_RANGE = 1 << 4
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 16:38:17.846004226 +0000
+++ b/model/test_model.py	2026-12-26 16:38:38.001709332 +0000
@@ -14,6 +14,11 @@
 from manuka.band import render_stream
 from manuka.exptable import EXP, round_half_up
 from manuka.formats import (
+    BLOCK_ID,
+    REVISION,
+    STATUS_LIST_OVF,
+    STATUS_ROW_RANGE,
+    STATUS_TABLE_OVF,
     Config,
     Pixel,
     Record,
@@ -26,6 +31,7 @@
     pack_header,
     pack_pixel,
     pack_record,
+    row_out_of_range,
     unpack_header,
     unpack_pixel,
     unpack_record,
@@ -413,3 +419,67 @@
     assert band.counts[19] == 256 and band.list_ovf[19] and not band.list_ovf[18]
     assert band.list_dropped[19] == band.list_dropped[20] == 45
     assert not band.table_ovf
+
+
+# Revision 0x02: ID and STATUS.ROW_RANGE
+
+def test_block_id():
+    assert BLOCK_ID == 0x4D520002
+    assert REVISION == BLOCK_ID & 0xFF == 0x02
+    assert BLOCK_ID >> 8 == 0x4D520001 >> 8
+
+
+def test_rows_out_of_range():
+    assert [row for row in range(64) if row_out_of_range(row)] == [30, 31, 62, 63]
+
+
+def row_beat(row: int) -> int:
+    """A small Gaussian at the centre of tile column 19 of the row."""
+    y = (16 * row + 8 - 240) * 2.0 / 512
+    return make_beat((0.0, y, 2.0), UNIT_COV, 255, (9, 9, 9))
+
+
+@pytest.mark.parametrize("row", [0, 29, 30, 31])
+def test_row_range_empty_band(row):
+    result = render_stream([(0, make_tuser(row, null=True), 1)])
+    band = result.bands[0]
+    assert band.row == row and band.row_range == (row >= 30)
+    assert result.status == (STATUS_ROW_RANGE if row >= 30 else 0)
+    assert sorted(band.tiles) == list(range(40))
+
+
+@pytest.mark.parametrize("row", [29, 30, 31])
+def test_row_range_band_is_rendered(row):
+    beats = [(row_beat(row), make_tuser(row), 0), (row_beat(row), make_tuser(row), 1)]
+    band = render_stream(beats).bands[0]
+    assert band.row_range == (row >= 30)
+    assert len(band.records) == 2 and band.counts[19] == 2
+    assert band.tiles[19] != band.tiles[0]
+
+
+def test_row_range_first_beat_only():
+    later = [
+        (0, make_tuser(5, null=True), 0),
+        (row_beat(5), make_tuser(31), 0),
+        (row_beat(5), make_tuser(30, keyframe=True), 1),
+    ]
+    result = render_stream(later)
+    assert not result.bands[0].row_range and result.status == 0
+    assert result.bands[0].counts[19] == 2
+
+    leading_null = [(0, make_tuser(30, null=True), 0), (row_beat(30), make_tuser(3), 1)]
+    band = render_stream(leading_null).bands[0]
+    assert band.row == 30 and band.row_range and len(band.records) == 1
+
+
+def test_row_range_pending_and_other_flags():
+    beats = [(0, make_tuser(2, null=True), 1), (row_beat(31), make_tuser(31), 0)]
+    result = render_stream(beats)
+    assert not result.bands[0].row_range
+    assert result.pending_beats == 1 and result.pending_row_range and result.row_range
+
+    beat = make_beat((0.0, 1.03125, 2.0), UNIT_COV, 255, (9, 9, 9))
+    crowded = [(beat, make_tuser(31), 0)] * 300 + [(beat, make_tuser(31), 1)]
+    result = render_stream(crowded)
+    assert result.status == STATUS_LIST_OVF | STATUS_ROW_RANGE
+    assert not result.status & STATUS_TABLE_OVF
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-26 16:38:17.866632784 +0000
+++ b/tests/gen_cases.py	2026-12-26 16:38:51.059339418 +0000
@@ -16,7 +16,7 @@
 sys.path.insert(0, str(ROOT / "tests"))
 
 from manuka.band import gather, render_stream  # noqa: E402
-from manuka.formats import Config, unpack_record  # noqa: E402
+from manuka.formats import REVISION, Config, unpack_record  # noqa: E402
 from manuka.ifloat import if_to_fix  # noqa: E402
 from manuka.project import project, project_trace  # noqa: E402
 from manuka.render import composite_tile, splat_alpha, tile_order  # noqa: E402
@@ -49,6 +49,7 @@
     ("tmin", 176, 10),
     ("max_count", 192, 9),
     ("early", 201, 1),
+    ("row_range", 202, 1),
 )
 
 RUN_HEADER = (
@@ -56,6 +57,7 @@
     ("beats", 16, 16),
     ("tiles", 32, 16),
     ("splat_tiles", 48, 16),
+    ("revision", 216, 8),
     ("format", 224, 16),
     ("magic", 240, 16),
 )
@@ -90,6 +92,13 @@
 
 # Runs
 
+def empty_band(row: int, rng, config: Config = Config()) -> Band:
+    """One null beat, whose data would be drawn if it were taken as a Gaussian."""
+    band = Band(row, config=config)
+    band.add_null(scenes.decoy(band, rng))
+    return band
+
+
 def run_workload(rng):
     """Three dense bands: every tile holds at least 64 splats and no pixel stops early."""
     bands = []
@@ -115,7 +124,8 @@
 
 
 def run_resets(rng):
-    """Bands in the order that the resets run uses them, each on the row of its index."""
+    """Bands in the order that the resets run uses them, each on the row of its
+    index, then empty bands on rows 30 and 31, which set STATUS.ROW_RANGE."""
     bands = []
 
     # Core reset in mid-traffic, the first band overflowing the table
@@ -158,6 +168,8 @@
         band = Band(len(bands))
         scenes.scatter(band, rng, 5)
         bands.append(band)
+
+    bands += [empty_band(row, rng) for row in (30, 31)]
     return bands, {}
 
 
@@ -173,8 +185,8 @@
         band.add_null(scenes.decoy(band, rng))
         bands.append(band)
 
-    # The beats after the first carry another row and a keyframe bit, which
-    # only the first beat of a band may set.
+    # The beats after the first carry other rows, 30 and 31 among them, and a
+    # keyframe bit, which only the first beat of a band may set.
     inner = Band(2, keyframe=True)
     inner.add_null(scenes.decoy(inner, rng))
     scenes.scatter(inner, rng, 1)
@@ -183,7 +195,7 @@
     scenes.scatter(inner, rng, 2)
     inner.add_null(scenes.decoy(inner, rng))
     for i in range(1, len(inner.beats)):
-        inner.overrides[i] = (17, i == 3)
+        inner.overrides[i] = ((17, 30, 31)[i % 3], i == 3)
     bands.append(inner)
 
     sparse = Band(3)
@@ -198,6 +210,9 @@
     leading.add_null(scenes.decoy(leading, rng))
     scenes.scatter(leading, rng, 4)
     bands.append(leading)
+
+    # Rows beside the edge of STATUS.ROW_RANGE
+    bands += [empty_band(row, rng) for row in (29, 30, 31)]
     return bands, {}
 
 
@@ -430,6 +445,9 @@
                 band.add(tdata)
         rng.shuffle(band.beats)
         bands.append(band)
+
+    # STATUS.ROW_RANGE against clears written around the first beat
+    bands += [empty_band(row, rng) for row in (28, 29, 30, 31)]
     return bands, {}
 
 
@@ -547,6 +565,7 @@
             "znear": cfg.znear, "bg": cfg.bg, "tmin": cfg.tmin,
             "max_count": max(counts),
             "early": band.row in early_rows,
+            "row_range": model.row_range,
         }, DESCRIPTOR))
         first_beat += model.beats
         for column in range(COLUMNS):
@@ -561,6 +580,7 @@
         "beats": len(beats),
         "tiles": len(distinct),
         "splat_tiles": result.splat_tiles,
+        "revision": REVISION,
         "format": FORMAT,
         "magic": MAGIC,
     }, RUN_HEADER)
