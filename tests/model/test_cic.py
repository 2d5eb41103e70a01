# ----------------------------------------------------------------------------
# test_cic.py
# CIC decimator against an untruncated filter
# ----------------------------------------------------------------------------

import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import roc  # noqa: E402

R = 10
GAIN = Fraction(R ** 5, 2 ** 13)
OUTPUT_WEIGHT = 2 ** 13


def poly_mul(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            out[i + j] += x * y
    return out


def poly_pow(a, n):
    out = [1]
    for _ in range(n):
        out = poly_mul(out, a)
    return out


BOX = [1] * R
COMB = [1] + [0] * (R - 1) + [-1]
TAPS = poly_pow(BOX, 5)


def truncation_range():
    """Output error range, in output LSBs, of every truncation together.

    Each truncation by floor adds an error in [-a, 0] (full-precision units)
    that reaches the output through the stages after it. Every path but the
    last has zero gain at DC, so its error spans half its L1 norm each way.
    """
    spread = 0
    for most, integrators in ((3, 3), (12, 2), (48, 1)):
        path = poly_mul(poly_pow(COMB, 5 - integrators),
                        poly_pow(BOX, integrators))
        assert sum(path) == 0
        spread += most * sum(abs(tap) for tap in path)
    for most, combs in ((64, 5), (128, 4), (256, 3), (512, 2)):
        spread += most * 2 ** combs
    low = Fraction(-spread, 2) - 7168
    high = Fraction(spread, 2)
    return low / OUTPUT_WEIGHT, high / OUTPUT_WEIGHT


LOW, HIGH = truncation_range()


def reference(samples):
    """Untruncated output; sample k reaches output n through tap 10n+3-k."""
    out = []
    for n in range(len(samples) // R):
        total = 0
        for k, value in enumerate(samples):
            tap = R * n + 3 - k
            if 0 <= tap < len(TAPS):
                total += value * TAPS[tap]
        out.append(Fraction(total, OUTPUT_WEIGHT))
    return out


def rail(samples, which):
    return [pair[which] for pair in roc.cic(samples)]


@pytest.mark.parametrize("level", (-8, -5, -1, 1, 3, 7))
def test_dc_gain(level):
    samples = [(level, -level if level > -8 else 7)] * 600
    for which in (0, 1):
        constant = roc.capture(*samples[0])[which]
        out = rail(samples, which)
        for value in out[6:]:
            assert LOW <= value - constant * GAIN <= HIGH


@pytest.mark.parametrize("amplitude", (7, -8))
@pytest.mark.parametrize("position", range(200, 210))
def test_impulse_response(amplitude, position):
    inputs = [0] * 500
    inputs[position] = amplitude
    out = rail([(x, 0) for x in inputs], 0)
    expected = reference(inputs)
    assert len(out) == len(expected) == 50
    assert sum(abs(value) for value in expected) > 8
    for value, exact in zip(out, expected):
        assert LOW <= value - exact <= HIGH
    first = next(n for n, exact in enumerate(expected) if exact)
    assert all(value == 0 for value in out[:first])
    if amplitude < 0:
        assert out[first] < 0


def test_output_count_and_nibbles():
    raw = [(15, 8)] * 50
    signed = [(-1, -8)] * 50
    assert roc.cic(raw) == roc.cic(signed)
    assert len(roc.cic(raw)) == 5
