# ----------------------------------------------------------------------------
# slot.py
# Correlator slot run and its result records
# ----------------------------------------------------------------------------

from collections import deque
from typing import NamedTuple

from .arith import pack_iq, sat16, wrap
from .code import CODE_LENGTH, replica_table
from .core import epoch_of, ring_entry

DIRECT_LAGS_DEFAULT = 8
DIRECT_LAGS_RANGE = range(4, 13)
MAP_LAGS = 32
BINS = 4
BANKS = 4
WAITING_MAX = 3

DIRECT_DELAY, SPECULAR_DELAY, DIRECT_DOPPLER, SPECULAR_DOPPLER = range(4)

COS = (7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7)
SIN = (1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1)

# header fields
HEADER_BANK = 2
HEADER_SEQUENCE = 4
HEADER_COUNT = 12
HEADER_PARTIAL = 28
HEADER_OVERRUN = 29
HEADER_FIRST = 30
HEADER_SATURATED = 31


# ----------------------------------------------------------------------------
# Polynomials
# ----------------------------------------------------------------------------

class Polynomial:
    """Cubic by forward differences, with its own binary point per order.

    value: 85 bits, weight 2^-53. d1: 85 bits, 2^-74. d2: 85 bits, 2^-95.
    d3: 64 bits, 2^-95.
    """

    def __init__(self):
        self.value = 0
        self.d1 = 0
        self.d2 = 0
        self.d3 = 0

    def load(self, p, d1, d2, d3):
        self.value = wrap(p, 64) << 21
        self.d1 = wrap(d1, 64) << 21
        self.d2 = wrap(d2, 64) << 21
        self.d3 = wrap(d3, 64)

    def step(self):
        value, d1, d2 = self.value, self.d1, self.d2
        self.value = wrap(value + (d1 >> 21), 85)
        self.d1 = wrap(d1 + (d2 >> 21), 85)
        self.d2 = wrap(d2 + self.d3, 85)

    def chip_index(self):
        return wrap(self.value >> 53, 32) % CODE_LENGTH

    def cycle_fraction(self):
        return (self.value >> 21) & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Carrier
# ----------------------------------------------------------------------------

class CarrierNco:
    """32-bit carrier phase in cycles times 2^32, zero at the run start."""

    def __init__(self, offset=0):
        self.phase = 0
        self.offset = offset & 0xFFFFFFFF

    def step(self, frequency):
        self.phase = (self.phase + frequency + self.offset) & 0xFFFFFFFF


def mix(i, q, phase):
    h = (phase >> 28) & 0xF
    return ((i * COS[h] + q * SIN[h]) >> 3,
            (q * COS[h] - i * SIN[h]) >> 3)


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def header_word(slot, bank, sequence, count, partial, overrun, first,
                saturated=False):
    return ((slot & 0x3)
            | (bank & 0x3) << HEADER_BANK
            | (sequence & 0xFF) << HEADER_SEQUENCE
            | (count & 0xFFFF) << HEADER_COUNT
            | int(partial) << HEADER_PARTIAL
            | int(overrun) << HEADER_OVERRUN
            | int(first) << HEADER_FIRST
            | int(saturated) << HEADER_SATURATED)


def header_fields(word):
    return {
        "slot": word & 0x3,
        "bank": (word >> HEADER_BANK) & 0x3,
        "sequence": (word >> HEADER_SEQUENCE) & 0xFF,
        "count": (word >> HEADER_COUNT) & 0xFFFF,
        "partial": (word >> HEADER_PARTIAL) & 1,
        "overrun": (word >> HEADER_OVERRUN) & 1,
        "first": (word >> HEADER_FIRST) & 1,
        "saturated": (word >> HEADER_SATURATED) & 1,
    }


def record_length(direct_lags=DIRECT_LAGS_DEFAULT):
    return 1 + direct_lags + BINS * MAP_LAGS


class SlotConfig(NamedTuple):
    slot: int
    prn: int
    interval: int
    bin_step: int


