#!/usr/bin/env python3
"""Bit-exact model of the coefficient solver (Coefficient solver, section Steps).

Prints the verdict and the 192 quantized weights of one pattern, or writes the
solver test cases used by the unit testbench.
"""

import argparse
import pathlib
import sys

PULSES = 12
BINS = 16
TIME_BITS = 24


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def div(numerator, denominator):
    assert denominator > 0
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def bounded(value, bits, what):
    """The RTL sizes its registers from these bounds."""
    if not fits(value, bits):
        raise AssertionError(f"{what} = {value} exceeds {bits} signed bits")
    return value


# sine table in integers only: pi by Machin's formula, sine by its series
def arctan_inverse(n, scale):
    total = 0
    term = scale // n
    k = 0
    while term:
        total += term // (2 * k + 1) if k % 2 == 0 else -(term // (2 * k + 1))
        term //= n * n
        k += 1
    return total


def sine_table():
    scale = 1 << 200
    pi = 16 * arctan_inverse(5, scale) - 4 * arctan_inverse(239, scale)
    table = []
    for i in range(129):
        x = pi * i // 256
        total = 0
        term = x
        n = 1
        while term:
            total += term
            term = -term * x // scale * x // scale // ((n + 1) * (n + 2))
            n += 2
        table.append((65536 * total + scale // 2) // scale)
    return table


TAB = sine_table()


def sine(index):
    quadrant = index >> 7
    offset = index & 127
    value = TAB[offset] if quadrant in (0, 2) else TAB[128 - offset]
    return -value if quadrant >= 2 else value


def solve(times, step):
    """Return (accepted, weights, notes); weights[k][p] = (re, im)."""
    assert len(times) == PULSES - 1
    t = [0] + [value & 0xFFFFFF for value in times]
    step &= 0xFFFFFFFF
    notes = []

    # distinct times
    distinct = sum(1 for p in range(PULSES) if all(t[p] != t[q] for q in range(p)))
    if distinct < 3:
        notes.append(f"{distinct} distinct times")
        return False, None, notes

    # normalization and square
    combined = 0
    for value in t[1:]:
        combined |= value
    shift = TIME_BITS - combined.bit_length()
    T = [((value << shift) % (1 << 24)) >> 8 for value in t]
    S = [(value * value) >> 16 for value in T]

    # centring
    M1 = div(sum(T), 12)
    M2 = div(sum(S), 12)
    U1 = [value - M1 for value in T]
    V = [value - M2 for value in S]
    assert all(fits(value, 17) for value in U1 + V)

    # quadratic basis
    N1 = bounded(sum(value * value for value in U1), 35, "N1")
    D = bounded(sum(U1[p] * V[p] for p in range(PULSES)), 36, "D")
    C = sat(div(D << 16, N1), 26)
    bounded(div(D << 16, N1), 20, "C")
    U2 = [sat(V[p] - ((C * U1[p]) >> 16), 20) for p in range(PULSES)]
    for p in range(PULSES):
        bounded(C * U1[p], 36, "C U1")
        bounded(V[p] - ((C * U1[p]) >> 16), 18, "U2")
    N2 = bounded(sum(value * value for value in U2), 35, "N2")
    notes.append(f"z {shift}, N1 {N1}, N2 {N2}, C {C}")
    if N2 < (1 << 20):
        notes.append("pivot below threshold")
        return False, None, notes

    # phases and bins
    P = [(step * value) % (1 << 32) for value in t]
    weights = [[None] * PULSES for _ in range(BINS)]
    saturated_high = 0
    saturated_low = 0
    for k in range(BINS):
        index = [((k * P[p]) % (1 << 32)) >> 23 for p in range(PULSES)]
        parts = []
        for part in ("re", "im"):
            if part == "re":
                X = [sine((a + 128) % 512) for a in index]
            else:
                X = [-sine(a) for a in index]
            A0 = div(sum(X), 12)
            sum1 = bounded(sum(U1[p] * X[p] for p in range(PULSES)), 36, "sum U1 X")
            sum2 = bounded(sum(U2[p] * X[p] for p in range(PULSES)), 36, "sum U2 X")
            A1 = sat(bounded(div(sum1 << 16, N1), 21, "A1"), 26)
            A2 = sat(bounded(div(sum2 << 16, N2), 25, "A2"), 26)
            quantized = []
            for p in range(PULSES):
                bounded(A1 * U1[p], 36, "A1 U1")
                bounded(A2 * U2[p], 36, "A2 U2")
                W = X[p] - A0 - ((A1 * U1[p]) >> 16) - ((A2 * U2[p]) >> 16)
                value = (W + 32) >> 6
                saturated_high += value > 2047
                saturated_low += value < -2048
                quantized.append(sat(value, 12))
            parts.append(quantized)
        for p in range(PULSES):
            weights[k][p] = (parts[0][p], parts[1][p])
    if saturated_high or saturated_low:
        notes.append(f"weight parts saturated: {saturated_high} high, {saturated_low} low")
    return True, weights, notes


def case_text(title, times, step):
    accepted, weights, notes = solve(times, step)
    lines = [f"# {title}"]
    lines += [f"# {note}" for note in notes]
    lines.append("# TIME1..TIME11, STEP, verdict, then re im for k = 0..15, p = 0..11")
    lines.append(" ".join(str(value) for value in times))
    lines.append(str(step))
    lines.append("1" if accepted else "0")
    if accepted:
        for k in range(BINS):
            for p in range(PULSES):
                lines.append("%d %d" % weights[k][p])
    return "\n".join(lines) + "\n"


def stagger(periods):
    times = []
    now = 0
    for p in range(1, PULSES):
        now += periods[(p - 1) % len(periods)]
        times.append(now)
    return times


# bin spacing of about 70 Hz at 100 MHz, so bin 15 nears one turn per PRI
REALISTIC_STEP = 2983

CASES = {
    "uniform": ("uniform stagger, PRI 90,000 cycles", stagger([90000]), REALISTIC_STEP),
    "stagger4": ("four-PRI stagger of 80,000 to 100,000 cycles", stagger([80000, 93000, 87000, 100000]), REALISTIC_STEP),
    "step_zero": ("four-PRI stagger with STEP 0", stagger([80000, 93000, 87000, 100000]), 0),
    "unordered": ("times out of order, the largest in the middle", [9000000, 300000, 15000000, 70000, 1200000, 800000, 5000000, 2500000, 400000, 100000, 600000], 0x0007A3C1),
    "full_span": ("full 24-bit span, uneven stagger", stagger([1700000, 1350000, 1600000, 1475000, 1525000])[:10] + [0xFFFFFF], 0x9E3779B9),
    "saturation": ("three distinct times, a weight part saturates high", [282] * 5 + [2717, 2267, 2267, 2717, 282, 2267], 2585074886),
    "saturation_low": ("four small times, a weight part saturates low", [0, 2, 2, 1, 2, 3, 0, 0, 3, 2, 3], 3591673126),
    "pivot_pass": ("three distinct times, pivot just above the threshold", [6000] * 10 + [6179], REALISTIC_STEP),
    "pivot_fail": ("three distinct times, pivot just below the threshold", [6000] * 10 + [6178], REALISTIC_STEP),
    "small_times": ("times below four, the longest normalization", [1, 2, 3] * 3 + [1, 2], 0x12345678),
    "two_times": ("two distinct times", [90000] * 11, REALISTIC_STEP),
    "zero_times": ("every time zero", [0] * 11, REALISTIC_STEP),
    "near_degenerate": ("three distinct times, two a cycle apart", [0x800000] * 10 + [0x800001], REALISTIC_STEP),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--times", help="TIME1..TIME11, comma separated")
    parser.add_argument("--step", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--cases", type=pathlib.Path, help="write the solver_*.txt cases into this folder")
    args = parser.parse_args()

    if args.cases:
        for name, (title, times, step) in CASES.items():
            (args.cases / f"solver_{name}.txt").write_text(case_text(title, times, step))
        return 0
    if not args.times:
        parser.error("give --times or --cases")
    times = [int(text, 0) for text in args.times.split(",")]
    if len(times) != PULSES - 1:
        parser.error("need eleven times")
    sys.stdout.write(case_text("command line", times, args.step))
    return 0


if __name__ == "__main__":
    sys.exit(main())
