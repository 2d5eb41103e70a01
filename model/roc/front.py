# ----------------------------------------------------------------------------
# front.py
# Sample capture and CIC decimation
# ----------------------------------------------------------------------------

from .arith import wrap

DECIMATION = 10


class CicFilter:
    """One rail (I or Q) of the capture register and the CIC filter.

    clock() is one clk_adc edge after the sample front's release. It takes
    the value that capture() forms from the input sample of that edge and
    returns the decimated output formed at the edge, or None.
    """

    def __init__(self):
        self.x = 0
        self.integrators = [0] * 5
        self.count = 0
        self.previous = [0] * 5

    def clock(self, sample):
        i1, i2, i3, i4, i5 = self.integrators
        output = None

        # combs, on the I5 value held before this edge
        if self.count == DECIMATION - 1:
            v1 = i5 >> 1
            c1 = wrap(v1 - self.previous[0], 14)
            v2 = c1 >> 1
            c2 = wrap(v2 - self.previous[1], 13)
            v3 = c2 >> 1
            c3 = wrap(v3 - self.previous[2], 12)
            v4 = c3 >> 1
            c4 = wrap(v4 - self.previous[3], 11)
            v5 = c4
            c5 = wrap(v5 - self.previous[4], 11)
            self.previous = [v1, v2, v3, v4, v5]
            output = c5 >> 3

        # integrators
        self.integrators = [
            wrap(i1 + self.x, 21),
            wrap(i2 + i1, 21),
            wrap(i3 + (i2 >> 2), 19),
            wrap(i4 + (i3 >> 2), 17),
            wrap(i5 + (i4 >> 2), 15),
        ]
        self.x = wrap(sample, 4)
        self.count = (self.count + 1) % DECIMATION
        return output


def capture(adc_i, adc_q):
    """x_i and x_q that the capture register forms from one input sample.

    The flight front end delivers its spectrum inverted, so x_q is the
    bitwise complement of adc_q (-1 - adc_q as a signed 4-bit number).
    """
    return wrap(adc_i, 4), wrap(~adc_q, 4)


def cic(samples):
    """Decimate input samples (adc_i, adc_q), sample 0 first after release.

    Inputs may be signed (-8 to 7) or raw 4-bit codes. Returns the list of
    decimated (i, q) pairs, 8-bit signed, one for every ten inputs.
    """
    rail_i = CicFilter()
    rail_q = CicFilter()
    decimated = []
    for adc_i, adc_q in samples:
        x_i, x_q = capture(adc_i, adc_q)
        out_i = rail_i.clock(x_i)
        out_q = rail_q.clock(x_q)
        if out_i is not None:
            decimated.append((out_i, out_q))
    return decimated
