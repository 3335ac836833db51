import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import zsic_solver  # noqa: E402
from zsic_solver import ANTENNAS, ENTRY, TERMS, wrap  # noqa: E402

COV_SHIFT = 1
XCORR_SHIFT = 5
GROUP_TONES = 448


def accumulate(basis, received):
    """Covariance and cross-correlation sums of one group, as the partitions form them."""
    cov = [[0, 0] for _ in ENTRY]
    xcorr = [[[0, 0] for _ in range(TERMS)] for _ in range(ANTENNAS)]
    for b, y in zip(basis, received):
        for (i, j), e in ENTRY.items():
            re = b[i][0] * b[j][0] + b[i][1] * b[j][1]
            im = b[i][0] * b[j][1] - b[i][1] * b[j][0]
            cov[e][0] += re >> COV_SHIFT
            cov[e][1] += im >> COV_SHIFT
        for a in range(ANTENNAS):
            for i in range(TERMS):
                re = b[i][0] * y[a][0] + b[i][1] * y[a][1]
                im = b[i][0] * y[a][1] - b[i][1] * y[a][0]
                xcorr[a][i][0] += re >> XCORR_SHIFT
                xcorr[a][i][1] += im >> XCORR_SHIFT
    cov = [(wrap(re, 32), wrap(im, 32)) for re, im in cov]
    xcorr = [[(wrap(re, 32), wrap(im, 32)) for re, im in row] for row in xcorr]
    return cov, xcorr


def loaded_matrix(cov, diag_load):
    matrix = np.zeros((TERMS, TERMS), dtype=complex)
    for (i, j), e in ENTRY.items():
        if i == j:
            matrix[i, i] = cov[e][0] + diag_load
        else:
            matrix[i, j] = complex(cov[e][0], cov[e][1])
            matrix[j, i] = complex(cov[e][0], -cov[e][1])
    return matrix


def condition(cov, diag_load):
    return float(np.linalg.cond(loaded_matrix(cov, diag_load)))


def fit(basis, received, diag_load):
    """Least-squares fit of y = c^T b in Q5.11 units, with the load as ridge rows."""
    b = np.array([[complex(*t) for t in tone] for tone in basis])
    ridge = np.sqrt(2.0 * diag_load) * np.eye(TERMS)
    system = np.vstack([b, ridge])
    coefs = []
    for a in range(ANTENNAS):
        y = np.array([complex(*tone[a]) for tone in received] + [0] * TERMS)
        coefs.append(np.linalg.lstsq(system, y, rcond=None)[0] * 2 ** 11)
    return np.array(coefs)


def residual(basis, received, antenna, coefs):
    b = np.array([[complex(*t) for t in tone] for tone in basis])
    y = np.array([complex(*tone[antenna]) for tone in received])
    return float(np.sum(np.abs(y - b @ (np.asarray(coefs) / 2 ** 11)) ** 2))


def as_complex(coefs):
    return np.array([[complex(*c) for c in row] for row in coefs])


def solver_bound(kappa):
    return 0.5 + kappa / 16


def accumulation_bound(cov, diag_load, exact):
    # the per-tone floors move each stored sum by less than one unit per tone and part
    matrix = loaded_matrix(cov, diag_load)
    smallest = float(np.min(np.linalg.eigvalsh(matrix)))
    norm = float(np.max(np.linalg.norm(exact, axis=1))) / 2 ** 15
    return 2 ** 15 * GROUP_TONES * np.sqrt(2) * (2 + 4 * norm) / smallest


def exact_solution(cov, xcorr, diag_load):
    matrix = loaded_matrix(cov, diag_load)
    rhs = np.array([[complex(*p) for p in row] for row in xcorr])
    return np.linalg.solve(matrix, rhs.T).T * 2 ** 15


def largest_part(values):
    return float(np.abs(np.concatenate([values.real.ravel(), values.imag.ravel()])).max())


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def random_group(rng, amplitude, coupling, coefs, noise):
    basis = []
    received = []
    for _ in range(GROUP_TONES):
        raw = [complex(rng.gauss(0, amplitude), rng.gauss(0, amplitude)) for _ in range(TERMS)]
        terms = [raw[0]]
        for k in range(1, TERMS):
            terms.append(raw[k] + coupling * terms[k - 1])
        tone = [(clip12(t.real), clip12(t.imag)) for t in terms]
        basis.append(tone)
        b = [complex(*t) for t in tone]
        row = []
        for a in range(ANTENNAS):
            y = sum(coefs[a][k] * b[k] for k in range(TERMS))
            y += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            row.append((max(-32768, min(32767, int(round(y.real)))),
                        max(-32768, min(32767, int(round(y.imag))))))
        received.append(row)
    return basis, received


