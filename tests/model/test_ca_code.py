# ----------------------------------------------------------------------------
# test_ca_code.py
# C/A code generator against IS-GPS-200
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import roc  # noqa: E402

# first ten chips in octal, 1 as the logic level (IS-GPS-200, Table 3-Ia)
FIRST_TEN = (
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
)

# G2 code delay in chips (same table)
G2_DELAYS = (
    5, 6, 7, 8, 17, 18, 139, 140, 141, 251, 252, 254, 255, 256, 257, 258,
    469, 470, 471, 472, 473, 474, 509, 512, 513, 514, 515, 516, 859, 860,
    861, 862,
)

PRNS = range(1, 33)


def shift_register(taps, count):
    """Output of stage 10 of a 10-stage register from all ones."""
    stages = [1] * 10
    out = []
    for _ in range(count):
        out.append(stages[9])
        feedback = 0
        for tap in taps:
            feedback ^= stages[tap - 1]
        stages = [feedback] + stages[:9]
    return out


@pytest.mark.parametrize("prn", PRNS)
def test_first_ten_chips(prn):
    chips = roc.ca_code(prn)[:10]
    assert int("".join(map(str, chips)), 2) == FIRST_TEN[prn - 1]


@pytest.mark.parametrize("prn", PRNS)
def test_period_and_balance(prn):
    chips = roc.ca_chips(prn, 2 * roc.CODE_LENGTH)
    period = chips[:roc.CODE_LENGTH]
    assert chips[roc.CODE_LENGTH:] == period
    for divisor in (3, 11, 31, 33, 93, 341):
        assert chips[divisor:divisor + roc.CODE_LENGTH] != period
    assert sum(period) == 512


@pytest.mark.parametrize("prn", PRNS)
def test_delayed_g2_form(prn):
    g1 = shift_register((3, 10), roc.CODE_LENGTH)
    g2 = shift_register((2, 3, 6, 8, 9, 10), roc.CODE_LENGTH)
    delay = G2_DELAYS[prn - 1]
    expected = [g1[n] ^ g2[(n - delay) % roc.CODE_LENGTH]
                for n in range(roc.CODE_LENGTH)]
    assert list(roc.ca_code(prn)) == expected


@pytest.mark.parametrize("prn", PRNS)
def test_replica_sign(prn):
    replicas = roc.replica_table(prn)
    for chip, replica in zip(roc.ca_code(prn), replicas):
        assert replica == (1 if chip == 0 else -1)
    assert replicas[0] == -1
