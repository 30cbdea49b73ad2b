--- a/design.json
+++ b/design.json
@@ -29,7 +29,8 @@
     "plusargs": ["+test=workload", "+test=random", "+test=backpressure", "+test=limits", "+test=errors", "+test=resets", "+test=mixed",
                  "+test=resets +reset_cycles=1 +verilator+rand+reset+2 +verilator+seed+1001",
                  "+test=resets +reset_cycles=1 +verilator+rand+reset+2 +verilator+seed+1002",
-                 "+test=resets +reset_cycles=1 +verilator+rand+reset+2 +verilator+seed+1003"]
+                 "+test=resets +reset_cycles=1 +verilator+rand+reset+2 +verilator+seed+1003",
+                 "+test=clear", "+test=boundary"]
   },
   "spec": "doc/interface.rst",
   "model": "model/dabih_spe_model.py",
--- a/model/dabih_spe_model.py
+++ b/model/dabih_spe_model.py
@@ -10,6 +10,7 @@
 OPCODE_CODEBOOK = 1
 OPCODE_SHAPE = 2
 OPCODE_STATUS = 3
+OPCODE_CLEAR = 4
 
 ERR_CONFIG_IN_TILE = 1 << 0
 ERR_UNKNOWN_OPCODE = 1 << 1
@@ -189,6 +190,7 @@
     channels: int
     blocks: int
     may: int = 0
+    must: int = 0
 
 
 @dataclass
@@ -198,8 +200,10 @@
     codebook: list
     block: int = 0
     loaders: list = None
+    ahead: list = None
     activations: list = field(default_factory=list)
     entry_beats: int = 0
+    ahead_beats: int = 0
     sums: list = None
     must: int = 0
     may: int = 0
@@ -209,13 +213,31 @@
         self.new_block()
 
     def errors(self):
