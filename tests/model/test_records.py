# ----------------------------------------------------------------------------
# test_records.py
# Slot records against hand-worked sums
# ----------------------------------------------------------------------------

import math
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import roc  # noqa: E402

# G2 code delay in chips (IS-GPS-200, Table 3-Ia)
G2_DELAYS = (
    5, 6, 7, 8, 17, 18, 139, 140, 141, 251, 252, 254, 255, 256, 257, 258,
    469, 470, 471, 472, 473, 474, 509, 512, 513, 514, 515, 516, 859, 860,
    861, 862,
)


# ----------------------------------------------------------------------------
# Independent references
# ----------------------------------------------------------------------------

def stage_ten(taps):
    stages = [1] * 10
    out = []
    for _ in range(1023):
        out.append(stages[9])
        feedback = 0
        for tap in taps:
            feedback ^= stages[tap - 1]
        stages = [feedback] + stages[:9]
    return out


def ca(prn):
    g1 = stage_ten((3, 10))
    g2 = stage_ten((2, 3, 6, 8, 9, 10))
    delay = G2_DELAYS[prn - 1]
    return [g1[n] ^ g2[(n - delay) % 1023] for n in range(1023)]


def carrier(h):
    angle = 2 * math.pi * (h + 0.5) / 16
    return round(7 * math.cos(angle)), round(7 * math.sin(angle))


