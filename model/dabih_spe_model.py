"""Reference model of Dabih-SPE as seen at its ports."""

from dataclasses import dataclass, field

MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1

WEST_ACTIVATIONS = 0
WEST_CONFIG = 3
OPCODE_CODEBOOK = 1
OPCODE_SHAPE = 2
OPCODE_STATUS = 3

ERR_CONFIG_IN_TILE = 1 << 0
ERR_UNKNOWN_OPCODE = 1 << 1
ERR_MALFORMED_LENGTH = 1 << 2
ERR_LIST_COUNT = 1 << 3
ERR_BANK_OVERFLOW = 1 << 4
ERR_POSITION_OVERFLOW = 1 << 5

BANK_WORDS = 256
ACTIVATION_BEATS = 16
MARKER_BEATS = 120

# Port-visible schedule, in edges
FIRST_READ = 2
ASK_DELAY = 2
RETRY_DELAY = 3
EAST_LATENCY = 9

# The interface does not say whether the lists that a bank overflow leaves out
# also set list_count. True or False makes the bench insist on one reading, and
# None accepts either.
OVERFLOW_SETS_LIST_COUNT = None


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def forced_length(n):
    return 4 * min(16, max(1, -(-n // 4)))


def marker_count(channels):
    return -(-channels // MARKER_BEATS)


def list_quads(word_list, n):
    quads = []
    for word in word_list:
        quads += [word & MASK32, word >> 32 & MASK32]
    return quads[1:1 + n // 4]


def quad_entries(quads):
    return [quad >> (8 * k) & 0xFF for quad in quads for k in range(4)]


def entry_positions(entries):
    """Yields (position, code) of every entry, position not yet taken modulo 64."""
    position = -1
    for entry in entries:
        position += (entry >> 4) + 1
        yield position, entry & 0xF


class GroupLoader:
    """Receives one group's lists of one block, word by word."""

    def __init__(self, list_count):
        self.list_count = list_count
        self.lists = []
        self.pending = []
        self.word_index = 0
        self.must = 0
        self.may = 0
        self.overflow_missing = False

    def complete(self):
        return len(self.lists) == self.list_count

    def take_beat(self, data):
        if self.complete():
            self.must |= ERR_LIST_COUNT
            return
        for word in (data & MASK64, data >> 64 & MASK64):
            if self.complete():
                break
            self.take_word(word)

    def take_word(self, word):
        stored = self.word_index < BANK_WORDS
        self.word_index += 1
        if not stored:
            self.must |= ERR_BANK_OVERFLOW
        self.pending.append((word, stored))

        raw = self.pending[0][0] & 0x7F
        n = forced_length(raw)
        if len(self.pending) == 1 and raw != n:
            # A length quad that was dropped may not be parsed at all
            if stored:
                self.must |= ERR_MALFORMED_LENGTH
            else:
                self.may |= ERR_MALFORMED_LENGTH
        words = (1 + n // 4 + 1) // 2
        if len(self.pending) < words:
            return

        if all(kept for _, kept in self.pending):
            self.lists.append(quad_entries(list_quads([w for w, _ in self.pending], n)))
        else:
            self.lists.append(None)
            self.overflow_missing = True
        self.pending = []

    def finish(self):
        """Ends the block's lists at its first activation beat."""
        missing = self.list_count - len(self.lists)
        if missing:
            self.must |= ERR_LIST_COUNT
            self.lists += [None] * missing
        if self.overflow_missing and OVERFLOW_SETS_LIST_COUNT is not False:
            if OVERFLOW_SETS_LIST_COUNT:
                self.must |= ERR_LIST_COUNT
            else:
                self.may |= ERR_LIST_COUNT
        self.may |= self.must

    def reads(self):
        return [1 if entries is None else len(entries) // 4 for entries in self.lists]


def block_sum(entries, codebook, window):
    """Sums of one list over one block, and the error bits that it raises."""
    sums = [0, 0, 0, 0]
    errors = 0
    for position, code in entry_positions(entries or []):
        if code == 0:
            continue
        if position >= 64:
            errors |= ERR_POSITION_OVERFLOW
        for pixel in range(4):
            sums[pixel] += codebook[code] * window[position % 64][pixel]
    return sums, errors


def window_rows(beats):
    """Activation of position and pixel, from a block's 16 beats."""
    rows = []
    for data in beats:
        for i in range(4):
            rows.append([signed8(data >> (32 * i + 8 * p)) for p in range(4)])
    return rows


@dataclass
class BlockRecord:
    entry_beats: int
    reads: tuple
    nonzero_reads: tuple
    last: bool
    channels: int


@dataclass
class Tile:
    channels: int
    blocks: int
    sums: list
    reads: tuple
    must: int = 0
    may: int = 0

    def grants(self, last_winner):
        return slot_grants(self.reads[0], self.reads[1], last_winner)

    def groups(self, last_winner):
        return [grant[0] for grant in self.grants(last_winner)]

    def markers(self, last_winner):
        return marker_parts(self.groups(last_winner))


@dataclass
class Status:
    channels: int
    blocks: int
    may: int = 0


@dataclass
class TileState:
    channels: int
    blocks: int
    codebook: list
    block: int = 0
    loaders: list = None
    activations: list = field(default_factory=list)
    entry_beats: int = 0
    sums: list = None
    must: int = 0
    may: int = 0

    def __post_init__(self):
        self.sums = [[0, 0, 0, 0] for _ in range(self.channels)]
        self.new_block()

    def errors(self):
        loaders = [loader.must | loader.may for loader in self.loaders]
        return self.must | self.may | loaders[0] | loaders[1]

    def new_block(self):
        self.loaders = [GroupLoader((self.channels + 1) // 2), GroupLoader(self.channels // 2)]
        self.activations = []
        self.entry_beats = 0


class Engine:
    """Follows the west stream beat by beat and records what the east port must show."""

    def __init__(self):
        self.tiles = []
        self.statuses = []
        self.segments = [[]]
        self.open_statuses = []
        self.tile = None
        self.reset()

    def reset(self):
        self.finish()
        self.codebook = [0] * 16
        self.channels = 1
        self.blocks = 1
        self.must = 0
        self.may = 0
        self.tile = None
        if self.segments[-1]:
            self.segments.append([])

    def finish(self):
        self.close_statuses(self.tile.errors() if self.tile else 0)

    def close_statuses(self, tile_errors):
        """The interface does not say in which cycle a status packet is formed, so a
        packet may show every error up to the end of the first tile that ends after
        the request."""
        for index in self.open_statuses:
            self.statuses[index].may = self.may | tile_errors
        self.open_statuses = []

    def beat(self, kind, data):
        """Takes one west beat; returns ('tile', index), ('status', index) or None."""
        if kind == WEST_CONFIG:
            return self.config(data)
        if self.tile is None:
            self.tile = TileState(self.channels, self.blocks, list(self.codebook))
        tile = self.tile
        if kind == WEST_ACTIVATIONS:
            return self.activation(data)
        assert not tile.activations, "entry beat inside a window load"
        tile.entry_beats += 1
        tile.loaders[kind - 1].take_beat(data)
        return None

    def config(self, data):
        opcode = data & 0xFF
        in_tile = self.tile is not None
        if opcode == OPCODE_STATUS:
            self.statuses.append(Status(self.channels, self.blocks, self.may))
            self.open_statuses.append(len(self.statuses) - 1)
            return ("status", len(self.statuses) - 1)

        if opcode in (OPCODE_CODEBOOK, OPCODE_SHAPE) and in_tile:
            error = ERR_CONFIG_IN_TILE
        elif opcode == OPCODE_CODEBOOK:
            self.codebook = [0] + [signed8(data >> (8 * k)) for k in range(1, 16)]
            return None
        elif opcode == OPCODE_SHAPE:
            self.channels = (data >> 8 & 0xFF) + 1
            self.blocks = (data >> 16 & 0xFF) + 1
            return None
        else:
            error = ERR_UNKNOWN_OPCODE

        if in_tile:
            self.tile.must |= error
        else:
            self.must |= error
            self.may |= error
        return None

    def activation(self, data):
        tile = self.tile
        if not tile.activations:
            for loader in tile.loaders:
                loader.finish()
                tile.must |= loader.must
                tile.may |= loader.may
        tile.activations.append(data)
        if len(tile.activations) < ACTIVATION_BEATS:
            return None

        window = window_rows(tile.activations)
        lists = [tile.loaders[c % 2].lists[c // 2] for c in range(tile.channels)]
        for channel, entries in enumerate(lists):
            sums, errors = block_sum(entries, tile.codebook, window)
            tile.must |= errors
            tile.sums[channel] = [(a + b) & MASK32 for a, b in zip(tile.sums[channel], sums)]

        last = tile.block == tile.blocks - 1
        reads = tuple(loader.reads() for loader in tile.loaders)
        nonzero_reads = tuple(
            sum(-(-sum(1 for _, code in entry_positions(entries or []) if code) // 4)
                for entries in lists[g::2])
            for g in (0, 1))
        self.segments[-1].append(
            BlockRecord(tile.entry_beats, tuple(map(sum, reads)), nonzero_reads, last, tile.channels))
        if not last:
            tile.block += 1
            tile.new_block()
            return None

        self.must |= tile.must
        self.may |= tile.must | tile.may
        self.close_statuses(0)
        self.tiles.append(Tile(tile.channels, tile.blocks, tile.sums, reads, self.must, self.may))
        self.tile = None
        return ("tile", len(self.tiles) - 1)


def slot_grants(reads0, reads1, last_winner):
    """East slot grants of a last block in the order given, as tuples
    (group, channel in group, edge of the winning read counted from A, uncontended).

    last_winner is the group that received the most recent slot, 1 after reset."""
    reads = (reads0, reads1)
    channel = [0, 0]
    next_read = [FIRST_READ, FIRST_READ]
    quads_left = [r[0] if r else 0 for r in reads]
    shifted = [False, False]
    grants = []

    while True:
        asks = {}
        for g in (0, 1):
            if channel[g] < len(reads[g]):
                asks[g] = next_read[g] + quads_left[g] - 1 + ASK_DELAY
        if not asks:
            return grants
        cycle = min(asks.values())
        askers = [g for g in asks if asks[g] == cycle]
        winner = askers[0] if len(askers) == 1 else 1 - last_winner

        for g in askers:
            if g != winner:
                next_read[g] = cycle - ASK_DELAY + RETRY_DELAY
                quads_left[g] = 1
                shifted[g] = True
        grants.append((winner, channel[winner], cycle - ASK_DELAY, not shifted[winner]))

        last_winner = winner
        next_read[winner] = cycle - ASK_DELAY + 1
        channel[winner] += 1
        if channel[winner] < len(reads[winner]):
            quads_left[winner] = reads[winner][channel[winner]]


def marker_parts(groups):
    parts = []
    for q in range(marker_count(len(groups))):
        word = 2 | q << 4
        for i, group in enumerate(groups[MARKER_BEATS * q:MARKER_BEATS * (q + 1)]):
            word |= group << (8 + i)
        parts.append(word)
    return parts


def status_packet(errors, channels, blocks):
    return 1 | errors << 8 | (channels - 1) << 16 | (blocks - 1) << 24


def sum_beat(sums):
    return sum((s & MASK32) << (32 * p) for p, s in enumerate(sums))


def ideal_cycles(blocks):
    """Ideal time of a stream of tiles, from its block records."""
    if not blocks:
        return 0
    total = blocks[0].entry_beats
    for index, block in enumerate(blocks):
        next_entries = blocks[index + 1].entry_beats if index + 1 < len(blocks) else 0
        east = block.channels + marker_count(block.channels) if block.last else 0
        total += ACTIVATION_BEATS + max(*block.reads, next_entries, east)
    return total


def nonzero_ideal_cycles(blocks):
    """The same with only the nonzero weights issued, for comparison."""
    return sum(ACTIVATION_BEATS + max(block.nonzero_reads) for block in blocks)


def run_stream(items):
    """Runs a stream of ('beat', kind, data) and ('reset',) items.

    Returns the engine, which holds the tiles, status requests and block
    records, and one tag per item as Engine.beat gives it."""
    engine = Engine()
    tags = []
    for item in items:
        if item[0] == "reset":
            engine.reset()
            tags.append(None)
        else:
            tags.append(engine.beat(item[1], item[2]))
    engine.finish()
    return engine, tags
