# ----------------------------------------------------------------------------
# test_capture.py
# Q sign at the capture register
# ----------------------------------------------------------------------------

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import roc  # noqa: E402


def random_samples(count, seed):
    draw = random.Random(seed)
    return [(draw.randrange(16), draw.randrange(16)) for _ in range(count)]


@pytest.mark.parametrize("code", range(16))
def test_complement_mirrors_every_level(code):
    signed = roc.wrap(code, 4)
    x_i, x_q = roc.capture(code, code)
    assert x_i == signed
    assert x_q == -1 - signed
    assert x_q == roc.wrap(code ^ 0xF, 4)
    # mid-rise levels, c + 1/2 for code c
    assert x_q + 0.5 == -(signed + 0.5)
    assert roc.capture(signed, signed) == (x_i, x_q)


def test_capture_covers_the_range_once():
    assert sorted(roc.capture(0, code)[1] for code in range(16)) == \
        list(range(-8, 8))


@pytest.mark.parametrize("seed", (1, 2, 3))
def test_q_rail_decimates_the_complement(seed):
    samples = random_samples(1000, seed)
    decimated = roc.cic(samples)
    assert len(decimated) == 100

    # I alone, unchanged by Q
    alone = roc.cic([(adc_i, 0) for adc_i, _ in samples])
    assert [i for i, _ in decimated] == [i for i, _ in alone]

    # Q through the I rail with the complement applied by hand
    flipped = roc.cic([(-1 - roc.wrap(adc_q, 4), 0) for _, adc_q in samples])
    assert [q for _, q in decimated] == [i for i, _ in flipped]


def test_complemented_codes_give_equal_rails():
    # adc_q = -1 - adc_i makes x_q equal x_i, so both rails agree
    samples = [(adc_i, -1 - roc.wrap(adc_i, 4))
               for adc_i, _ in random_samples(600, 4)]
    decimated = roc.cic(samples)
    assert any(i != 0 for i, _ in decimated)
    assert all(i == q for i, q in decimated)


def test_reset_value_stays_zero():
    # adc_q at -1 captures as 0, so every output is exactly zero only while
    # the capture register starts at 0 rather than at a complemented 0
    decimated = roc.cic([(0, -1)] * 100)
    assert decimated == [(0, 0)] * 10

    rail = roc.CicFilter()
    rail.x = -1
    outputs = [rail.clock(0) for _ in range(100)]
    assert any(output for output in outputs if output is not None)
