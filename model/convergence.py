#!/usr/bin/env python3
"""Stability of the delayed block update, analytic and with the bit-exact model."""

import argparse
import cmath
import math
import sys

from oshun_model import (ADDR_CONFIG, ADDR_CTRL, ADDR_LINE, BINS, COS, CTRL_COMMIT, OshunCpd,
                         RESET_BLOCK_PERIODS, SIN, SWAP_CYCLES, unpack_sample)
from stimulus import LineSignal, Random64, gaps_64msps, gaps_fixed

CYCLES_PER_SAMPLE = 133.0 / 64.0

# Lines on the 6 MHz and 9 MHz beat bins (codes 24 and 36)
TEST_LINES = [(140, 300, 17), (152, 120, 90)]


def loop_gain(block_periods, fold_shift, step_shift):
    """Fraction of the amplitude error that one update removes, with the comb applied at once."""
    return BINS * 2047.0 ** 2 * block_periods / 2.0 ** (15 + fold_shift + step_shift)


def old_fraction(block_periods, cycles_per_sample):
    """Fraction of a block's samples that still use the comb the update replaces."""
    old_samples = math.floor((SWAP_CYCLES + 2) / cycles_per_sample) + 1
    return old_samples / float(BINS * block_periods)


def roots(gain, rho):
    # e[j] = (1 - g (1 - rho)) e[j-1] - g rho e[j-2]
    b = 1.0 - gain * (1.0 - rho)
    c = gain * rho
    root = cmath.sqrt(b * b - 4.0 * c)
    return (b + root) / 2.0, (b - root) / 2.0


def dead_zone(block_periods, fold_shift, step_shift):
    """Residual line error in LSB below which the rounded step is zero."""
    return 2.0 ** (step_shift - 1 + fold_shift) / (BINS * 2047.0 * block_periods)


def analytic_table(block_periods, fold_shift, step_shifts, rho):
    print("  step_shift  gain g   g*rho   radius  roots        stable  dB/update  dead zone (LSB)")
    fastest = None
    for step_shift in step_shifts:
        gain = loop_gain(block_periods, fold_shift, step_shift)
        first, second = roots(gain, rho)
        radius = max(abs(first), abs(second))
        stable = gain * rho < 1.0 and gain * (1.0 - 2.0 * rho) < 2.0
        kind = "complex" if abs(first.imag) > 1e-12 else "real"
        rate = 20.0 * math.log10(radius) if radius > 0 else float("-inf")
        print("  %10d  %7.4f  %6.3f  %6.3f  %-11s  %-6s  %9.1f  %.3f"
              % (step_shift, gain, gain * rho, radius, kind, "yes" if stable else "no", rate,
                 dead_zone(block_periods, fold_shift, step_shift)))
        if stable and (fastest is None or radius < fastest[1]):
            fastest = (step_shift, radius)
    if fastest and len(step_shifts) > 1:
        print("  fastest stable step_shift: %d (error x %.3f per update)" % fastest)


def simulate(block_periods, fold_shift, step_shift, updates, gaps, seed):
    """Run the bit-exact model and return the residual error of the first line per comb, and rho."""
    model = OshunCpd()
    for index, (bin_index, _, _) in enumerate(TEST_LINES):
        model.write(ADDR_LINE + 4 * index, 0x80000000 | bin_index)
    model.write(ADDR_CONFIG, 1 | block_periods << 4 | fold_shift << 16 | step_shift << 24)
    model.write(ADDR_CTRL, CTRL_COMMIT)
    signal = LineSignal(TEST_LINES, 4, 3, seed)
    bin_index = TEST_LINES[0][0]

    # Forced-commit block at the reset block length, then the updated blocks
    block_samples = BINS * block_periods
    total = BINS * RESET_BLOCK_PERIODS + (updates + 1) * block_samples
    sums = {}
    first_use = {}
    edge = 0
    for n in range(total):
        edge += next(gaps)
        output, label = model.accept(edge, signal.sample(n))
        r_re, r_im = unpack_sample(output)
        p = (bin_index * n) % BINS
        entry = sums.setdefault(label, [0, 0, 0])
        entry[0] += r_re * COS[p] + r_im * SIN[p]
        entry[1] += r_im * COS[p] - r_re * SIN[p]
        entry[2] += 1
        first_use.setdefault(label, n)

    errors = []
    for label in sorted(sums):
        sum_re, sum_im, count = sums[label]
        errors.append(math.hypot(sum_re, sum_im) / (2047.0 * count))

    last_samples = [event["last_sample"] for event in model.events if event["kind"] == "update"]
    old = [first_use[label] - (last_samples[label - 1] + 1)
           for label in range(2, len(last_samples) + 1) if label in first_use]
    rho = sum(old) / float(len(old) * block_samples) if old else float("nan")
    return errors, rho