-        loaders = [loader.must | loader.may for loader in self.loaders]
-        return self.must | self.may | loaders[0] | loaders[1]
+        errors = self.must | self.may
+        for loader in self.loaders + (self.ahead or []):
+            errors |= loader.must | loader.may
+        return errors
+
+    def group_loaders(self):
+        return [GroupLoader((self.channels + 1) // 2), GroupLoader(self.channels // 2)]
 
     def new_block(self):
-        self.loaders = [GroupLoader((self.channels + 1) // 2), GroupLoader(self.channels // 2)]
+        self.loaders = self.ahead or self.group_loaders()
+        self.entry_beats = self.ahead_beats
+        self.ahead = None
+        self.ahead_beats = 0
         self.activations = []
-        self.entry_beats = 0
+
+    def take_entries(self, group, data):
+        # Beats among the activation beats belong to the next block
+        if not self.activations:
+            self.entry_beats += 1
+            self.loaders[group].take_beat(data)
+            return
+        if self.ahead is None:
+            self.ahead = self.group_loaders()
+        self.ahead_beats += 1
+        self.ahead[group].take_beat(data)
 
 
 class Engine:
@@ -227,6 +249,7 @@
         self.segments = [[]]
         self.open_statuses = []
         self.tile = None
+        self.next_tile = None
         self.reset()
 
     def reset(self):
@@ -237,56 +260,76 @@
         self.must = 0
         self.may = 0
         self.tile = None
+        self.next_tile = None
         if self.segments[-1]:
             self.segments.append([])
 
     def finish(self):
-        self.close_statuses(self.tile.errors() if self.tile else 0)
+        errors = 0
+        for tile in (self.tile, self.next_tile):
+            errors |= tile.errors() if tile else 0
+        self.close_statuses(errors)
 
     def close_statuses(self, tile_errors):
-        """The interface does not say in which cycle a status packet is formed, so a
-        packet may show every error up to the end of the first tile that ends after
-        the request."""
+        """The model does not follow the cycle in which a packet requested inside a
+        tile is formed. The packet may show every error up to the next beat that has
+        to wait for it: a tile started at a boundary, or an opcode 1 to 4 there."""
         for index in self.open_statuses:
             self.statuses[index].may = self.may | tile_errors
         self.open_statuses = []
 
     def beat(self, kind, data):
-        """Takes one west beat; returns ('tile', index), ('status', index) or None."""
+        """Takes one west beat; returns ('tile', index), ('status', index), ('clear', 0) or None."""
         if kind == WEST_CONFIG:
             return self.config(data)
         if self.tile is None:
+            self.close_statuses(0)
             self.tile = TileState(self.channels, self.blocks, list(self.codebook))
         tile = self.tile
         if kind == WEST_ACTIVATIONS:
             return self.activation(data)
-        assert not tile.activations, "entry beat inside a window load"
-        tile.entry_beats += 1
-        tile.loaders[kind - 1].take_beat(data)
+
+        # Entry beats among the last block's activation beats start the next tile
+        if tile.activations and tile.block == tile.blocks - 1:
+            assert kind == 1 or tile.channels > 1, "group 1 beat among the last activation beats when C = 1"
+            if self.next_tile is None:
+                self.next_tile = TileState(self.channels, self.blocks, list(self.codebook))
+            tile = self.next_tile
+        tile.take_entries(kind - 1, data)
         return None
 
     def config(self, data):
         opcode = data & 0xFF
-        in_tile = self.tile is not None
+        tile = self.next_tile or self.tile
         if opcode == OPCODE_STATUS:
-            self.statuses.append(Status(self.channels, self.blocks, self.may))
-            self.open_statuses.append(len(self.statuses) - 1)
+            if tile:
+                self.statuses.append(Status(self.channels, self.blocks, self.may))
+                self.open_statuses.append(len(self.statuses) - 1)
+            else:
+                # At a boundary the packet shows exactly the errors ahead of the request
+                self.close_statuses(0)
+                self.statuses.append(Status(self.channels, self.blocks, self.may, self.must))
             return ("status", len(self.statuses) - 1)
 
-        if opcode in (OPCODE_CODEBOOK, OPCODE_SHAPE) and in_tile:
+        if opcode in (OPCODE_CODEBOOK, OPCODE_SHAPE, OPCODE_CLEAR) and tile:
             error = ERR_CONFIG_IN_TILE
-        elif opcode == OPCODE_CODEBOOK:
-            self.codebook = [0] + [signed8(data >> (8 * k)) for k in range(1, 16)]
-            return None
-        elif opcode == OPCODE_SHAPE:
-            self.channels = (data >> 8 & 0xFF) + 1
-            self.blocks = (data >> 16 & 0xFF) + 1
+        elif opcode in (OPCODE_CODEBOOK, OPCODE_SHAPE, OPCODE_CLEAR):
+            self.close_statuses(0)
+            if opcode == OPCODE_CODEBOOK:
+                self.codebook = [0] + [signed8(data >> (8 * k)) for k in range(1, 16)]
+            elif opcode == OPCODE_SHAPE:
+                self.channels = (data >> 8 & 0xFF) + 1
+                self.blocks = (data >> 16 & 0xFF) + 1
+            else:
+                self.must = 0
+                self.may = 0
+                return ("clear", 0)
             return None
         else:
             error = ERR_UNKNOWN_OPCODE
 
-        if in_tile:
-            self.tile.must |= error
+        if tile:
+            tile.must |= error
         else:
             self.must |= error
             self.may |= error
@@ -325,9 +368,9 @@
 
         self.must |= tile.must
         self.may |= tile.must | tile.may
-        self.close_statuses(0)
         self.tiles.append(Tile(tile.channels, tile.blocks, tile.sums, reads, self.must, self.may))
-        self.tile = None
+        self.tile = self.next_tile
+        self.next_tile = None
         return ("tile", len(self.tiles) - 1)
 
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Writes the bench's case files into tests/cases."""
+"""Writes the bench's case files into tests/cases/eco1."""
 
 import argparse
 import random
@@ -12,6 +12,9 @@
 # West item kinds, in bits 135 to 132 of a line of NAME.west.hex
 BEAT, IDLE, DRAIN, RESET, RESUME, EAST, END = 0, 1, 2, 3, 4, 5, 15
 
+# Flags in the argument of a beat item, with the tile or status index in bits 23 to 3
+TAGS = {"tile": 1, "status": 2, "clear": 4}
+
 # East ready patterns
 EAST_HIGH, EAST_BURSTS, EAST_COIN = 0, 1, 2
 
@@ -61,6 +64,7 @@
         self.items = []
         self.measure = False
         self.reset_cases = False
+        self.late_reads = False
 
     # Stream items
 
@@ -90,6 +94,12 @@
             data |= self.rng.getrandbits(128) & ~0xFF
         self.beat(model.WEST_CONFIG, data)
 
+    def clear(self, junk=False):
+        data = model.OPCODE_CLEAR
+        if junk:
+            data |= self.rng.getrandbits(128) & ~0xFF
+        self.beat(model.WEST_CONFIG, data)
+
     def idle(self, cycles):
         self.item(IDLE, arg=cycles)
 
@@ -107,6 +117,11 @@
     def resume(self):
         self.item(RESUME)
 
+    def insert_config(self, start, opcode, junk=False):
+        """Puts a configuration beat at a random point inside the beats from start on."""
+        data = opcode | (self.rng.getrandbits(128) & ~0xFF if junk else 0)
+        self.items.insert(self.rng.randrange(start + 1, len(self.items)), [BEAT, model.WEST_CONFIG, data, 0])
+
     def east(self, mode, rate=0, burst=0):
         self.item(EAST, data=self.rng.getrandbits(32) | 1, arg=mode | rate << 4 | burst << 12)
 
@@ -132,8 +147,27 @@
             return {p: self.rng.randint(1, 15) for p in range(self.rng.randint(48, 63), 64)}
         return self.random_weights(self.rng.choice((0.1, 0.25, 0.5, 0.75)))
 
-    def block(self, group_words, rows=None, order="alternate", pad=None, gaps=0.0, extra=None):
-        """Entry beats of both groups, then the 16 activation beats."""
+    def block(self, group_words, rows=None, order="alternate", pad=None, gaps=0.0, extra=None, ahead=(),
+              ahead_from=1):
+        """Entry beats of both groups, then the 16 activation beats.
+
+        ahead holds (west_type, data) beats of the next block, sent one before each activation
+        beat from ahead_from on, and any left over before the 16th."""
+        for west_type, data in self.entry_sequence(group_words, order, pad, extra):
+            self.gap(gaps)
+            self.beat(west_type, data)
+        assert 1 <= ahead_from < 16
+        ahead = list(ahead)
+        for j, data in enumerate(activation_beats(rows or self.random_rows())):
+            if ahead and j >= ahead_from:
+                count = len(ahead) if j == 15 else 1
+                for west_type, payload in ahead[:count]:
+                    self.beat(west_type, payload)
+                del ahead[:count]
+            self.gap(gaps)
+            self.beat(model.WEST_ACTIVATIONS, data)
+
+    def entry_sequence(self, group_words, order="alternate", pad=None, extra=None):
         beats = [[], []]
         for g in (0, 1):
             words = list(group_words[g])
@@ -155,13 +189,11 @@
             self.rng.shuffle(sequence)
 
         taken = [0, 0]
+        entries = []
         for g in sequence:
-            self.gap(gaps)
-            self.beat(1 + g, beats[g][taken[g]])
+            entries.append((1 + g, beats[g][taken[g]]))
             taken[g] += 1
-        for data in activation_beats(rows or self.random_rows()):
-            self.gap(gaps)
-            self.beat(model.WEST_ACTIVATIONS, data)
+        return entries
 
     def gap(self, chance):
         if chance and self.rng.random() < chance:
@@ -196,7 +228,7 @@
         for i, tag in zip(positions, tags):
             item_tags[i] = tag
             if tag:
-                self.items[i][3] = (1 if tag[0] == "tile" else 2) | tag[1] << 2
+                self.items[i][3] = TAGS[tag[0]] | tag[1] << 3
 
         header = HEADER.format(seed=self.seed)
         with open(folder / f"{self.name}.west.hex", "w") as out:
@@ -236,9 +268,11 @@
         """Words of NAME.expect.hex, 128 bits each.
 
         Word 0 holds the tile and status counts, the ideal cycles, the nonzero-only
-        ideal, the measure flag, the flag that asks the bench for every reset case and
-        the watchdog limit, and word 1 the offsets of the tile and status tables and the
-        east latency. A tile record holds its header
+        ideal, the measure flag, the flag that asks the bench for every reset case, the
+        flag that asks it to time a tile whose reads start at A + 3 and the watchdog
+        limit, and word 1 the offsets of the tile and status tables and the east
+        latency. A status entry holds C - 1, B - 1 and the error bits that the packet
+        may and must show. A tile record holds its header
         (C, east_ready-high flag, error bits), one sum beat per channel, the groups in
         the order of leaving for each tie state, and each channel's read edge from A."""
         tiles = engine.tiles
@@ -256,7 +290,7 @@
         words += [0] * len(tiles)
         status_table = len(words)
         for status in engine.statuses:
-            words.append((status.channels - 1) | (status.blocks - 1) << 8 | status.may << 16)
+            words.append((status.channels - 1) | (status.blocks - 1) << 8 | status.may << 16 | status.must << 24)
 
         for index, tile in enumerate(tiles):
             words[tile_table + index] = len(words)
@@ -274,7 +308,7 @@
 
         words[0] = (len(tiles) | len(engine.statuses) << 16 | model.ideal_cycles(blocks) << 32
                     | model.nonzero_ideal_cycles(blocks) << 64 | int(self.measure) << 96
-                    | int(self.reset_cases) << 97 | limit << 104)
+                    | int(self.reset_cases) << 97 | int(self.late_reads) << 98 | limit << 104)
         words[1] = tile_table | status_table << 32 | model.EAST_LATENCY << 64
         return words
 
@@ -697,12 +731,234 @@
     return case
 
 
-RUNS = [workload, random_lists, backpressure, limits, errors, resets, mixed]
+def late_overflow_words():
+    """One list of 64 entries whose last quad holds a nonzero code at position 64."""
+    return list_words([1 + p % 15 for p in range(63)] + [0x10 | 7])
+
+
+def clears():
+    case = Case("clear", 18)
+
+    def words(channels, weights=None):
+        return case.lists([(weights or (lambda c: case.random_weights(0.3)))(c) for c in range(channels)])
+
+    def read_and_clear():
+        case.status()
+        case.clear()
+        case.status()
+
+    def every_error(status_inside):
+        """Bits 0 to 5 in one tile. Group 0 takes 270 words in block 0."""
+        case.shape(60, 2)
+        full = {p: case.rng.randint(1, 15) for p in range(64)}
+        lists = words(60, lambda c: full if c % 2 == 0 else {70: 5} if c == 3 else {c % 64: 1 + c % 15})
+        lists[1][0] = lists[1][0] & ~0x7F | 3
+        start = len(case.items)
+        case.block(lists)
+        case.codebook()
+        case.config(0xFF)
+        if status_inside:
+            case.status()
+        case.block(words(60), extra=[(0, case.rng.getrandbits(128))])
+        case.insert_config(start, model.OPCODE_CLEAR, junk=True)
+
+    for east in (EAST_HIGH, EAST_BURSTS):
+        # Position overflow from the tile's last quad, read right behind its last activation beat
+        case.east(east, rate=70, burst=12)
+        case.codebook()
+        case.shape(1, 1)
+        case.block([late_overflow_words(), []])
+        read_and_clear()
+
+        # One class of error at a time, read and then cleared
+        case.shape(2, 2)
+        case.block(words(2))
+        case.codebook()
+        case.block(words(2))
+        read_and_clear()
+
+        case.config(0x05, case.rng.getrandbits(128) & ~0xFF)
+        read_and_clear()
+        case.shape(3, 1)
+        start = len(case.items)
+        case.block(words(3))
+        case.insert_config(start, 0x00)
+        read_and_clear()
+
+        case.shape(2, 1)
+        lists = words(2, lambda c: {c + 5: 1 + c})
+        lists[0][0] = lists[0][0] & ~0x7F | 3
+        case.block(lists)
+        read_and_clear()
+
+        case.shape(3, 1)
+        case.block(words(3), extra=[(1, case.rng.getrandbits(128))])
+        read_and_clear()
+
+        case.shape(58, 1)
+        full = {p: case.rng.randint(1, 15) for p in range(64)}
+        case.block(words(58, lambda c: full if c % 2 == 0 else case.random_weights(0.1)))
+        read_and_clear()
+
+        case.shape(4, 1)
+        case.block(words(4, lambda c: {64: 3, 66: 9} if c == 1 else {c: 2}))
+        read_and_clear()
+
+        # Every class at once: read inside the tile and then cleared, and read at the boundary
+        every_error(status_inside=True)
+        case.clear()
+        case.status()
+        every_error(status_inside=False)
+        read_and_clear()
+
+        # Clears inside a tile: among entry beats, between blocks and among activation beats
+        case.shape(4, 2)
+        start = len(case.items)
+        case.block(words(4))
+        case.clear()
+        case.block(words(4))
+        case.items.insert(len(case.items) - 5, [BEAT, model.WEST_CONFIG, model.OPCODE_CLEAR, 0])
+        case.items.insert(start + 1, [BEAT, model.WEST_CONFIG, model.OPCODE_CLEAR, 0])
+        read_and_clear()
+
+        # A clear behind a codebook and ahead of a shape, all waiting for the sums of 40 channels
+        case.shape(40, 1)
+        lists = words(40, lambda c: {c % 64: 1 + c % 15})
+        lists[0][0] = lists[0][0] & ~0x7F | 2
+        case.block(lists)
+        case.codebook()
+        case.clear(junk=True)
+        case.shape(6, 1)
+        case.status()
+        case.tile(6, 1)
+        case.status()
+
+        # Back-to-back clears
+        case.shape(2, 1)
+        case.block(words(2, lambda c: {64 + c: 4}))
+        case.clear()
+        case.clear()
+        case.status()
+        case.block(words(2, lambda c: {65: 1 + c}))
+        case.status()
+        case.clear()
+        case.clear()
+        case.clear()
+        case.status()
+
+        # A clear as the first beat after reset, with errors set before it
+        case.shape(3, 1)
+        case.block(words(3, lambda c: {64: 1}))
+        case.drain()
+        case.reset()
+        case.resume()
+        case.clear()
+        case.status()
+
+    case.drain()
+    case.status()
+    case.item(END)
+    return case
+
+
+def boundaries():
+    case = Case("boundary", 19)
+    case.late_reads = True
+
+    def words(channels, weights=None):
+        return case.lists([(weights or (lambda c: case.random_weights(0.3)))(c) for c in range(channels)])
+
+    def read_and_clear():
+        case.status()
+        case.clear()
+        case.status()
+
+    def overlapped_tiles(channels, blocks, ahead_from, following, next_lists=None):
+        """A tile whose last activation beats carry the next tile's first entry beats.
+
+        following() sends the beats between the two tiles' activation beats."""
+        for _ in range(blocks - 1):
+            case.block(words(channels))
+        ahead = case.entry_sequence(next_lists or words(channels))
+        case.block(words(channels), ahead=ahead, ahead_from=ahead_from)
+        following()
+        case.block([[], []])
+        for _ in range(blocks - 1):
+            case.block(words(channels))
+
+    for east in (EAST_HIGH, EAST_BURSTS, EAST_COIN):
+        case.east(east, rate=60, burst=10)
+        case.codebook()
+
+        # The next tile starts among the last activation beats, so a shape and a clear behind them
+        # are dropped, and that tile keeps C = 4 and B = 2
+        case.shape(4, 2)
+        overlapped_tiles(4, 2, 2, lambda: (case.shape(6, 3), case.clear()))
+        read_and_clear()
+
+        # One beat of each group just ahead of the 15th and 16th activation beats, then a codebook
+        case.shape(2, 1)
+        overlapped_tiles(2, 1, 14, case.codebook)
+        read_and_clear()
+
+        # C = 1, with two group 0 beats just ahead of the 16th activation beat. The second waits a
+        # cycle for its loader, so the 16th beat waits behind it and the reads start at A + 3.
+        case.shape(1, 1)
+        every_third = words(1, lambda c: {p: 1 + p % 15 for p in range(0, 64, 3)})
+        overlapped_tiles(1, 1, 15, lambda: case.shape(3, 1), every_third)
+        read_and_clear()
+
+        # Two status requests just ahead of the 16th activation beat. The second waits for the
+        # first packet's slot, and the 16th beat must not wait behind it.
+        case.shape(3, 1)
+        case.block(words(3), ahead=[(model.WEST_CONFIG, model.OPCODE_STATUS)] * 2, ahead_from=15)
+        read_and_clear()
+
+        # A malformed length of the next tile, a clear and a status request among the tiles
+        case.shape(4, 1)
+        lists = words(4, lambda c: {c + 5: 1 + c})
+        lists[1][0] = lists[1][0] & ~0x7F | 3
+        overlapped_tiles(4, 1, 5, lambda: (case.clear(), case.status()), lists)
+        read_and_clear()
+
+        # Within a tile, each block's entry beats among the previous block's activation beats
+        case.shape(6, 3)
+        ahead = case.entry_sequence(words(6))
+        case.block(words(6), ahead=ahead, ahead_from=3)
+        ahead = case.entry_sequence(words(6))
+        case.block([[], []], ahead=ahead, ahead_from=1)
+        case.block([[], []])
+        case.shape(5, 1)
+        case.status()
+        case.tile(5, 1)
+        case.status()
+
+        # Status then clear with no tile pending, then clear and status ahead of a malformed length
+        case.shape(1, 1)
+        case.block(words(1, lambda c: {64: 6}))
+        case.drain()
+        case.status()
+        case.clear()
+        case.status()
+        case.clear()
+        case.status()
+        lists = words(1, lambda c: {9: 2})
+        lists[0][0] = lists[0][0] & ~0x7F | 3
+        case.block(lists)
+        read_and_clear()
+
+    case.drain()
+    case.status()
+    case.item(END)
+    return case
+
+
+RUNS = [workload, random_lists, backpressure, limits, errors, resets, mixed, clears, boundaries]
 
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
-    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
+    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "eco1")
     args = parser.parse_args()
     args.out.mkdir(parents=True, exist_ok=True)
     for run in RUNS:
--- a/rtl/dabih_spe.sv
+++ b/rtl/dabih_spe.sv
@@ -46,6 +46,8 @@
     logic         block_close;
     logic         block_loaded;
     logic         status_pending;
+    logic         status_in_flight;
+    logic [1:0]   loader_holding;
     logic         status_request;
     logic [1:0]   malformed_length;
     logic [1:0]   list_count_error;
@@ -73,10 +75,12 @@
         .window_open         (window_open),
         .tile_last_block     (tile_last_block),
         .tiles_idle          (tiles_idle),
+        .loader_holding      (loader_holding),
         .window_write_enable (window_write_enable),
         .block_close         (block_close),
         .block_loaded        (block_loaded),
         .status_pending      (status_pending),
+        .status_in_flight    (status_in_flight),
         .status_request      (status_request),
         .malformed_length    (malformed_length),
         .list_count_error    (list_count_error),
@@ -170,6 +174,7 @@
             .beat_valid       (entry_valid[g]),
             .beat_data        (beat_data),
             .ready            (entry_ready[g]),
+            .holding          (loader_holding[g]),
             .block_close      (block_close),
             .list_total       (list_total[g]),
             .write_enable     (bank_write_enable[g]),
@@ -330,6 +335,7 @@
         .sum_data           (sum_data),
         .status_request     (status_request),
         .status_pending     (status_pending),
+        .status_in_flight   (status_in_flight),
         .error_bits         (error_bits),
         .channels_minus_one (channels_minus_one),
         .blocks_minus_one   (blocks_minus_one),
--- a/rtl/east_port.sv
+++ b/rtl/east_port.sv
@@ -25,6 +25,7 @@
 
     input  logic           status_request,
     output logic           status_pending,
+    output logic           status_in_flight,
     input  logic [5:0]     error_bits,
     input  logic [7:0]     channels_minus_one,
     input  logic [7:0]     blocks_minus_one,
@@ -112,6 +113,8 @@
         end
     end
 
+    assign status_in_flight = |(packet_slot & ~marker_slot);
+
     // Done marker bookkeeping
     always_ff @(posedge clk) begin
         if (!reset_n) begin
--- a/rtl/entry_loader.sv
+++ b/rtl/entry_loader.sv
@@ -9,6 +9,7 @@
     input  logic         beat_valid,
     input  logic [127:0] beat_data,
     output logic         ready,
+    output logic         holding,
     input  logic         block_close,
     input  logic [7:0]   list_total,
 
@@ -42,6 +43,7 @@
     assign bank_full = word_address[8];
     assign list_start = list_words_left == 4'd0;
     assign write_enable = word_valid & ~lists_finished & ~bank_full;
+    assign holding = word_valid | (word_address != 9'd0);
 
     // Length forcing
     logic [6:0] length;
--- a/rtl/west_port.sv
+++ b/rtl/west_port.sv
@@ -1,7 +1,9 @@
 // The west port buffers incoming beats and hands each one to an entry loader, the window or the
 // configuration logic. A beat lands in the head register, or in a skid register behind it while
 // the head is stalled, so west_ready can come from a flop. Codebook and shape beats take effect
-// only between tiles, and the error pulses of every unit collect in the sticky error bits.
+// only between tiles, and the error pulses of every unit collect in the sticky error bits, which
+// opcode 4 clears between tiles. At a tile boundary a status request waits for the previous tile,
+// and the beat behind it waits until its packet has been formed.
 module west_port (
     input  logic         clk,
     input  logic         rst_n,
@@ -21,11 +23,13 @@
     input  logic         window_open,
     input  logic         tile_last_block,
     input  logic         tiles_idle,
+    input  logic [1:0]   loader_holding,
     output logic [15:0]  window_write_enable,
     output logic         block_close,
     output logic         block_loaded,
 
     input  logic         status_pending,
+    input  logic         status_in_flight,
     output logic         status_request,
 
     input  logic [1:0]   malformed_length,
@@ -48,6 +52,7 @@
     localparam logic [7:0] OPCODE_CODEBOOK = 8'd1;
     localparam logic [7:0] OPCODE_SHAPE = 8'd2;
     localparam logic [7:0] OPCODE_STATUS = 8'd3;
+    localparam logic [7:0] OPCODE_CLEAR = 8'd4;
 
     // Head and skid registers
     logic         head_valid;
@@ -121,6 +126,19 @@
         west_ready <= rst_n & reset_stage_n & reset_n & ~skid_valid_next & ~(head_status_next & (status_pending | status_request));
     end
 
+    // Boundary rules
+    // Between tiles, a status packet shows exactly the beats ahead of its request. So the
+    // request waits until the previous tile is idle, and every beat behind it waits until the
+    // packet has left the east port's slot stages.
+    logic       in_tile;
+    logic       status_busy;
+    logic       boundary_hold;
+    logic       boundary_ready;
+
+    assign status_busy = status_pending | status_in_flight;
+    assign boundary_hold = ~in_tile & status_busy;
+    assign boundary_ready = tiles_idle & ~status_busy;
+
     // Beat decode
     logic       head_activation;
     logic       head_config;
@@ -135,24 +153,23 @@
     assign head_entry[0] = head_valid & (head_type == TYPE_ENTRY_G0);
     assign head_entry[1] = head_valid & (head_type == TYPE_ENTRY_G1);
     assign opcode = head_data[7:0];
-    assign config_setting = head_config & ((opcode == OPCODE_CODEBOOK) | (opcode == OPCODE_SHAPE));
+    assign config_setting = head_config & ((opcode == OPCODE_CODEBOOK) | (opcode == OPCODE_SHAPE) | (opcode == OPCODE_CLEAR));
     assign config_status = head_config & (opcode == OPCODE_STATUS);
-    assign config_unknown = head_config & ~config_setting & ~config_status;
+    assign config_unknown = head_config & ~config_setting & ~config_status & ~boundary_hold;
 
     // Dispatch
     logic [3:0] beat_index;
-    logic       in_tile;
     logic       first_beat;
     logic       take_activation;
     logic       config_dropped;
     logic       config_write;
 
     assign first_beat = beat_index == 4'd0;
-    assign take_activation = head_activation & (~first_beat | (window_open & entry_ready[0] & entry_ready[1]));
-    assign entry_valid = head_entry & entry_ready;
+    assign take_activation = head_activation & (~first_beat | (window_open & entry_ready[0] & entry_ready[1] & ~boundary_hold));
+    assign entry_valid = head_entry & entry_ready & {2{~boundary_hold}};
     assign config_dropped = config_setting & in_tile;
-    assign config_write = config_setting & ~in_tile & tiles_idle;
-    assign status_request = config_status & ~status_pending;
+    assign config_write = config_setting & ~in_tile & boundary_ready;
+    assign status_request = config_status & (in_tile ? ~status_pending : boundary_ready);
     assign pop = take_activation | (|entry_valid) | config_dropped | config_write | status_request | config_unknown;
 
     assign beat_data = head_data;
@@ -161,6 +178,8 @@
     assign window_write_enable = take_activation ? (16'd1 << beat_index) : 16'd0;
 
     // Tile boundary tracking
+    // Entry beats taken among the last block's activation beats belong to the next tile, so
+    // the tile stays open while a loader still holds their words.
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             beat_index <= 4'd0;
@@ -169,7 +188,7 @@
             if (take_activation) begin
                 beat_index <= beat_index + 4'd1;
             end
-            if (block_loaded & tile_last_block) begin
+            if (block_loaded & tile_last_block & (loader_holding == 2'b00)) begin
                 in_tile <= 1'b0;
             end else if (take_activation | (|entry_valid)) begin
                 in_tile <= 1'b1;
@@ -225,7 +244,11 @@
     end
 
     // Sticky errors
+    // An error recorded in the cycle of a clear stays set.
     logic [5:0] error_set;
+    logic       error_clear;
+
+    assign error_clear = config_write & (opcode == OPCODE_CLEAR);
 
     assign error_set[0] = config_dropped;
     assign error_set[1] = config_unknown;
@@ -238,7 +261,7 @@
         if (!reset_n) begin
             error_bits <= 6'd0;
         end else begin
-            error_bits <= error_bits | error_set;
+            error_bits <= (error_bits & {6{~error_clear}}) | error_set;
         end
     end
 
--- a/tb/dabih_spe_tb.sv
+++ b/tb/dabih_spe_tb.sv
@@ -66,6 +66,7 @@
     longint nonzero_ideal_cycles;
     bit measure;
     bit reset_cases;
+    bit late_reads;
     longint cycle_limit;
 
     // Run state
@@ -104,6 +105,7 @@
     // Expected east beats
     int tile_queue [QUEUE];
     longint tile_a_edge [QUEUE];
+    int tile_wait [QUEUE];
     int tile_head = 0;
     int tile_count = 0;
     int status_queue [QUEUE];
@@ -120,6 +122,19 @@
     int parts_seen = 0;
     int last_winner = 1;
     logic [7:0] errors_seen = 8'd0;
+    int cleared_tiles = 0;
+
+    // West buffer as the ports show it
+    localparam int TRACKED = 8;
+    logic [1:0] waiting_type [TRACKED];
+    bit waiting_first [TRACKED];
+    int waiting_tile [TRACKED];
+    longint waiting_edge [TRACKED];
+    int waiting_count = 0;
+    bit buffer_known = 1'b1;
+    longint loader_taken [2] = '{-2, -2};
+    int activation_count = 0;
+    logic [1:0] last_type = 2'd0;
 
     // East monitor
     bit held = 1'b0;
@@ -138,6 +153,9 @@
     int tiles_checked = 0;
     int tiles_lost = 0;
     int statuses_checked = 0;
+    int tiles_timed = 0;
+    int tiles_late = 0;
+    int tiles_untimed = 0;
     int resets_done = 0;
 
     // Reset cases seen
@@ -192,8 +210,8 @@
         if ($value$plusargs("reset_cycles=%d", reset_left) && reset_left < 1) begin
             fail("+reset_cycles= must be at least 1");
         end
-        $readmemh({"tests/cases/", test, ".west.hex"}, items);
-        $readmemh({"tests/cases/", test, ".expect.hex"}, expected);
+        $readmemh({"tests/cases/eco1/", test, ".west.hex"}, items);
+        $readmemh({"tests/cases/eco1/", test, ".expect.hex"}, expected);
 
         tile_table = int'(expected[1][31:0]);
         status_table = int'(expected[1][63:32]);
@@ -202,6 +220,7 @@
         nonzero_ideal_cycles = longint'(expected[0][95:64]);
         measure = expected[0][96];
         reset_cases = expected[0][97];
+        late_reads = expected[0][98];
         cycle_limit = longint'(expected[0][127:104]);
         if (tile_table != 2 || cycle_limit == 0) begin
             fail({"case files of ", test, " are missing or unreadable"});
@@ -244,6 +263,9 @@
         if (east_move && !failed) begin
             take_east();
         end
+        if (started && !failed) begin
+            follow_buffer();
+        end
         if (west_move && !failed) begin
             take_west(reset_edge);
         end
@@ -340,23 +362,122 @@
                 if (tile_count == QUEUE) begin
                     fail("bench tile queue full");
                 end
-                tile_queue[(tile_head + tile_count) % QUEUE] = int'(arg[23:2]);
+                tile_queue[(tile_head + tile_count) % QUEUE] = int'(arg[23:3]);
                 tile_a_edge[(tile_head + tile_count) % QUEUE] = edge_number;
+                tile_wait[(tile_head + tile_count) % QUEUE] = -1;
                 tile_count++;
             end
             if (arg[1]) begin
                 if (status_count == QUEUE) begin
                     fail("bench status queue full");
                 end
-                status_queue[(status_head + status_count) % QUEUE] = int'(arg[23:2]);
+                status_queue[(status_head + status_count) % QUEUE] = int'(arg[23:3]);
                 status_must[(status_head + status_count) % QUEUE] = errors_seen;
                 status_count++;
             end
+
+            // A clear can move before the tiles ahead of it have left, and it removes their errors
+            if (arg[2]) begin
+                errors_seen = 8'd0;
+                cleared_tiles = tile_count;
+            end
+        end
+        if (!reset_edge) begin
+            track_beat(item[129:128], arg[0] ? (tile_head + tile_count - 1) % QUEUE : -1);
         end
         offering = 1'b0;
         item_index++;
     endtask
 
+    // The 16th activation beat can wait in the west port's buffer behind an entry beat whose loader
+    // is busy, and the reads then start a cycle later. Behind any other beat they start at A + 2.
+    // We follow the buffer from the moves. A first activation beat or a configuration beat waits on
+    // state that the ports do not show, so we lose track there until west_ready is high behind a
+    // later activation beat, which is then alone in the buffer. A tile whose 16th beat follows an
+    // entry beat while we have lost track is not timed.
+    task automatic track_beat(input logic [1:0] west_type, input int tile);
+        if (waiting_count == TRACKED) begin
+            drop_oldest();
+            buffer_known = 1'b0;
+        end
+        if (tile >= 0 && (last_type == 2'd0 || last_type == 2'd3)) begin
+            tile_wait[tile] = 0;
+            tile = -1;
+        end
+        waiting_type[waiting_count] = west_type;
+        waiting_first[waiting_count] = west_type == 2'd0 && activation_count == 0;
+        waiting_tile[waiting_count] = tile;
+        waiting_edge[waiting_count] = edge_number;
+        waiting_count++;
+        if (west_type == 2'd0) begin
+            activation_count = (activation_count + 1) % 16;
+        end
+        last_type = west_type;
+    endtask
+
+    task automatic follow_buffer();
+        int last = waiting_count - 1;
+        int group;
+
+        // Back in step
+        if (!buffer_known && waiting_count != 0 && west_ready && waiting_type[last] == 2'd0
+                && !waiting_first[last] && waiting_edge[last] == edge_number - 1) begin
+            waiting_type[0] = waiting_type[last];
+            waiting_first[0] = 1'b0;
+            waiting_tile[0] = waiting_tile[last];
+            waiting_edge[0] = waiting_edge[last];
+            waiting_count = 1;
+            loader_taken = '{edge_number - 1, edge_number - 1};
+            buffer_known = 1'b1;
+        end
+        if (!buffer_known || waiting_count == 0 || waiting_edge[0] >= edge_number) begin
+            return;
+        end
+
+        // Head of the buffer
+        case (waiting_type[0])
+            2'd0: begin
+                if (waiting_first[0]) begin
+                    buffer_known = 1'b0;
+                    return;
+                end
+                if (waiting_tile[0] >= 0) begin
+                    tile_wait[waiting_tile[0]] = int'(edge_number - tile_a_edge[waiting_tile[0]]) - 1;
+                end
+            end
+            2'd3: begin
+                buffer_known = 1'b0;
+                return;
+            end
+            default: begin
+                group = int'(waiting_type[0]) - 1;
+                if (edge_number < loader_taken[group] + 2) begin
+                    return;
+                end
+                loader_taken[group] = edge_number;
+            end
+        endcase
+        drop_oldest();
+    endtask
+
+    task automatic drop_oldest();
+        for (int i = 1; i < waiting_count; i++) begin
+            waiting_type[i - 1] = waiting_type[i];
+            waiting_first[i - 1] = waiting_first[i];
+            waiting_tile[i - 1] = waiting_tile[i];
+            waiting_edge[i - 1] = waiting_edge[i];
+        end
+        waiting_count--;
+    endtask
+
+    task automatic clear_buffer();
+        waiting_count = 0;
+        buffer_known = 1'b1;
+        loader_taken = '{-2, -2};
+        activation_count = 0;
+        last_type = 2'd0;
+    endtask
+
     // East beat taken
     task automatic take_east();
         last_east_edge = edge_number;
@@ -422,8 +543,8 @@
             return;
         end
         index = status_queue[status_head];
-        must = status_must[status_head];
         entry = word(status_table + index);
+        must = status_must[status_head] | entry[31:24];
         errors = east_data[15:8];
         if (east_data[7:4] != 4'd0 || east_data[127:32] != '0) begin
             fail($sformatf("status %0d: bits outside the fields are set: %032h", index, east_data));
@@ -504,9 +625,9 @@
             end
 
             // Sum beats must leave exactly as the read schedule says while east_ready is high
-            if (header[9]) begin
+            if (header[9] && tile_wait[tile_head] >= 0) begin
                 logic [127:0] slot = word(timing + channel);
-                int read = last_winner == 1 ? int'(slot[15:0]) : int'(slot[47:32]);
+                int read = (last_winner == 1 ? int'(slot[15:0]) : int'(slot[47:32])) + tile_wait[tile_head];
                 bit uncontended = last_winner == 1 ? slot[16] : slot[48];
                 int latency = int'(got_load[beat] - tile_a_edge[tile_head]) - read;
                 if (latency != east_latency) begin
@@ -526,8 +647,19 @@
             return;
         end
 
+        if (header[9] && tile_wait[tile_head] >= 0) begin
+            tiles_timed++;
+            tiles_late += tile_wait[tile_head] > 0;
+        end else if (header[9]) begin
+            tiles_untimed++;
+        end
+
         last_winner = int'(got_groups[channels - 1]);
-        errors_seen = header[23:16];
+        if (cleared_tiles > 0) begin
+            cleared_tiles--;
+        end else begin
+            errors_seen = header[23:16];
+        end
         tiles_checked++;
         tile_head = (tile_head + 1) % QUEUE;
         tile_count--;
@@ -590,6 +722,8 @@
         clear_tile();
         last_winner = 1;
         errors_seen = 8'd0;
+        cleared_tiles = 0;
+        clear_buffer();
         if (jump_pending) begin
             if (resume_index >= 0) begin
                 item_index = resume_index;
@@ -744,6 +878,12 @@
                  test, reset_edges, minimum_resets, busy_resets, back_to_back, gaps_seen);
         $display("test=%s: at their first edge %0d west beats dropped and %0d east beats left, %0d beats offered at release",
                  test, west_dropped, east_left, first_cycle_offers);
+        $display("test=%s: %0d tiles timed, %0d of them with the reads from A + 3, %0d with east_ready high but not timed",
+                 test, tiles_timed, tiles_late, tiles_untimed);
+        if (late_reads && tiles_late == 0) begin
+            fail("no tile was timed with its reads from A + 3");
+            return;
+        end
         if (reset_cases) begin
             check_reset_cases();
             if (failed) begin