def mixed(i, q, phase):
    cos, sin = carrier(phase * 16 // 2 ** 32)
    return (i * cos + q * sin) // 8, (q * cos - i * sin) // 8


def word(i, q):
    return (q % 65536) * 65536 + i % 65536


def header(slot, bank, sequence, count, partial=0, overrun=0, first=0):
    return (slot + 4 * bank + 16 * (sequence % 256) + 4096 * count
            + partial * 2 ** 28 + overrun * 2 ** 29 + first * 2 ** 30)


def as_word(value, shift):
    return round(value * 2 ** shift)


# ----------------------------------------------------------------------------
# Hand-worked intervals
# ----------------------------------------------------------------------------

SLOT = 2
PRN_INDEX = 4
BIN_STEP = 2 ** 27
DIRECT_START, DIRECT_RATE = 1020.25, 0.5
SPECULAR_START, SPECULAR_RATE = -3.75, 0.25
DIRECT_STEP = 2 ** 32 - 2 ** 29
SPECULAR_STEP = 2 ** 28

NONZERO = {
    0: (50, -20), 3: (-97, 13), 7: (5, 88), 18: (-128, 127), 31: (64, -1),
    33: (-7, 9), 36: (90, 90),
}


def hand_ring():
    entry = [as_word(DIRECT_START, 32), as_word(DIRECT_RATE, 53), 0, 0,
             as_word(SPECULAR_START, 32), as_word(SPECULAR_RATE, 53), 0, 0,
             DIRECT_STEP, 0, 0, 0, SPECULAR_STEP, 0, 0, 0]
    return [entry] * 6


def hand_expected(first, count, direct_lags, sequence, partial):
    code = ca(PRN_INDEX + 1)

    def replica(start, rate, n):
        if n < 0:
            return 1
        return 1 - 2 * code[math.floor(start + rate * n) % 1023]

    samples = [NONZERO.get(n, (0, 0)) for n in range(first, first + count)]
    record = [header(SLOT, sequence % 4, sequence, count, partial, 0,
                     int(sequence == 0))]
    for lag in range(direct_lags):
        total_i = total_q = 0
        for n, (i, q) in zip(range(first, first + count), samples):
            mixed_i, mixed_q = mixed(i, q, n * DIRECT_STEP % 2 ** 32)
            r = replica(DIRECT_START, DIRECT_RATE, n - lag)
            total_i += r * mixed_i
            total_q += r * mixed_q
        record.append(word(total_i, total_q))
    for b in range(4):
        frequency = SPECULAR_STEP + (b - 2) * BIN_STEP
        for lag in range(32):
            total_i = total_q = 0
            for n, (i, q) in zip(range(first, first + count), samples):
                mixed_i, mixed_q = mixed(i, q, n * frequency % 2 ** 32)
                r = replica(SPECULAR_START, SPECULAR_RATE, n - lag)
                total_i += r * mixed_i
                total_q += r * mixed_q
            record.append(word(total_i, total_q))
    return record


@pytest.mark.parametrize("direct_lags", (4, 8, 12))
def test_hand_worked_intervals(direct_lags):
    config = roc.SlotConfig(SLOT, PRN_INDEX, 32, BIN_STEP)
    run = roc.SlotRun(config, hand_ring(), start_epoch=0,
                      direct_lags=direct_lags)
    broadcast = roc.SampleBroadcast(1000)
    records = []
    for n in range(37):
        epoch, _, epoch_start = broadcast.accept()
        records += run.sample(*NONZERO.get(n, (0, 0)), epoch, epoch_start)
        if n == 31:
            assert len(records) == 1
    records += run.stop()

    assert len(records) == 2
    for record in records:
        assert len(record) == 1 + direct_lags + 128
    assert records[0] == hand_expected(0, 32, direct_lags, 0, 0)
    assert records[1] == hand_expected(32, 5, direct_lags, 1, 1)
    assert any(value & 0xFFFF for value in records[0][1:])
    assert len(set(records[0][1 + direct_lags:])) > 10


def test_empty_interval_sends_nothing():
    config = roc.SlotConfig(SLOT, PRN_INDEX, 32, BIN_STEP)
    run = roc.SlotRun(config, hand_ring(), start_epoch=0)
    records = []
    for n in range(64):
        records += run.sample(1, 1, 0, n == 0)
    assert len(records) == 2
    assert run.stop() == []
    assert run.sample(1, 1, 0, False) == []
    assert run.stop() == []
    assert len(run.records) == 2


def test_stop_before_start():
    run = roc.SlotRun(roc.SlotConfig(0, 0, 32, 0), hand_ring(), start_epoch=1)
    for n in range(10):
        assert run.sample(5, 5, 0, n == 0) == []
    assert run.stop() == []
    assert run.sample(5, 5, 1, True) == []


# ----------------------------------------------------------------------------
# Headers over many intervals
# ----------------------------------------------------------------------------

def test_first_flag_banks_and_sequence_wrap():
    config = roc.SlotConfig(3, 9, 32, 0)
    run = roc.SlotRun(config, hand_ring(), start_epoch=0)
    broadcast = roc.SampleBroadcast(100)
    records = []
    for _ in range(258 * 32 + 7):
        epoch, _, epoch_start = broadcast.accept()
        records += run.sample(-3, 2, epoch, epoch_start)
    records += run.stop()
    assert len(records) == 259
    for number, record in enumerate(records[:258]):
        assert record[0] == header(3, number % 4, number, 32,
                                   first=int(number == 0))
    assert records[258][0] == header(3, 2, 2, 7, partial=1)


def test_overrun_and_discard():
    config = roc.SlotConfig(1, 0, 32, 0)
    run = roc.SlotRun(config, hand_ring(), start_epoch=0, release_banks=False)
    closed = []

    def feed(samples):
        for _ in range(samples):
            closed.extend(run.sample(1, 0, 0, run.samples == 0))

    feed(3 * 32)
    assert [record[0] for record in closed] == [
        header(1, 0, 0, 32, first=1), header(1, 1, 1, 32),
        header(1, 2, 2, 32)]
    assert list(run.waiting) == [0, 1, 2]

    feed(32)
    assert len(closed) == 3
    assert run.discards == [roc.Discard(3, 32)]
    assert run.overruns == 1 and run.dropped == 32

    assert run.release_bank() == 0
    feed(32)
    assert closed[3][0] == header(1, 3, 4, 32, overrun=1)
    assert list(run.waiting) == [1, 2, 3]

    assert run.release_bank() == 1
    feed(32)
    assert closed[4][0] == header(1, 0, 5, 32)

    feed(9)
    closed.extend(run.stop())
    assert len(closed) == 5
    assert run.discards == [roc.Discard(3, 32), roc.Discard(6, 9)]
    assert run.dropped == 41


# ----------------------------------------------------------------------------
# Saturation
# ----------------------------------------------------------------------------

def test_saturation():
    code = ca(1)
    chip = code.index(0)
    entry = [as_word(chip + 0.5, 32), 0, 0, 0] * 2 + [0] * 8
    inputs = [(127, 127)] * 300 + [(-128, -128)] * 100 + [(-128, -128)] * 600

    sum_i = sum_q = 0
    peaks = set()
    expected = []
    for n, (i, q) in enumerate(inputs):
        mixed_i, mixed_q = mixed(i, q, 0)
        sum_i = max(-32768, min(32767, sum_i + mixed_i))
        sum_q = max(-32768, min(32767, sum_q + mixed_q))
        peaks.update((sum_i, sum_q))
        if n + 1 in (400, 1000):
            expected.append(word(sum_i, sum_q))
    assert {32767, -32768} <= peaks
    assert expected[0] == word(32767 - 100 * 128, 300 * 95 - 100 * 96)

    for interval, stop in ((400, None), (1000, None), (1000, 400)):
        run = roc.SlotRun(roc.SlotConfig(0, 0, interval, 0), [entry] * 6,
                          start_epoch=0)
        records = []
        for n, (i, q) in enumerate(inputs[:stop or interval]):
            records += run.sample(i, q, 0, n == 0)
        records += run.stop()
        assert len(records) == 1
        want = expected[0] if (stop or interval) == 400 else expected[1]
        assert records[0][1:] == [want] * (8 + 128)


# ----------------------------------------------------------------------------
# Runs that start inside the sample stream
# ----------------------------------------------------------------------------

def stream(count):
    state = 0x2545F491
    samples = []
    for _ in range(count):
        state = (state * 1103515245 + 12345) % 2 ** 31
        samples.append(((state >> 8) % 256 - 128, (state >> 16) % 256 - 128))
    return samples


def ring_of(seed):
    ring = []
    for entry in range(6):
        base = seed + 11 * entry
        ring.append([as_word(base + 0.3, 32), as_word(0.4995, 53), 17, -3,
                     as_word(base + 2.9, 32), as_word(0.4996, 53), -11, 5,
                     as_word(0.1 + entry / 1000, 32), 9000, 40, 1,
                     as_word(0.103, 32), -8000, 30, -2])
    return ring


def test_start_off_interval_boundary():
    samples = stream(700)
    config = roc.SlotConfig(0, 17, 48, 0x00123456)
    ring = ring_of(300)
    expected = roc.expected_records(samples, config, ring, 300,
                                    accepted=350, epoch_len=100)
    assert len(expected) == 8
    assert roc.header_fields(expected[0][0])["first"] == 1
    assert roc.header_fields(expected[-1][0])["count"] == 350 - 7 * 48

    run = roc.SlotRun(config, ring)
    broadcast = roc.SampleBroadcast(100)
    records = []
    for n in range(250, 650):
        if n == 250:
            broadcast.epoch, broadcast.index = 2, 49
        epoch, _, epoch_start = broadcast.accept()
        records += run.sample(*samples[n], epoch, epoch_start)
    records += run.stop()
    assert records == expected
    assert run.first_epoch == 3

    changed = [list(words) for words in ring]
    changed[2][0] += 1 << 32
    assert roc.expected_records(samples, config, changed, 300, accepted=350,
                                epoch_len=100) == expected
    changed[4][4] += 1 << 32
    assert roc.expected_records(samples, config, changed, 300, accepted=350,
                                epoch_len=100) != expected


def test_expected_records_checks_start():
    config = roc.SlotConfig(0, 0, 32, 0)
    with pytest.raises(ValueError):
        roc.expected_records(stream(300), config, ring_of(5), 150,
                             epoch_len=100)
