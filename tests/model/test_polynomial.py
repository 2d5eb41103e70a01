# ----------------------------------------------------------------------------
# test_polynomial.py
# Forward-difference precision over a full epoch
# ----------------------------------------------------------------------------

import sys
from fractions import Fraction
from math import comb
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import roc  # noqa: E402

EPOCH = 2_048_000
SHIFTS = (32, 53, 74, 95)

# bound on the error in units of 2^-32: D1 and D2 truncations, both floors
BOUND = Fraction(EPOCH - 1, 2 ** 21) + Fraction(comb(EPOCH - 1, 2), 2 ** 42)


def words_of(terms):
    return [round(Fraction(term) * 2 ** shift)
            for term, shift in zip(terms, SHIFTS)]


DELAY = words_of((1022.6, 0.4995 + 3.1e-7, 2.3e-14, 4.1e-21))
DOPPLER = words_of((0.4, 1.19e-11, -3.0e-18, 5.0e-25))


def exact_at(words, n):
    """Exact cubic at sample n, in units of 2^-95."""
    p, d1, d2, d3 = (word << (95 - shift)
                     for word, shift in zip(words, SHIFTS))
    return p + n * d1 + comb(n, 2) * d2 + comb(n, 3) * d3


def separate_point_errors(words):
    """Model error against the exact cubic at every sample, 2^-95 units."""
    polynomial = roc.Polynomial()
    polynomial.load(*words)
    p, d1, d2, d3 = (word << (95 - shift)
                     for word, shift in zip(words, SHIFTS))
    lowest = highest = 0
    for _ in range(EPOCH):
        error = (polynomial.value << 42) - p
        if error < lowest:
            lowest = error
        elif error > highest:
            highest = error
        polynomial.step()
        p += d1
        d1 += d2
        d2 += d3
    assert p == exact_at(words, EPOCH)
    return lowest, highest


def naive_worst(words):
    """Worst error of all four words at one binary point of 2^-32."""
    p, d1, d2, d3 = (round(Fraction(word, 2 ** (shift - 32)))
                     for word, shift in zip(words, SHIFTS))
    e, e1, e2, e3 = (word << (95 - shift)
                     for word, shift in zip(words, SHIFTS))
    worst = 0
    for _ in range(EPOCH):
        worst = max(worst, abs((p << 63) - e))
        p += d1
        d1 += d2
        d2 += d3
        e += e1
        e1 += e2
        e2 += e3
    return Fraction(worst, 2 ** 63)


@pytest.mark.parametrize("name, words", (("delay", DELAY),
                                         ("doppler", DOPPLER)))
def test_full_epoch(name, words):
    assert all(words[1:])
    lowest, highest = separate_point_errors(words)
    worst = Fraction(max(-lowest, highest), 2 ** 63)
    naive = naive_worst(words)
    print(f"\n{name}: worst error {float(worst):.4f} units of 2^-32 "
          f"(bound {float(BOUND):.4f}), naive form {float(naive):.4g}")
    assert highest == 0
    assert worst <= BOUND
    assert naive > BOUND


def test_load_formats():
    polynomial = roc.Polynomial()
    polynomial.load(-1, -(1 << 63), 1 << 62, (1 << 64) - 5)
    assert polynomial.value == -(1 << 21)
    assert polynomial.d1 == -(1 << 84)
    assert polynomial.d2 == 1 << 83
    assert polynomial.d3 == -5
    polynomial.step()
    assert polynomial.value == -(1 << 21) - (1 << 63)
    assert polynomial.d1 == -(1 << 84) + (1 << 62)
    assert polynomial.d2 == (1 << 83) - 5


def test_wrap_at_85_bits():
    polynomial = roc.Polynomial()
    polynomial.load((1 << 63) - 1, (1 << 63) - 1, 0, 0)
    polynomial.step()
    assert polynomial.value == roc.wrap(
        (((1 << 63) - 1) << 21) + (1 << 63) - 1, 85)
    assert polynomial.value < 0


@pytest.mark.parametrize("chips, index", (
    (0.0, 0), (0.999, 0), (1022.5, 1022), (1023.0, 0), (-0.25, 1022),
    (-3.75, 1019), (-1023.0, 0), (2 ** 31 - 0.5, (2 ** 31 - 1) % 1023),
    (2 ** 31 + 0.5, (-(2 ** 31)) % 1023),
))
def test_chip_index(chips, index):
    polynomial = roc.Polynomial()
    polynomial.load(round(chips * 2 ** 32), 0, 0, 0)
    assert polynomial.chip_index() == index


@pytest.mark.parametrize("cycles, fraction", (
    (0.25, 1 << 30), (-0.25, 3 << 30), (1.75, 3 << 30), (-0.1, 0xE6666666),
))
def test_cycle_fraction(cycles, fraction):
    polynomial = roc.Polynomial()
    polynomial.load(round(cycles * 2 ** 32), 0, 0, 0)
    assert polynomial.cycle_fraction() == fraction


def test_cycle_fraction_drops_low_bits():
    polynomial = roc.Polynomial()
    polynomial.load(5, 3 << 19, 0, 0)
    polynomial.step()
    assert polynomial.value == (5 << 21) + (3 << 19)
    assert polynomial.cycle_fraction() == 5
    polynomial.load(-5, 3 << 19, 0, 0)
    polynomial.step()
    assert polynomial.cycle_fraction() == 2 ** 32 - 5
