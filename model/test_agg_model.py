"""Tests of the reference model."""

import random

import pytest

from agg_model import (AggUnit, Beat, KIND_ENTRY, KIND_PARTIAL, KIND_TRAILER,
                       Totals, beat_totals, config_beat, hash_key, masked_key,
                       period_totals, row_beat, tagged_key)


# worked examples of the hash
@pytest.mark.parametrize("row, mask, set_index, tagged, bank, index", [
    (0x000000000001, 0xF, 0, 0x0000000000001, 5, 21),
    (0x123456789ABC, 0xF, 0, 0x0123456789ABC, 2, 38),
    (0x123456789ABC, 0x3, 5, 0x5000000789ABC, 6, 69),
    (0xFFF000FFF000, 0xA, 7, 0x7FFF000FFF000, 0, 88),
    (0x000000000000, 0x0, 1, 0x1000000000000, 6, 6),
])
def test_hash_examples(row, mask, set_index, tagged, bank, index):
    key = tagged_key(set_index, masked_key(row, mask))
    assert key == tagged
    assert hash_key(key) == (bank, index)


def keys_on_one_index(count, seed=1):
    """Set-0 keys that share one bank and index."""
    generator = random.Random(seed)
    first = generator.getrandbits(48)
    keys = [first]
    while len(keys) < count:
        key = generator.getrandbits(48)
        if hash_key(key) == hash_key(first) and key not in keys:
            keys.append(key)
    return keys


def test_hit_accumulates():
    unit = AggUnit()
    key = 0x123456789ABC
    assert unit.update(key, 5) is None
    assert unit.update(key, 3) is None
    assert unit.update(key, 9) is None
    totals = beat_totals(unit.flush())
    assert totals[key] == Totals(17, 3, 9)


def test_sum_and_count_wrap():
    unit = AggUnit()
    key = 0x42
    unit.update(key, 0xFFFFFFFF, count=0xFFFFFFFF)
    bank, index = hash_key(key)
    unit.table[bank][index][0][1].sum = (1 << 64) - 2
    unit.update(key, 3)
    totals = beat_totals(unit.flush())
    assert totals[key] == Totals(1, 0, 0xFFFFFFFF)


def test_first_free_way_then_partial():
    unit = AggUnit()
    first, second, third = keys_on_one_index(3)
    bank, index = hash_key(first)
    assert unit.update(first, 1) is None
    assert unit.update(second, 2) is None
    assert unit.table[bank][index][0][0] == first
    assert unit.table[bank][index][1][0] == second
    partial = unit.update(third, 7)
    assert partial == Beat(KIND_PARTIAL, bank, 0, third, 7, 1, 7)
    assert unit.update(first, 4) is None


def test_flush_sends_every_entry_once():
    unit = AggUnit()
    keys = keys_on_one_index(2) + [0x1, 0x123456789ABC]
    for key in keys:
        unit.update(key, 1)
    beats = unit.flush()
    entries = [beat for beat in beats if beat.kind == KIND_ENTRY]
    trailers = [beat for beat in beats if beat.kind == KIND_TRAILER]
    assert sorted(beat.tagged for beat in entries) == sorted(keys)
    assert [beat.bank for beat in trailers] == list(range(8))
    for trailer in trailers:
        sent = sum(1 for beat in entries if beat.bank == trailer.bank)
        assert trailer.key == sent
    assert [beat.last for beat in beats].count(True) == 1
    assert beats[-1].last and beats[-1].kind == KIND_TRAILER
    empty = unit.flush()
    assert [(beat.kind, beat.key) for beat in empty] == [(KIND_TRAILER, 0)] * 8


def test_trailer_encoding():
    beat = Beat(KIND_TRAILER, 6, key=256)
    assert beat.encode() == 2 | 6 << 2 | 256 << 8


def test_flush_totals_are_order_free():
    generator = random.Random(7)
    masks = [0xF, 0x3, 0xC, 0x5, 0xA, 0x1, 0xE, 0x0]
    rows = [row_beat([generator.randrange(6) for _ in range(4)],
                     generator.getrandbits(32)) for _ in range(3000)]
    expected = period_totals(rows, 8, masks)
    for seed in range(3):
        shuffled = rows[:]
        random.Random(seed).shuffle(shuffled)
        unit = AggUnit()
        unit.config(config_beat(masks, 8))
        beats = []
        for row in shuffled:
            beats += unit.row(row)
        assert any(beat.kind == KIND_PARTIAL for beat in beats)
        beats += unit.flush()
        assert beat_totals(beats) == expected


def test_config_flushes_only_on_change():
    unit = AggUnit()
    unit.row(row_beat([1, 2, 3, 4], 10))
    assert unit.config(config_beat([0xF] * 8, 1)) == []
    assert unit.config(config_beat([0] * 8, 1, load=False)) == []
    beats = unit.config(config_beat([0x1] + [0xF] * 7, 1))
    assert beat_totals(beats) == {0x004003002001: Totals(10, 1, 10)}
    assert unit.masks[0] == 0x1
    unit.row(row_beat([1, 2, 3, 4], 6))
    beats = unit.config(config_beat([0] * 8, 1, flush=True, load=False))
    assert beat_totals(beats) == {0x001: Totals(6, 1, 6)}
    assert unit.masks[0] == 0x1
