# ----------------------------------------------------------------------------
# test_saturation.py
# Header saturation flag of the slot records
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import roc  # noqa: E402

PRN_INDEX = 0
QUARTER = 1 << 30


def chip_of(value):
    return roc.ca_code(PRN_INDEX + 1).index(value, 100)


def entry(direct_turn=0, specular_turn=0, chip_value=0):
    """Codes held on one chip, carriers stepping by the turns given."""
    chip = chip_of(chip_value)
    middle = (chip << 32) + (1 << 31)
    return [middle, 0, 0, 0, middle, 0, 0, 0,
            direct_turn, 0, 0, 0, specular_turn, 0, 0, 0]


def run_of(interval, words, release_banks=True):
    config = roc.SlotConfig(1, PRN_INDEX, interval, 0)
    return roc.SlotRun(config, [words] * 6, start_epoch=0,
                       release_banks=release_banks)


def feed(run, samples):
    records = []
    for i, q in samples:
        records += run.sample(i, q, 0, run.samples == 0)
    return records


def flag(record):
    return roc.header_fields(record[0])["saturated"]


# ----------------------------------------------------------------------------
# Clamp limits
# ----------------------------------------------------------------------------

def test_header_bit_31():
    word = roc.header_word(2, 1, 7, 300, 0, 0, 0, saturated=True)
    assert word >> 31 == 1
    assert roc.header_fields(word)["saturated"] == 1
    assert roc.header_word(2, 1, 7, 300, 0, 0, 0) >> 31 == 0


def test_exact_limit_does_not_clamp():
    # at zero phase, -128 on both rails mixes to -128 in-phase, so every
    # sum reaches exactly -32768 after 256 samples and clamps in sample 257
    assert roc.mix(-128, -128, 0) == (-128, -96)
    for interval, expected in ((256, 0), (257, 1)):
        records = feed(run_of(interval, entry()), [(-128, -128)] * interval)
        assert len(records) == 1
        assert flag(records[0]) == expected
        assert roc.unpack_iq(records[0][1]) == (-32768, -96 * interval)


def test_upper_limit():
    # 127 on both rails mixes to +127, which passes 32767 in sample 259
    assert roc.mix(127, 127, 0)[0] == 127
    for interval, expected in ((258, 0), (259, 1)):
        records = feed(run_of(interval, entry()), [(127, 127)] * interval)
        assert flag(records[0]) == expected
    assert roc.unpack_iq(records[0][1])[0] == 32767


def test_quadrature_alone():
    # the in-phase rail cancels, the quadrature sum clamps
    mixed = roc.mix(16, -128, 0)
    assert mixed == (-2, -114)
    records = feed(run_of(300, entry()), [(16, -128)] * 300)
    assert flag(records[0]) == 1
    i, q = roc.unpack_iq(records[0][1])
    assert q == -32768 and -32768 < i < 0


def test_direct_lag_alone_and_map_word_alone():
    samples = [(-128, -128)] * 300
    direct = feed(run_of(300, entry(specular_turn=QUARTER)), samples)[0]
    assert flag(direct) == 1
    assert roc.unpack_iq(direct[1])[0] == -32768
    assert all(abs(roc.unpack_iq(word)[0]) < 1000 for word in direct[9:])

    specular = feed(run_of(300, entry(direct_turn=QUARTER)), samples)[0]
    assert flag(specular) == 1
    assert all(abs(roc.unpack_iq(word)[0]) < 1000 for word in specular[1:9])
    assert roc.unpack_iq(specular[9])[0] == -32768

    clean = feed(run_of(300, entry(QUARTER, QUARTER)), samples)[0]
    assert flag(clean) == 0


# ----------------------------------------------------------------------------
# The flag belongs to its interval
# ----------------------------------------------------------------------------

def test_clean_interval_after_clamped_one():
    run = run_of(300, entry())
    records = feed(run, [(-128, -128)] * 300 + [(5, -3)] * 300)
    assert [flag(record) for record in records] == [1, 0]


def test_partial_interval_keeps_its_last_clamp():
    run = run_of(400, entry())
    records = feed(run, [(-128, -128)] * 257)
    records += run.stop()
    assert len(records) == 1
    fields = roc.header_fields(records[0][0])
    assert fields["partial"] == 1 and fields["count"] == 257
    assert fields["saturated"] == 1

    run = run_of(400, entry())
    records = feed(run, [(-128, -128)] * 256) + run.stop()
    assert flag(records[0]) == 0


def test_discarded_interval_passes_no_flag():
    run = run_of(300, entry(), release_banks=False)
    records = feed(run, [(-10, 20)] * 900)
    assert [flag(record) for record in records] == [0, 0, 0]
    assert feed(run, [(-128, -128)] * 300) == []
    assert run.discards == [roc.Discard(3, 300)]

    run.release_bank()
    records = feed(run, [(-10, 20)] * 300)
    fields = roc.header_fields(records[0][0])
    assert fields["overrun"] == 1 and fields["sequence"] == 4
    assert fields["saturated"] == 0