class Discard(NamedTuple):
    sequence: int
    count: int


# ----------------------------------------------------------------------------
# Slot run
# ----------------------------------------------------------------------------

class SlotRun:
    """One run of a slot, from its start to its stop.

    Feed every broadcast sample to sample(). The run begins at the
    epoch-start sample of start_epoch (the next epoch start if None) and
    ignores samples before it. sample() and stop() return the records closed
    by that call, each a list of 32-bit words.

    With release_banks set, a closed bank is treated as drained before the
    next interval closes, so no interval is discarded. Without it, the
    caller frees the oldest waiting bank with release_bank() when the drain
    has read its last map word.
    """

    def __init__(self, config, coef_ring, start_epoch=None,
                 direct_lags=DIRECT_LAGS_DEFAULT, release_banks=True,
                 trace=False):
        if direct_lags not in DIRECT_LAGS_RANGE:
            raise ValueError(f"DIRECT_LAGS {direct_lags} outside 4 to 12")
        if not 32 <= config.interval <= 65535:
            raise ValueError(f"interval {config.interval} outside 32 to 65535")
        if not 0 <= config.prn <= 31:
            raise ValueError(f"cfg_prn {config.prn} outside 0 to 31")
        self.config = config
        self.coef_ring = [list(words) for words in coef_ring]
        self.start_epoch = start_epoch
        self.direct_lags = direct_lags
        self.release_banks = release_banks
        self.replica = replica_table(config.prn + 1)

        self.running = False
        self.stopped = False
        self.first_epoch = None
        self.samples = 0

        # front stage
        self.polynomials = [Polynomial() for _ in range(4)]
        self.direct_line = [1] * direct_lags
        self.specular_line = [1] * MAP_LAGS
        self.direct_nco = CarrierNco()
        self.bin_ncos = [CarrierNco((b - 2) * config.bin_step)
                         for b in range(BINS)]
        self.direct_sums = [(0, 0)] * direct_lags

        # map stage and banks
        self.map_sums = [[(0, 0)] * MAP_LAGS for _ in range(BINS)]
        self.interval_number = 0
        self.interval_count = 0
        self.bank = 0
        self.waiting = deque()
        self.overrun_pending = False
        self.saturated = False

        # results
        self.records = []
        self.discards = []
        self.trace = [] if trace else None

    # ------------------------------------------------------------------
    def sample(self, i, q, epoch, epoch_start):
        if self.stopped:
            return []
        if not self.running:
            if not epoch_start:
                return []
            if self.start_epoch is not None and epoch != self.start_epoch:
                return []
            self.running = True
            self.first_epoch = epoch

        if epoch_start:
            words = self.coef_ring[ring_entry(epoch)]
            for k, polynomial in enumerate(self.polynomials):
                polynomial.load(*words[4 * k:4 * k + 4])

        direct_delay, specular_delay, direct_doppler, specular_doppler = \
            self.polynomials

        # code replicas
        self.direct_line = ([self.replica[direct_delay.chip_index()]]
                            + self.direct_line[:-1])
        self.specular_line = ([self.replica[specular_delay.chip_index()]]
                              + self.specular_line[:-1])

        # carriers, phase before the step
        direct_mixed = mix(i, q, self.direct_nco.phase)
        bin_mixed = [mix(i, q, nco.phase) for nco in self.bin_ncos]
        if self.trace is not None:
            self.trace.append({
                "run_sample": self.samples,
                "epoch": epoch,
                "direct_chip": direct_delay.chip_index(),
                "specular_chip": specular_delay.chip_index(),
                "direct_delay": direct_delay.value,
                "specular_delay": specular_delay.value,
                "direct_doppler": direct_doppler.value,
                "specular_doppler": specular_doppler.value,
                "direct_phase": self.direct_nco.phase,
                "bin_phases": [nco.phase for nco in self.bin_ncos],
                "direct_mixed": direct_mixed,
                "bin_mixed": bin_mixed,
            })
        self.direct_nco.step(direct_doppler.cycle_fraction())
        for nco in self.bin_ncos:
            nco.step(specular_doppler.cycle_fraction())

        # direct lags and map
        load = self.interval_count == 0
        if load:
            self.saturated = False
        self.direct_sums, clamped = self._accumulate(
            self.direct_sums, self.direct_line, direct_mixed, load)
        self.saturated |= clamped
        for b in range(BINS):
            self.map_sums[b], clamped = self._accumulate(
                self.map_sums[b], self.specular_line, bin_mixed[b], load)
            self.saturated |= clamped

        for polynomial in self.polynomials:
            polynomial.step()

        self.samples += 1
        self.interval_count += 1
        if self.interval_count == self.config.interval:
            return self._close(partial=False)
        return []

    @staticmethod
    def _accumulate(sums, replicas, mixed, load):
        """New sums, and whether any addition clamped."""
        mixed_i, mixed_q = mixed
        if load:
            return [(r * mixed_i, r * mixed_q) for r in replicas], False
        exact = [(sum_i + r * mixed_i, sum_q + r * mixed_q)
                 for (sum_i, sum_q), r in zip(sums, replicas)]
        result = [(sat16(sum_i), sat16(sum_q)) for sum_i, sum_q in exact]
        return result, result != exact

    # ------------------------------------------------------------------
    def stop(self):
        """Stop at this sample boundary and close the accumulating interval."""
        if self.stopped:
            return []
        self.stopped = True
        if self.running and self.interval_count:
            return self._close(partial=True)
        return []

    def release_bank(self):
        return self.waiting.popleft()

    def _close(self, partial):
        count = self.interval_count
        sequence = self.interval_number & 0xFF
        first = self.interval_number == 0
        self.interval_count = 0
        self.interval_number += 1

        if len(self.waiting) == WAITING_MAX:
            self.discards.append(Discard(sequence, count))
            self.overrun_pending = True
            return []

        header = header_word(self.config.slot, self.bank, sequence, count,
                             partial, self.overrun_pending, first,
                             self.saturated)
        record = [header]
        record += [pack_iq(*pair) for pair in self.direct_sums]
        for b in range(BINS):
            record += [pack_iq(*pair) for pair in self.map_sums[b]]
        self.overrun_pending = False
        self.records.append(record)

        self.waiting.append(self.bank)
        for step in range(1, BANKS):
            bank = (self.bank + step) % BANKS
            if bank not in self.waiting:
                self.bank = bank
                break
        if self.release_banks:
            self.waiting.popleft()
        return [record]

    @property
    def overruns(self):
        return len(self.discards)

    @property
    def dropped(self):
        return sum(discard.count for discard in self.discards)


# ----------------------------------------------------------------------------
# Expected records of one run
# ----------------------------------------------------------------------------

def expected_records(samples, config, coef_ring, first_sample, accepted=None,
                     epoch_len=2_048_000, direct_lags=DIRECT_LAGS_DEFAULT):
    """Records of a run over a decimated sample stream.

    samples[n] is decimated sample n after core reset, with EPOCH_LEN
    constant since then. The run begins at sample first_sample, which must
    start an epoch, and accepts accepted samples before a stop (all the
    rest, and no stop, if None).
    """
    epoch, index = epoch_of(first_sample, epoch_len)
    if index:
        raise ValueError(f"sample {first_sample} does not start an epoch")
    last = len(samples) if accepted is None else first_sample + accepted
    if last > len(samples):
        raise ValueError("fewer samples than accepted")

    run = SlotRun(config, coef_ring, start_epoch=epoch,
                  direct_lags=direct_lags)
    records = []
    for n in range(first_sample, last):
        epoch, index = epoch_of(n, epoch_len)
        records += run.sample(*samples[n], epoch, index == 0)
    if accepted is not None:
        records += run.stop()
    return records
