import numpy as np


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def fits(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return bool(np.all(value >= low) and np.all(value <= high))


def bit_reverse(value, bits=11):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value
