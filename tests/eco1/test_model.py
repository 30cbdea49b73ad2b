"""Reference model of release 1.2, from the patched copy that make eco_source writes."""

import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SOURCE = ROOT / "build" / "eco1" / "source" / "model"
COMMITTED = ROOT / "tests" / "cases" / "eco1"

if not (SOURCE / "dabih_spe_model.py").is_file():
    raise RuntimeError(f"{SOURCE} is missing, run make eco_source first")


# The release 1.1 tests import a model of the same name, so this one is loaded under its own
# name, and make_cases sees it only while it is loaded.
def load(name, alias, model=None):
    spec = importlib.util.spec_from_file_location(alias, SOURCE / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    previous = sys.modules.get("dabih_spe_model")
    if model:
        sys.modules["dabih_spe_model"] = model
    try:
        spec.loader.exec_module(module)
    finally:
        if previous:
            sys.modules["dabih_spe_model"] = previous
        else:
            sys.modules.pop("dabih_spe_model", None)
    return module


model = load("dabih_spe_model", "dabih_spe_model_eco1")
cases = load("make_cases", "make_cases_eco1", model)
activation_beats = cases.activation_beats
encode_entries = cases.encode_entries
list_words = cases.list_words

ONE_CODEBOOK = [1] + [0] * 14
FLAT_ROWS = [[1] * 4 for _ in range(64)]


def config(opcode, payload=0):
    return ("beat", model.WEST_CONFIG, payload | opcode)


def codebook(values):
    return config(model.OPCODE_CODEBOOK, sum((v & 0xFF) << (8 * k) for k, v in enumerate(values, 1)))


def shape(channels, blocks):
    return config(model.OPCODE_SHAPE, (channels - 1) << 8 | (blocks - 1) << 16)


STATUS = config(model.OPCODE_STATUS)
CLEAR = config(model.OPCODE_CLEAR)


def entry_beats(channel_entries):
    """Entry beats of one block, group 0 first."""
    words = [[], []]
    for channel, entries in enumerate(channel_entries):
        words[channel % 2] += list_words(entries)
    beats = []
    for group in (0, 1):
        padded = words[group] + [0] * (len(words[group]) % 2)
        beats += [("beat", 1 + group, padded[i] | padded[i + 1] << 64) for i in range(0, len(padded), 2)]
    return beats


def activations(rows=FLAT_ROWS):
    return [("beat", model.WEST_ACTIVATIONS, data) for data in activation_beats(rows)]


def block(channel_entries, rows=FLAT_ROWS):
    return entry_beats(channel_entries) + activations(rows)


def among(beats, extra, start=1):
    """The 16 activation beats with one beat of extra ahead of each from start on."""
    merged = list(beats)
    for offset, beat in enumerate(extra):
        merged.insert(start + 2 * offset, beat)
    return merged


def run(stream):
    return model.run_stream([codebook(ONE_CODEBOOK)] + stream)


ONE = encode_entries({0: 1})
LATE = encode_entries({64: 1})


# Opcode 4

def test_clear_at_boundary_removes_every_earlier_error():
    stream = [config(0x00)] + block([LATE]) + [CLEAR, STATUS]
    engine, tags = run(stream)
    assert tags[-2] == ("clear", 0)
    assert engine.tiles[0].must == model.ERR_UNKNOWN_OPCODE | model.ERR_POSITION_OVERFLOW
    assert (engine.statuses[0].must, engine.statuses[0].may) == (0, 0)


def test_clear_ignores_bits_outside_the_opcode():
    engine, tags = run(block([LATE]) + [config(model.OPCODE_CLEAR, 0xABCD << 40), STATUS])
    assert tags[-2] == ("clear", 0)
    assert engine.statuses[0].may == 0


def test_clear_inside_tile_is_dropped():
    stream = [shape(1, 2)] + block([LATE]) + [CLEAR] + block([ONE]) + [STATUS]
    engine, tags = run(stream)
    assert tags[1 + stream.index(CLEAR)] is None
    assert engine.tiles[0].must == model.ERR_CONFIG_IN_TILE | model.ERR_POSITION_OVERFLOW
    assert engine.statuses[0].must == engine.tiles[0].must


def test_unknown_opcodes_beside_clear():
    for opcode in (0x00, 0x05, 0x84, 0xFF):
        engine, _ = run([config(opcode), STATUS])
        assert engine.statuses[0].must == model.ERR_UNKNOWN_OPCODE


def test_clear_after_reset_and_back_to_back():
    engine, tags = run(block([LATE]) + [("reset",), CLEAR, CLEAR, STATUS])
    assert tags[-3:-1] == [("clear", 0), ("clear", 0)]
    assert engine.statuses[0].must == 0


# Status at a boundary

def test_boundary_status_is_exact():
    # The malformed length behind the request must not show, and the next request sees it
    malformed = list_words(encode_entries({3: 1}), length_quad=3)
    stream = block([LATE]) + [STATUS, ("beat", 1, malformed[0])] + activations() + [STATUS]
    engine, _ = run(stream)
    first, second = engine.statuses
    assert (first.must, first.may) == (model.ERR_POSITION_OVERFLOW,) * 2
    assert (second.must, second.may) == (model.ERR_POSITION_OVERFLOW | model.ERR_MALFORMED_LENGTH,) * 2


def test_status_then_clear_then_status():
    engine, _ = run(block([LATE]) + [STATUS, CLEAR, STATUS])
    assert [(s.must, s.may) for s in engine.statuses] == [(model.ERR_POSITION_OVERFLOW,) * 2, (0, 0)]


def test_status_inside_tile_stays_loose():
    stream = [shape(1, 2)] + block([ONE]) + [STATUS] + block([LATE]) + [CLEAR, STATUS]
    engine, _ = run(stream)
    inside, after = engine.statuses
    assert (inside.must, inside.may) == (0, model.ERR_POSITION_OVERFLOW)
    assert after.may == 0


def test_unknown_opcode_after_tile_may_reach_open_packet():
    stream = [shape(1, 2)] + block([ONE]) + [STATUS] + block([ONE]) + [config(0x09)] + block([ONE])
    engine, _ = run(stream)
    assert engine.statuses[0].may == model.ERR_UNKNOWN_OPCODE


def test_overflow_list_count_stays_may_at_boundary():
    # Group 0 takes 29 lists of 9 words
    dense = encode_entries({p: 1 for p in range(64)})
    lists = [dense if c % 2 == 0 else encode_entries({}) for c in range(58)]
    engine, _ = run([shape(58, 1)] + block(lists) + [STATUS])
    status = engine.statuses[0]
    assert status.must == model.ERR_BANK_OVERFLOW
    assert status.may == model.ERR_BANK_OVERFLOW | model.ERR_LIST_COUNT


# Entry beats among activation beats

def test_entry_beats_among_activations_belong_to_next_block():
    rows = [[p + q for q in range(4)] for p in range(64)]
    second = encode_entries({5: 1, 9: 1})
    ahead = [shape(1, 2)] + entry_beats([ONE]) + among(activations(rows), entry_beats([second]))
    ahead += activations(rows)
    plain = [shape(1, 2)] + block([ONE], rows) + block([second], rows)
    assert run(ahead)[0].tiles[0].sums == run(plain)[0].tiles[0].sums
    assert run(ahead)[0].tiles[0].must == 0


def test_entry_beats_among_last_activations_start_next_tile():
    rows = [[p for _ in range(4)] for p in range(64)]
    next_tile = entry_beats([encode_entries({7: 1}), encode_entries({8: 1})])
    stream = [shape(2, 1)] + entry_beats([ONE, ONE]) + among(activations(rows), next_tile, start=14)
    stream += [shape(6, 3), CLEAR, codebook([9] * 15), STATUS] + activations(rows) + [STATUS]
    engine, tags = run(stream)
    assert "clear" not in [tag[0] for tag in tags if tag]
    first, second = engine.tiles
    assert (second.channels, second.blocks) == (2, 1)
    assert second.sums == [[7] * 4, [8] * 4]
    assert first.must == 0
    assert second.must == model.ERR_CONFIG_IN_TILE
    inside, boundary = engine.statuses
    assert (inside.must, inside.may) == (0, model.ERR_CONFIG_IN_TILE)
    assert (boundary.must, boundary.may) == (model.ERR_CONFIG_IN_TILE,) * 2


def test_group_1_beat_among_last_activations_is_refused_when_c_is_1():
    stream = entry_beats([ONE]) + among(activations(), [("beat", 2, 0)], start=15)
    with pytest.raises(AssertionError):
        run(stream)


def test_group_1_beat_among_earlier_activations_is_surplus():
    stream = [shape(1, 2)] + entry_beats([ONE]) + among(activations(), [("beat", 2, 0)]) + block([ONE])
    engine, _ = run(stream)
    assert engine.tiles[0].must == model.ERR_LIST_COUNT


# Committed cases

def test_committed_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, str(SOURCE / "make_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in COMMITTED.iterdir())
    for name in names:
        assert (tmp_path / name).read_text() == (COMMITTED / name).read_text(), name
