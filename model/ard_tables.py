# Sousse-ARD function tables
"""Exp, log and reciprocal square root tables of the Sousse-ARD arithmetic.

The tables are built once at import from the closed forms below and are the
reference for the ROM modules that model/gen_rtl_tables.py writes. Import the
module and use EXP, LN, RSQ, exp_q15() and ln_q12(). Run it directly to print
the table sizes and a few entries::

    python3 model/ard_tables.py
"""

import math

LN2_Q12 = 2839

# Build tables
EXP = [int(round(32768 * math.exp(-k / 16))) for k in range(256)]
LN = [int(round(4096 * math.log(1 + f / 256))) for f in range(256)]
RSQ = [int(round(32768 / math.sqrt((1 + (idx & 63) / 64) * (2 if idx >> 6 else 1))))
       for idx in range(128)]


def exp_q15(difference):
    """EXP entry for a Q12 score difference that is zero or negative."""
    if difference > 0:
        raise ValueError("exp_q15 takes a difference <= 0, got %d" % difference)
    index = min((-difference) >> 8, 255)
    return EXP[index]


def ln_q12(total):
    """Q12 natural log of a Q15 sum (total >= 1)."""
    if total < 1:
        raise ValueError("ln_q12 takes a sum >= 1, got %d" % total)
    exponent = total.bit_length() - 1
    fraction = ((total << 8) >> exponent) & 255
    return (exponent - 15) * LN2_Q12 + LN[fraction]


# Check widths
assert LN2_Q12 == int(round(4096 * math.log(2)))
assert EXP[0] == 32768 and max(EXP) < (1 << 17)
assert max(LN) < (1 << 12)
assert max(RSQ) < (1 << 16)


if __name__ == "__main__":
    print("EXP: %d entries, EXP[0] = %d, EXP[16] = %d, EXP[255] = %d" % (len(EXP), EXP[0], EXP[16], EXP[255]))
    print("LN: %d entries, LN[128] = %d, LN[255] = %d" % (len(LN), LN[128], LN[255]))
    print("RSQ: %d entries, RSQ[0] = %d, RSQ[64] = %d, RSQ[127] = %d" % (len(RSQ), RSQ[0], RSQ[64], RSQ[127]))
    print("ln_q12(32768) = %d, ln_q12(65536) = %d, ln_q12(1 << 25) = %d" % (
        ln_q12(32768), ln_q12(65536), ln_q12(1 << 25)))