def review_group(scale=1024):
    # b = (1, 1) and (1, j) on two tones, y the first term, other terms absent
    basis = [[(scale, 0), (scale, 0), (0, 0), (0, 0)],
             [(scale, 0), (0, scale), (0, 0), (0, 0)]]
    received = [[(scale, 0)] * ANTENNAS, [(scale, 0)] * ANTENNAS]
    return basis, received


def check_group(name, basis, received, diag_load, solve, failures):
    cov, xcorr = accumulate(basis, received)
    coefs, pivot_error = solve(cov, xcorr, diag_load)
    if pivot_error:
        failures.append(f"{name}: unexpected pivot error")
        return cov, None
    kappa = condition(cov, diag_load)
    got = as_complex(coefs)
    exact = exact_solution(cov, xcorr, diag_load)
    solver_error = largest_part(got - exact)
    error = largest_part(got - fit(basis, received, diag_load))
    limit = solver_bound(kappa) + accumulation_bound(cov, diag_load, exact)
    if solver_error > solver_bound(kappa):
        failures.append(f"{name}: {solver_error:.2f} LSB from the exact solve, over {solver_bound(kappa):.2f}")
    if error > limit:
        failures.append(f"{name}: {error:.2f} LSB from the fit, over {limit:.2f}")
    return cov, (solver_error, error, limit)


def run(solve=zsic_solver.solve):
    failures = []
    rng = random.Random(20240611)

    # review case, where the conjugate normal equations give (2+j, -2j)
    basis, received = review_group()
    cov, xcorr = accumulate(basis, received)
    cov, error = check_group("review", basis, received, 1, solve, failures)
    coefs, _ = solve(cov, xcorr, 1)
    fitted = residual(basis, received, 0, [complex(*c) for c in coefs[0]]) / 1024 ** 2
    wrong = np.linalg.solve(loaded_matrix(cov, 1).conj(), [complex(*p) for p in xcorr[0]]) * 2 ** 15
    conjugate = residual(basis, received, 0, wrong) / 1024 ** 2
    print(f"review: error {error[1]:.2f} LSB, residual {fitted:.3f}, conjugate solve {conjugate:.3f}, y power 2")
    checks = 2
    if fitted > 0.01:
        failures.append(f"review: residual {fitted:.3f} of the term power")

    # random groups with complex cross terms and a diagonal load
    worst = [0.0, 0.0, 0.0]
    for index in range(40):
        coefs = [[complex(rng.uniform(-2, 2), rng.uniform(-2, 2)) for _ in range(TERMS)] for _ in range(ANTENNAS)]
        amplitude = rng.choice([600, 300, 120])
        coupling = complex(rng.uniform(-0.6, 0.6), rng.uniform(-0.6, 0.6))
        basis, received = random_group(rng, amplitude, coupling, coefs, noise=rng.choice([0, 40]))
        diag_load = rng.choice([0, 256, 1 << 16, 1 << 22])
        checks += 1
        _, error = check_group(f"random {index}", basis, received, diag_load, solve, failures)
        if error is not None:
            worst = [max(w, e) for w, e in zip(worst, error)]
    print(f"random: largest error {worst[0]:.2f} LSB from the exact solve, {worst[1]:.2f} from the fit"
          f" (largest bound {worst[2]:.1f})")

    # singular groups
    zero = [[(0, 0)] * TERMS for _ in range(GROUP_TONES)]
    quiet = [[(0, 0)] * ANTENNAS for _ in range(GROUP_TONES)]
    missing, received = random_group(rng, 500, 0.3, [[1, 0, 0, 0]] * ANTENNAS, 0)
    missing = [tone[:3] + [(0, 0)] for tone in missing]
    for name, basis, rx in (("zero group", zero, quiet), ("missing term", missing, received)):
        checks += 1
        cov, xcorr = accumulate(basis, rx)
        coefs, pivot_error = solve(cov, xcorr, 0)
        if not pivot_error or any(c != (0, 0) for row in coefs for c in row):
            failures.append(f"{name}: no pivot error")
    print("singular: pivot errors raised")

    for line in failures:
        print("FAIL", line)
    failed = len({line.split(":")[0] for line in failures})
    print(f"solver: {checks - failed} passed, {failed} failed")
    return not failures


if __name__ == "__main__":
    sys.exit(0 if run() else 1)
