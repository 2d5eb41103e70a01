# ----------------------------------------------------------------------------
# test_core.py
# Sample broadcast, epochs and coefficient store
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import roc  # noqa: E402


def test_epoch_numbering():
    broadcast = roc.SampleBroadcast(100)
    seen = [broadcast.accept() for _ in range(250)]
    assert seen[0] == (0, 0, True)
    assert seen[99] == (0, 99, False)
    assert seen[100] == (1, 0, True)
    assert seen[249] == (2, 49, False)
    assert [n for n, sample in enumerate(seen) if sample[2]] == [0, 100, 200]
    assert all(roc.epoch_of(n, 100) == seen[n][:2] for n in range(250))


def test_reset_value_and_clamp():
    assert roc.SampleBroadcast().epoch_len == 2_048_000
    assert roc.epoch_len_register(3) == 16
    assert roc.epoch_len_register(0) == 16
    assert roc.epoch_len_register(0x00800010) == 16
    assert roc.epoch_len_register(0xFFFFFFFF) == 0x7FFFFF


def test_shorter_epoch_ends_at_next_sample():
    broadcast = roc.SampleBroadcast(1000)
    for _ in range(501):
        broadcast.accept()
    assert (broadcast.epoch, broadcast.index) == (0, 500)
    broadcast.write_epoch_len(100)
    assert broadcast.accept() == (1, 0, True)
    assert broadcast.accept() == (1, 1, False)
    broadcast.write_epoch_len(2)
    for n in range(2, 16):
        assert broadcast.accept() == (1, n, False)
    assert broadcast.accept() == (2, 0, True)


def test_epoch_number_wraps():
    broadcast = roc.SampleBroadcast(16)
    broadcast.epoch, broadcast.index = 0xFFFFFFFF, 15
    assert broadcast.accept() == (0, 0, True)
    assert roc.ring_entry(0xFFFFFFFF) == 0xFFFFFFFF % 6
    assert roc.ring_entry(7) == 1


@pytest.mark.parametrize("slot, entry, word, location", (
    (0, 0, 0, (0, 0)), (1, 0, 0, (1, 0)), (2, 0, 0, (0, 96)),
    (3, 5, 15, (1, 191)), (2, 3, 7, (0, 96 + 55)),
))
def test_sram_layout(slot, entry, word, location):
    assert roc.sram_location(slot, entry, word) == location


def test_register_path_and_ring():
    store = roc.CoefStore()
    rings = {slot: [[(slot << 60) + (entry << 8) + word - 7 * (slot == 1)
                     for word in range(16)] for entry in range(6)]
             for slot in range(4)}
    for slot in range(4):
        for offset, value in roc.coef_register_writes(slot, rings[slot]):
            store.register_write(offset, value)
        assert store.register_read(roc.core.COEF_ADDR) == slot << 7
    for slot in range(4):
        assert store.ring(slot) == rings[slot]
    assert store.srams[1][0] == (1 << 60) - 7
    assert store.read(1, 0, 0) == (1 << 60) - 7
    assert store.srams[0][192:] == [0] * 64
    assert store.srams[1][192:] == [0] * 64


def test_address_advance_wraps_to_zero():
    store = roc.CoefStore()
    store.register_write(roc.core.COEF_ADDR, (2 << 7) | 95)
    store.register_write(roc.core.COEF_LO, 0x89ABCDEF)
    store.register_write(roc.core.COEF_HI, 0x01234567)
    assert store.read(2, 5, 15) == 0x0123456789ABCDEF
    assert store.register_read(roc.core.COEF_ADDR) == 2 << 7
    store.register_write(roc.core.COEF_HI, 0xFFFFFFFF)
    assert store.read(2, 0, 0) == -(1 << 32) + 0x89ABCDEF
    assert store.register_read(roc.core.COEF_ADDR) == (2 << 7) | 1
