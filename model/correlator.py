from dataclasses import dataclass

import numpy as np

LAG = 2048
SPAN = 144


@dataclass
class Correlation:
    qi: np.ndarray
    qq: np.ndarray
    cr: np.ndarray
    cq: np.ndarray
    energy: np.ndarray
    power: np.ndarray
    passes: np.ndarray


def quantize(value, qshift):
    return np.clip(value >> np.minimum(qshift, 14), -4, 3)


def delayed(values, lag):
    out = np.zeros_like(values)
    if len(values) > lag:
        out[lag:] = values[:len(values) - lag]
    return out


def running_sum(terms, span=SPAN):
    """Add the new term and subtract the one ``span`` samples old, from zero."""
    return np.cumsum(terms - delayed(terms, span))


def correlate(i, q, qshift, threshold, span=SPAN):
    """Cyclic prefix correlation of one carrier since its last restart.

    ``qshift`` and ``threshold`` give the register value in force at each
    sample. History older than the restart reads as zero.
    """
    qi = quantize(i, qshift)
    qq = quantize(q, qshift)
    qi_old = delayed(qi, LAG)
    qq_old = delayed(qq, LAG)

    pr = qi * qi_old + qq * qq_old
    pq = qq * qi_old - qi * qq_old
    a = qi * qi + qq * qq + qi_old * qi_old + qq_old * qq_old

    cr = running_sum(pr, span)
    cq = running_sum(pq, span)
    energy = running_sum(a, span)
    power = np.abs(cr) + np.abs(cq)

    assert np.all(np.abs(cr) < 8192) and np.all(np.abs(cq) < 8192)
    assert np.all(energy < 16384) and np.all(power < 16384)

    passes = (power > 0) & (64 * power >= threshold * energy)
    return Correlation(qi, qq, cr, cq, energy, power, passes)