def measured_ratio(errors, floor):
    """Mean error ratio per update, from comb 0 to the last comb whose error is above floor."""
    last = 0
    for j in range(1, len(errors)):
        if errors[j] > floor:
            last = j
    if last == 0:
        return float("nan")
    return (errors[last] / errors[0]) ** (1.0 / last)


def simulation_table(block_periods, fold_shift, step_shifts, updates, rate_name, gap_source):
    print("  step_shift  rho     ratio   verdict     residual line error (LSB) per comb, from comb 0")
    for step_shift in step_shifts:
        errors, rho = simulate(block_periods, fold_shift, step_shift, updates, gap_source(), 7)
        ratio = measured_ratio(errors, 0.5)
        if ratio >= 1.0:
            verdict = "diverges"
        elif ratio > 0.95:
            verdict = "marginal"
        else:
            verdict = "converges"
        shown = " ".join("%.2f" % value if value < 10 else "%.0f" % value for value in errors)
        print("  %10d  %.3f  %6.3f  %-10s  %s" % (step_shift, rho, ratio, verdict, shown))
    print("  (%s)" % rate_name)


def main():
    parser = argparse.ArgumentParser(description="step_shift stability at B = 16 and B = 256")
    parser.add_argument("--updates16", type=int, default=14, help="updates simulated at B = 16")
    parser.add_argument("--updates256", type=int, default=6, help="updates simulated at B = 256")
    parser.add_argument("--no-simulation", action="store_true", help="analytic tables only")
    args = parser.parse_args()

    rho16 = old_fraction(16, CYCLES_PER_SAMPLE)
    rho16_fast = old_fraction(16, 2.0)
    rho256 = old_fraction(256, CYCLES_PER_SAMPLE)
    print("Swap %d cycles after the last fold write; 64 MS/s is %.4f cycles per sample." % (SWAP_CYCLES, CYCLES_PER_SAMPLE))
    print("g = 256 * 2047^2 * B / 2^(15 + fold_shift + step_shift); rho = old-comb share of a block.")
    print("Recursion e[j] = (1 - g(1 - rho)) e[j-1] - g rho e[j-2]; stable when g rho < 1 and g (1 - 2 rho) < 2.")
    print()

    print("B = 16, fold_shift 0, rho = %.4f at 64 MS/s (%.4f with every gap 2 cycles)" % (rho16, rho16_fast))
    analytic_table(16, 0, range(16, 24), rho16)
    print("B = 16, fold_shift 0, every gap 2 cycles")
    analytic_table(16, 0, [18], rho16_fast)
    print()
    print("B = 256, fold_shift 4, rho = %.4f at 64 MS/s" % rho256)
    analytic_table(256, 4, range(16, 23), rho256)
    print()

    if args.no_simulation:
        return 0

    print("Bit-exact model: lines on bins 140 (300 LSB) and 152 (120 LSB), noise 4 LSB rms per component.")
    print("Error of the bin-140 line, measured over the samples that used each comb.")
    print("B = 16, fold_shift 0")
    simulation_table(16, 0, range(17, 24), args.updates16, "64 MS/s, gaps of 2 and 3 cycles",
                     lambda: gaps_64msps(Random64(3)))
    simulation_table(16, 0, [18], args.updates16, "every gap 2 cycles", lambda: gaps_fixed(2))
    print("B = 256, fold_shift 4")
    simulation_table(256, 4, range(17, 22), args.updates256, "64 MS/s, gaps of 2 and 3 cycles",
                     lambda: gaps_64msps(Random64(3)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
