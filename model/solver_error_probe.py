"""Probe of the solver's error against a double-precision solve, over diagonal loads up to the
largest that the register takes.

The groups are random, as in model/test_solver.py (448 tones of four coupled basis terms and four
antennas). The diagonal load is 2^32 - 1, the largest that the register takes, in every fourth
group, log-uniform from 2^24 to 2^32 - 1 in another fourth, and log-uniform from 1 to 2^32 - 1 in
the other half; the estimate is weakest where a large load makes kappa nearly 1. For each group the error is the largest part of any coefficient against
2^15 (R + lambda I)^-1 p in double precision, and kappa is the 2-norm condition number of
R + lambda I. Groups with a saturated coefficient or a pivot error are counted and left out, since
the plan's estimate does not cover them. The figures printed are the largest error, the largest
(error - 0.5) / kappa, and the groups over the first-order estimate 0.5 + kappa / 16 LSB.

    python3 model/solver_error_probe.py [--groups N] [--seed S]
"""
import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import zsic_solver  # noqa: E402
from test_solver import (accumulate, as_complex, condition, exact_solution, largest_part,  # noqa: E402
                         random_group, solver_bound)
from zsic_solver import ANTENNAS, TERMS  # noqa: E402

LOAD_MAX = (1 << 32) - 1
COEF_MAX = 32767


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--groups", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=20261228)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    largest = (0.0, 0.0, 0)
    slope = (0.0, 0.0, 0.0, 0)
    over = []
    saturated = 0
    pivots = 0
    judged = 0
    for index in range(args.groups):
        coefs = [[complex(rng.uniform(-2, 2), rng.uniform(-2, 2)) for _ in range(TERMS)] for _ in range(ANTENNAS)]
        amplitude = rng.choice([600, 300, 120, 40])
        coupling = complex(rng.uniform(-0.6, 0.6), rng.uniform(-0.6, 0.6))
        basis, received = random_group(rng, amplitude, coupling, coefs, noise=rng.choice([0, 40]))
        kind = index % 4
        if kind == 3:
            load = LOAD_MAX
        elif kind == 2:
            load = min(LOAD_MAX, int(2 ** rng.uniform(24, 32)))
        else:
            load = min(LOAD_MAX, int(2 ** rng.uniform(0, 32)))
        cov, xcorr = accumulate(basis, received)
        got, pivot_error = zsic_solver.solve(cov, xcorr, load)
        if pivot_error:
            pivots += 1
            continue
        got = as_complex(got)
        if largest_part(got) >= COEF_MAX:
            saturated += 1
            continue
        exact = exact_solution(cov, xcorr, load)
        if largest_part(exact) >= COEF_MAX:
            saturated += 1
            continue
        judged += 1
        kappa = condition(cov, load)
        error = largest_part(got - exact)
        if error > largest[0]:
            largest = (error, kappa, load)
        if (error - 0.5) / kappa > slope[0]:
            slope = ((error - 0.5) / kappa, error, kappa, load)
        if error > solver_bound(kappa):
            over.append((error, kappa, load))

    print(f"groups {args.groups}, seed {args.seed}: {judged} judged, {saturated} with a saturated "
          f"coefficient, {pivots} with a pivot error")
    if not judged:
        print("FAIL no group judged")
        return 1
    print(f"largest error {largest[0]:.4f} LSB at kappa {largest[1]:.4f}, load {largest[2]:,}")
    print(f"largest (error - 0.5) / kappa {slope[0]:.4f}: error {slope[1]:.4f} LSB at kappa {slope[2]:.4f}, "
          f"load {slope[3]:,}")
    print(f"over 0.5 + kappa / 16: {len(over)} of {judged}")
    for error, kappa, load in sorted(over, reverse=True)[:10]:
        print(f"  error {error:.4f} LSB against {solver_bound(kappa):.4f} at kappa {kappa:.4f}, load {load:,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
