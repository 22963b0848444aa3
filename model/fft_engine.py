import math

import numpy as np

from . import lte
from .arith import bit_reverse, fits, round_shift, saturate

PASSES = 11
BIT_REVERSED = np.array([bit_reverse(k) for k in range(lte.FFT_SIZE)])


def twiddles(width):
    scale = 1 << (width - 2)
    wr = np.array([math.floor(math.cos(2 * math.pi * t / 2048) * scale + 0.5) for t in range(2048)])
    wi = np.array([math.floor(-math.sin(2 * math.pi * t / 2048) * scale + 0.5) for t in range(2048)])
    return wr.astype(np.int64), wi.astype(np.int64)


def load(i, q, width):
    return i >> (16 - width), q >> (16 - width)


def passes(xr, xi, width, table=None):
    """Eleven in-place radix-2 DIF passes. Output is in bit-reversed order."""
    wr, wi = table if table is not None else twiddles(width)
    xr = np.array(xr, dtype=np.int64)
    xi = np.array(xi, dtype=np.int64)
    index = np.arange(lte.FFT_SIZE)
    for p in range(PASSES):
        s = 1024 >> p
        top = index[(index % (2 * s)) < s]
        bottom = top + s
        t = (top % s) << p

        ar, ai = xr[top], xi[top]
        br, bi = xr[bottom], xi[bottom]
        dr = ar - br
        di = ai - bi
        xr[top] = round_shift(ar + br, 1)
        xi[top] = round_shift(ai + bi, 1)
        xr[bottom] = round_shift(dr * wr[t] - di * wi[t], width - 1)
        xi[bottom] = round_shift(dr * wi[t] + di * wr[t], width - 1)

        assert fits(xr, width) and fits(xi, width), f"pass {p} leaves {width} bits"
    return xr, xi


def readout(xr, xi, backoff, gain, width, table=None):
    """1,200 active bins in natural order, ramp removed and output gain applied."""
    wr, wi = table if table is not None else twiddles(width)
    k = np.array([lte.subcarrier_of_bin(m) for m in range(lte.ACTIVE_SUBCARRIERS)])
    position = BIT_REVERSED[k % lte.FFT_SIZE]
    r = (-k * backoff) % lte.FFT_SIZE
    ar, ai = xr[position], xi[position]
    yr = round_shift(ar * wr[r] - ai * wi[r], width - 2)
    yi = round_shift(ar * wi[r] + ai * wr[r], width - 2)
    assert fits(yr, width) and fits(yi, width)
    zr = saturate(round_shift(yr * gain, width - 8), 12)
    zi = saturate(round_shift(yi * gain, width - 8), 12)
    return zr, zi


def transform(i, q, backoff, gain, width, table=None):
    """Bins of one window from its 2,048 15-bit samples."""
    xr, xi = load(np.asarray(i, dtype=np.int64), np.asarray(q, dtype=np.int64), width)
    xr, xi = passes(xr, xi, width, table)
    return readout(xr, xi, backoff, gain, width, table)
