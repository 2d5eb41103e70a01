# ----------------------------------------------------------------------------
# test_carrier.py
# Carrier NCO phase, continuity and mixer table
# ----------------------------------------------------------------------------

import math
import sys
from fractions import Fraction
from math import comb
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import roc  # noqa: E402

EPOCH = 2_048_000
SHIFTS = (32, 53, 74, 95)
TURN = 2 ** 32

# per-sample step error, units of 2^-32: the polynomial bound plus the floor
POLYNOMIAL_BOUND = Fraction(EPOCH - 1, 2 ** 21) + \
    Fraction(comb(EPOCH - 1, 2), 2 ** 42)
STEP_BOUND = POLYNOMIAL_BOUND + 1


def words_of(terms):
    words = [round(Fraction(term) * 2 ** shift)
             for term, shift in zip(terms, SHIFTS)]
    assert all(roc.wrap(word, 64) == word for word in words)
    return words


def exact_phase(words, n):
    """Sum of the exact Doppler cubic over samples 0 to n-1, in 2^-32 units."""
    p, d1, d2, d3 = (Fraction(word, 2 ** (shift - 32))
                     for word, shift in zip(words, SHIFTS))
    return n * p + comb(n, 2) * d1 + comb(n, 3) * d2 + comb(n, 4) * d3


def phase_error(model, exact):
    """model - exact, folded into one turn around zero."""
    error = (model - exact) % TURN
    return error - TURN if error > TURN / 2 else error


def advance(words, samples):
    """Words of the cubic advanced by samples, exactly, then rounded."""
    p, d1, d2, d3 = (word << (95 - shift)
                     for word, shift in zip(words, SHIFTS))
    n = samples
    values = (p + n * d1 + comb(n, 2) * d2 + comb(n, 3) * d3,
              d1 + n * d2 + comb(n, 2) * d3, d2 + n * d3, d3)
    return [round(Fraction(value, 2 ** (95 - shift)))
            for value, shift in zip(values, SHIFTS)]


def test_table():
    for h in range(16):
        angle = 2 * math.pi * (h + 0.5) / 16
        assert roc.COS[h] == round(7 * math.cos(angle))
        assert roc.SIN[h] == round(7 * math.sin(angle))


def test_mixer_range():
    largest = 0
    for h in range(16):
        for i in (-128, 127):
            for q in (-128, 127):
                mixed_i, mixed_q = roc.mix(i, q, h << 28)
                assert mixed_i == (i * roc.COS[h] + q * roc.SIN[h]) // 8
                assert mixed_q == (q * roc.COS[h] - i * roc.SIN[h]) // 8
                largest = max(largest, abs(mixed_i), abs(mixed_q))
    assert largest <= 224
    assert roc.mix(100, -50, 0x3FFFFFFF) == ((100 * 1 - 50 * 7) >> 3,
                                           (-50 * 1 - 100 * 7) >> 3)


def test_phase_at_epoch_end():
    words = words_of((0.4, 1.19e-11, -3.0e-18, 5.0e-25))
    assert abs(comb(EPOCH, 4) * Fraction(words[3], 2 ** 63)) > 10 ** 6
    polynomial = roc.Polynomial()
    polynomial.load(*words)
    nco = roc.CarrierNco()
    for _ in range(EPOCH - 1):
        nco.step(polynomial.cycle_fraction())
        polynomial.step()
    error = phase_error(nco.phase, exact_phase(words, EPOCH - 1))
    print(f"\nphase at sample {EPOCH - 1}: error {float(error):.1f} units "
          f"of 2^-32, bound {-float(STEP_BOUND * (EPOCH - 1)):.1f} to 0")
    assert -STEP_BOUND * (EPOCH - 1) <= error <= 0


@pytest.mark.parametrize("bin_step", (0, 0x00400000, 0xFF000000))
def test_continuity_across_epochs(bin_step):
    epoch_len = 60
    direct = words_of((-0.0731, 3.1e-6, -2.2e-8, 1.1e-10))
    specular = words_of((0.1192, -2.7e-6, 1.9e-8, -0.9e-10))
    delay = words_of((17.25, 0.4995, 0, 0))
    ring = []
    for epoch in range(3):
        ring.append(delay + delay + direct + specular)
        delay = advance(delay, epoch_len)
        direct = advance(direct, epoch_len)
        specular = advance(specular, epoch_len)
    ring += ring[:3]

    config = roc.SlotConfig(1, 4, 32, bin_step)
    run = roc.SlotRun(config, ring, start_epoch=0, trace=True)
    broadcast = roc.SampleBroadcast(epoch_len)
    for _ in range(3 * epoch_len):
        epoch, _, epoch_start = broadcast.accept()
        run.sample(0, 0, epoch, epoch_start)
    trace = run.trace
    assert len(trace) == 3 * epoch_len

    for n in range(1, len(trace)):
        before = trace[n - 1]
        direct_step = (before["direct_doppler"] >> 21) & 0xFFFFFFFF
        assert trace[n]["direct_phase"] == \
            (before["direct_phase"] + direct_step) % TURN
        specular_step = (before["specular_doppler"] >> 21) & 0xFFFFFFFF
        for b in range(4):
            assert trace[n]["bin_phases"][b] == \
                (before["bin_phases"][b] + specular_step
                 + (b - 2) * bin_step) % TURN

    for kind, row in (("direct", 2), ("specular", 3)):
        total = 0
        for epoch in range(3):
            words = ring[epoch][4 * row:4 * row + 4]
            for n in range(epoch_len):
                sample = epoch * epoch_len + n
                if sample == 0:
                    continue
                exact = total + exact_phase(words, n)
                if kind == "direct":
                    model = trace[sample]["direct_phase"]
                else:
                    model = trace[sample]["bin_phases"][2]
                error = phase_error(model, exact)
                assert -STEP_BOUND * sample <= error <= STEP_BOUND * sample
            total += exact_phase(words, epoch_len)

    boundary = trace[epoch_len]
    assert boundary["direct_phase"] != 0
    assert boundary["bin_phases"][0] != 0
