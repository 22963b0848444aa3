"""Enumerates the arithmetic mutants that survive the benches and shows that none changes a result."""

import sys

ENGINE_WIDTH = 14
DIGITS = (ENGINE_WIDTH + 1) // 2
ROW_WIDTH = ENGINE_WIDTH + 1
PRODUCT = 2 * ENGINE_WIDTH + 2


def divide_by_three(value, lower_terms):
    upper_terms = (value << 9) + (value << 7) + (value << 5)
    quotient = ((upper_terms + lower_terms) >> 11) & 0xFF
    times_three = ((quotient & 3) + ((quotient & 1) << 1)) & 3
    return quotient, ((value & 3) - times_three) & 3


def divide_mutants():
    changes = {"lower_terms[4] stuck at 0": 0, "bit 0 of {value, 3'd0} + {value, 1'b0} stuck at 1": 0}
    for value in range(1 << 10):
        design = divide_by_three(value, 11 * value)
        if divide_by_three(value, (11 * value) & ~16) != design:
            changes["lower_terms[4] stuck at 0"] += 1
        if divide_by_three(value, ((10 * value) | 1) + value) != design:
            changes["bit 0 of {value, 3'd0} + {value, 1'b0} stuck at 1"] += 1
    return changes


def booth_row(multiplicand, digit, negative, negate):
    mask = (1 << (ROW_WIDTH + 1)) - 1
    row_negative = negative ^ negate
    single = multiplicand & mask
    one = digit in (0b001, 0b010, 0b101, 0b110)
    two = digit in (0b011, 0b100)
    magnitude = (single if one else 0) | (((multiplicand << 1) & mask) if two else 0)
    partial = magnitude ^ (mask if row_negative else 0)
    return ((((~partial >> ROW_WIDTH) & 1) << ROW_WIDTH) | (partial & ((1 << ROW_WIDTH) - 1))), row_negative


def booth_mutant():
    # rows are summed exactly, so a digit's row and its correction bit can be compared alone
    changes = 0
    modulus = (1 << PRODUCT) - 1
    for position in range(DIGITS):
        for multiplicand in range(-(1 << ENGINE_WIDTH), 1 << ENGINE_WIDTH):
            for negate in (0, 1):
                sums = []
                for negative in (0, 1):
                    row, correction = booth_row(multiplicand, 0b111, negative, negate)
                    sums.append(((row + correction) << (2 * position)) & modulus)
                changes += sums[0] != sums[1]
    return changes


def main():
    failed = False
    for name, count in divide_mutants().items():
        print(f"fft_divide_by_three, {name}: {count} of 1024 inputs change the quotient or remainder")
        failed |= count != 0
    count = booth_mutant()
    print(f"fft_booth_encode, triple 111 marked negative: {count} row sums change over {DIGITS} digits, "
          f"{1 << ROW_WIDTH} multiplicands and both signs of negate")
    failed |= count != 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
