"""Reference model against examples worked by hand from the interface."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import dabih_spe_model as model  # noqa: E402
from make_cases import activation_beats, encode_entries, list_words  # noqa: E402

ENTRIES_G0 = 1
ENTRIES_G1 = 2


def config(opcode, payload=0):
    return ("beat", model.WEST_CONFIG, payload | opcode)


def codebook(values):
    return config(model.OPCODE_CODEBOOK, sum((v & 0xFF) << (8 * k) for k, v in enumerate(values, 1)))


def shape(channels, blocks):
    return config(model.OPCODE_SHAPE, (channels - 1) << 8 | (blocks - 1) << 16)


def entry_beats(group, words):
    words = list(words) + [0] * (len(words) % 2)
    return [("beat", ENTRIES_G0 + group, words[i] | words[i + 1] << 64) for i in range(0, len(words), 2)]


def activations(rows):
    return [("beat", model.WEST_ACTIVATIONS, data) for data in activation_beats(rows)]


def block(channel_entries, rows):
    """One block from the entries of every channel, group 0 first."""
    words = [[], []]
    for channel, entries in enumerate(channel_entries):
        words[channel % 2] += list_words(entries)
    return entry_beats(0, words[0]) + entry_beats(1, words[1]) + activations(rows)


def flat_rows(value):
    return [[value] * 4 for _ in range(64)]


def position_rows():
    """Activation of position p and pixel q is p + q, so every sum names its positions."""
    return [[p + q for q in range(4)] for p in range(64)]


ONE_CODEBOOK = [1] + [0] * 14


# Entries and lists

def test_list_example():
    entries = encode_entries({3: 5, 40: 9})
    assert entries == [0x35, 0xF0, 0xF0, 0x49]
    assert list_words(entries) == [0x49F0F035_00000004]
    assert list(model.entry_positions(entries)) == [(3, 5), (19, 0), (35, 0), (40, 9)]


def test_list_word_count():
    for n in range(4, 65, 4):
        words = list_words([0x01] * n)
        assert len(words) == 1 + -(-(n // 4 - 1) // 2)


def test_all_zero_channel_sends_one_quad():
    assert encode_entries({}) == [0, 0, 0, 0]
    assert list_words(encode_entries({})) == [4]


def test_forced_lengths():
    assert model.forced_length(127) == 64
    assert model.forced_length(0) == 4
    assert model.forced_length(5) == 8
    assert model.forced_length(64) == 64
    assert model.forced_length(4) == 4


def test_activation_layout():
    rows = [[0] * 4 for _ in range(64)]
    rows[4 * 3 + 2][1] = 0x5A
    beats = activation_beats(rows)
    assert beats[3] == 0x5A << (32 * 2 + 8 * 1)
    assert model.window_rows(beats)[14][1] == 0x5A


# Computation

def test_block_sum_is_signed_and_accumulates():
    stream = [codebook([-128] + [0] * 14), shape(1, 2)]
    stream += block([encode_entries({0: 1})], flat_rows(-128))
    stream += block([encode_entries({0: 1, 63: 1})], flat_rows(-128))
    engine, _ = model.run_stream(stream)
    assert engine.tiles[0].sums == [[16384 * 3] * 4]


def test_negative_sum_wraps_to_32_bits():
    stream = [codebook([-1] + [0] * 14)]
    stream += block([encode_entries({5: 1})], flat_rows(1))
    engine, _ = model.run_stream(stream)
    assert engine.tiles[0].sums == [[0xFFFF_FFFF] * 4]
    assert model.sum_beat(engine.tiles[0].sums[0]) == (1 << 128) - 1


def test_reset_clears_codebook_and_shape():
    stream = [codebook([7] * 15), shape(4, 2), ("reset",)]
    stream += block([encode_entries({p: 1 for p in range(8)})], flat_rows(3))
    engine, _ = model.run_stream(stream)
    tile = engine.tiles[0]
    assert (tile.channels, tile.blocks) == (1, 1)
    assert tile.sums == [[0] * 4]


# Order of sum beats and the done marker

def marker_example(lengths):
    rows = flat_rows(1)
    channels = [encode_entries({4 * k: 1 for k in range(n)}) for n in lengths]
    stream = [codebook(ONE_CODEBOOK), shape(4, 1)] + block(channels, rows)
    engine, _ = model.run_stream(stream)
    return engine.tiles[0]


def test_marker_example():
    tile = marker_example([12, 4, 4, 4])
    grants = tile.grants(last_winner=1)
    assert [2 * rank + group for group, rank, _, _ in grants] == [1, 3, 0, 2]
    assert tile.markers(last_winner=1) == [0x302]


def test_marker_example_swapped():
    tile = marker_example([4, 12, 4, 4])
    assert [2 * rank + group for group, rank, _, _ in tile.grants(1)] == [0, 2, 1, 3]
    assert tile.markers(1) == [0xC02]


def test_tie_goes_to_the_group_without_the_last_slot():
    # Both groups ask at A + 4 with their first channel
    assert model.slot_grants([1], [1], last_winner=1)[0][0] == 0
    assert model.slot_grants([1], [1], last_winner=0)[0][0] == 1


def test_loser_reads_again_three_cycles_later():
    grants = model.slot_grants([1], [1], last_winner=1)
    assert grants == [(0, 0, 2, True), (1, 0, 5, False)]


def test_uncontended_reads_follow_a_plus_2():
    grants = model.slot_grants([3, 2], [], last_winner=1)
    assert grants == [(0, 0, 4, True), (0, 1, 6, True)]


def test_marker_parts_for_256_channels():
    parts = model.marker_parts([1] * 256)
    assert len(parts) == 3
    assert [part & 0xFF for part in parts] == [0x02, 0x12, 0x22]
    assert parts[2] >> 8 == (1 << 16) - 1


def test_group_1_reads_nothing_when_c_is_1():
    stream = [codebook(ONE_CODEBOOK)] + block([encode_entries({0: 1})], flat_rows(1))
    engine, _ = model.run_stream(stream)
    assert engine.tiles[0].reads == ([1], [])
    assert engine.tiles[0].markers(1) == [0x02]


# Status and error bits

def test_status_packet_fields():
    assert model.status_packet(0b100, 4, 3) == 0x0203_0401


def run_errors(stream):
    engine, _ = model.run_stream([codebook(ONE_CODEBOOK)] + stream)
    return engine.tiles[-1]


def test_config_inside_tile_is_dropped():
    rows = flat_rows(1)
    one = encode_entries({0: 1})
    stream = [shape(2, 2)] + block([one, one], rows)
    stream += [codebook([5] * 15), shape(8, 1)]
    stream += block([one, one], rows)
    tile = run_errors(stream)
    assert tile.must == model.ERR_CONFIG_IN_TILE
    assert tile.sums == [[2] * 4, [2] * 4]


def test_unknown_opcode():
    tile = run_errors([config(0x00)] + block([encode_entries({})], flat_rows(1)))
    assert tile.must == model.ERR_UNKNOWN_OPCODE


def test_malformed_length_is_forced_and_parsed():
    words = list_words([0x01] * 8, length_quad=5)
    stream = [shape(1, 1)] + entry_beats(0, words) + activations(position_rows())
    tile = run_errors(stream)
    assert tile.must == model.ERR_MALFORMED_LENGTH
    assert tile.sums == [[sum(range(8)) + 8 * q for q in range(4)]]


def test_list_ending_early_is_missing():
    rows = flat_rows(1)
    words = list_words(encode_entries({0: 1})) + list_words(encode_entries({p: 1 for p in range(8)}))[:1]
    stream = [shape(3, 1)] + entry_beats(0, words) + entry_beats(1, list_words(encode_entries({1: 1})))
    stream += activations(rows)
    tile = run_errors(stream)
    assert tile.must == model.ERR_LIST_COUNT
    assert tile.sums == [[1] * 4, [1] * 4, [0] * 4]
    assert tile.reads == ([1, 1], [1])


def test_surplus_beat_is_dropped():
    one = list_words(encode_entries({0: 1}))
    stream = [shape(1, 1)] + entry_beats(0, one) + entry_beats(0, [0x0000_0001_0000_0004])
    stream += activations(flat_rows(1))
    tile = run_errors(stream)
    assert tile.must == model.ERR_LIST_COUNT
    assert tile.sums == [[1] * 4]


def test_bank_overflow():
    dense = list_words(encode_entries({p: 1 for p in range(64)}))
    assert len(dense) == 9
    words = dense * 29
    stream = [shape(57, 1)] + entry_beats(0, words) + entry_beats(1, list_words([0, 0, 0, 0]) * 28)
    stream += activations(flat_rows(1))
    tile = run_errors(stream)
    assert tile.must == model.ERR_BANK_OVERFLOW
    assert tile.may & ~model.ERR_LIST_COUNT == model.ERR_BANK_OVERFLOW
    assert tile.sums[2 * 27] == [64] * 4
    assert tile.sums[2 * 28] == [0] * 4
    assert tile.reads[0] == [16] * 28 + [1]


def test_position_overflow_uses_modulo_64():
    entries = encode_entries({64 + 5: 1})
    stream = [shape(1, 1)] + entry_beats(0, list_words(entries)) + activations(position_rows())
    tile = run_errors(stream)
    assert tile.must == model.ERR_POSITION_OVERFLOW
    assert tile.sums == [[5 + q for q in range(4)]]


def test_status_bounds():
    one = encode_entries({0: 1})
    stream = [codebook(ONE_CODEBOOK), ("beat", model.WEST_CONFIG, model.OPCODE_STATUS), config(0x77)]
    stream += block([one], flat_rows(1))
    stream += [("beat", model.WEST_CONFIG, model.OPCODE_STATUS)]
    engine, tags = model.run_stream(stream)
    assert tags[1] == ("status", 0)
    assert engine.statuses[0].may == model.ERR_UNKNOWN_OPCODE
    assert engine.statuses[1].may == model.ERR_UNKNOWN_OPCODE
    assert engine.tiles[0].must == model.ERR_UNKNOWN_OPCODE


# Throughput

def test_ideal_cycles():
    blocks = [
        model.BlockRecord(entry_beats=6, reads=(10, 12), nonzero_reads=(3, 3), last=False, channels=8),
        model.BlockRecord(entry_beats=20, reads=(4, 4), nonzero_reads=(1, 1), last=True, channels=8),
    ]
    # 6 entry beats, then 16 + max(10, 12, 20) and 16 + max(4, 4, 8 + 1)
    assert model.ideal_cycles(blocks) == 6 + 36 + 25
    assert model.nonzero_ideal_cycles(blocks) == 19 + 17
