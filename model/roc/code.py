# ----------------------------------------------------------------------------
# code.py
# GPS C/A code generators
# ----------------------------------------------------------------------------

from functools import lru_cache

CODE_LENGTH = 1023

# G2 phase-selector taps of PRN 1 to 32 (IS-GPS-200, Table 3-Ia)
G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)


def ca_chips(prn, count):
    """First count chips (0 or 1) of PRN 1 to 32, from the all-ones state."""
    tap_a, tap_b = G2_TAPS[prn - 1]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(count):
        chips.append(g1[9] ^ g2[tap_a - 1] ^ g2[tap_b - 1])
        feedback1 = g1[2] ^ g1[9]
        feedback2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [feedback1] + g1[:9]
        g2 = [feedback2] + g2[:9]
    return chips


@lru_cache(maxsize=None)
def ca_code(prn):
    return tuple(ca_chips(prn, CODE_LENGTH))


@lru_cache(maxsize=None)
def replica_table(prn):
    return tuple(1 - 2 * chip for chip in ca_code(prn))
