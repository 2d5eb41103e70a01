# ----------------------------------------------------------------------------
# core.py
# Sample broadcast, epochs and coefficient store
# ----------------------------------------------------------------------------

from .arith import wrap

EPOCH_LEN_RESET = 2_048_000
EPOCH_LEN_MIN = 16
ENTRIES = 6
ENTRY_WORDS = 16
SLOT_WORDS = ENTRIES * ENTRY_WORDS
SRAM_WORDS = 256

# APB offsets of the coefficient path
COEF_ADDR = 0x010
COEF_LO = 0x014
COEF_HI = 0x018


def epoch_len_register(value):
    """Value stored by a write to EPOCH_LEN."""
    return max(value & 0x7FFFFF, EPOCH_LEN_MIN)


class SampleBroadcast:
    """Sample and epoch count of the shared core, from core reset."""

    def __init__(self, epoch_len=EPOCH_LEN_RESET):
        self.epoch_len = epoch_len_register(epoch_len)
        self.epoch = 0
        self.index = None

    def write_epoch_len(self, value):
        self.epoch_len = epoch_len_register(value)

    def accept(self):
        """Count one accepted sample, return (epoch, index, epoch_start)."""
        if self.index is None:
            self.index = 0
        elif self.index + 1 >= self.epoch_len:
            self.epoch = (self.epoch + 1) & 0xFFFFFFFF
            self.index = 0
        else:
            self.index += 1
        return self.epoch, self.index, self.index == 0


def epoch_of(sample, epoch_len):
    """(epoch, index) of a sample, EPOCH_LEN unchanged since core reset."""
    epoch_len = epoch_len_register(epoch_len)
    return (sample // epoch_len) & 0xFFFFFFFF, sample % epoch_len


def ring_entry(epoch):
    return (epoch & 0xFFFFFFFF) % ENTRIES


def sram_location(slot, entry, word):
    """(SRAM, address) of one coefficient word."""
    return slot % 2, (slot // 2) * SLOT_WORDS + entry * ENTRY_WORDS + word


class CoefStore:
    """The two coefficient SRAMs and their APB write path."""

    def __init__(self):
        self.srams = [[0] * SRAM_WORDS, [0] * SRAM_WORDS]
        self.address = 0
        self.low = 0
        self.high = 0

    def write(self, slot, entry, word, value):
        sram, address = sram_location(slot, entry, word)
        self.srams[sram][address] = value & 0xFFFFFFFFFFFFFFFF

    def read(self, slot, entry, word):
        sram, address = sram_location(slot, entry, word)
        return wrap(self.srams[sram][address], 64)

    def entry(self, slot, entry):
        return [self.read(slot, entry, word) for word in range(ENTRY_WORDS)]

    def ring(self, slot):
        return [self.entry(slot, entry) for entry in range(ENTRIES)]

    def load_ring(self, slot, ring):
        for entry, words in enumerate(ring):
            for word, value in enumerate(words):
                self.write(slot, entry, word, value)

    def register_write(self, offset, value):
        value &= 0xFFFFFFFF
        if offset == COEF_ADDR:
            self.address = value & 0x1FF
        elif offset == COEF_LO:
            self.low = value
        elif offset == COEF_HI:
            self.high = value
            slot = self.address >> 7
            index = self.address & 0x7F
            if index < SLOT_WORDS:
                self.write(slot, index // ENTRY_WORDS, index % ENTRY_WORDS,
                           (self.high << 32) | self.low)
            index = 0 if index >= SLOT_WORDS - 1 else index + 1
            self.address = (slot << 7) | index

    def register_read(self, offset):
        return {COEF_ADDR: self.address, COEF_LO: self.low,
                COEF_HI: self.high}[offset]


def coef_register_writes(slot, ring):
    """APB writes (offset, value) that load a slot's whole ring."""
    writes = [(COEF_ADDR, slot << 7)]
    for words in ring:
        for value in words:
            value &= 0xFFFFFFFFFFFFFFFF
            writes.append((COEF_LO, value & 0xFFFFFFFF))
            writes.append((COEF_HI, value >> 32))
    return writes
