# ----------------------------------------------------------------------------
# arith.py
# Two's complement arithmetic of the model
# ----------------------------------------------------------------------------


def wrap(value, width):
    mask = (1 << width) - 1
    value &= mask
    if value >> (width - 1):
        value -= 1 << width
    return value


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def pack_iq(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_iq(word):
    return wrap(word, 16), wrap(word >> 16, 16)
