import math
import os
import random
import sys
import time
import traceback
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import zsic_model as zm
from zsic_model import Zsic, terms, SWITCH_SYMBOL

SLOT = list(range(zm.SYMBOLS))


def run(m, symbols, vectors=None):
    vectors = vectors or {}
    return [m.symbol(s.number, s.tones, s.rx, vectors.get(n, s.vectors)) for n, s in enumerate(symbols)]


def by_tone(symbol, words):
    return {tone: word for tone, word in zip(symbol.tones, words)}


def reorder(scenario, kind, seed):
    rng = random.Random(seed)
    symbols = []
    for s in scenario.symbols:
        words = by_tone(s, s.rx)
        tones = zm.tone_order(kind, rng)
        symbols.append(zm.Symbol(s.number, tones, [words[t] for t in tones], s.vectors))
    return symbols


def power(words):
    total = 0
    for word in words:
        for i, q in zm.unpack_rx(word):
            total += i * i + q * q
    return total / (len(words) * zm.ANTENNAS)


def decibels(ratio):
    return 10 * math.log10(ratio)


def banks(m):
    cov = [m.last_cov(g) for g in range(zm.GROUPS)]
    xcorr = [[m.last_xcorr(g, a) for a in range(zm.ANTENNAS)] for g in range(zm.GROUPS)]
    return m.coefficients(0), m.coefficients(1), cov, xcorr


def zero_bank(m, bank):
    return all(pair == (0, 0) for group in m.coefficients(bank) for antenna in group for pair in antenna)


# checks

def check_constants():
    assert (zm.CMACS, zm.TONE_CYCLES) in ((4, 3), (5, 2)), (zm.CMACS, zm.TONE_CYCLES)
    assert SWITCH_SYMBOL == {4: 7, 5: 10}[zm.CMACS], SWITCH_SYMBOL
    print(f"  CMACS {zm.CMACS}, TONE_CYCLES {zm.TONE_CYCLES}, SWITCH_SYMBOL {SWITCH_SYMBOL}")


def check_packing():
    assert zm.pack_tx(-1, 2) == 0xFFFF0002
    assert zm.pack_pb([(1, 2), (0, 0), (0, 0), (-1, 0)]) == 0x1002 | 0xFFF << 84
    assert zm.pack_rx([(0, 0), (3, -4), (0, 0), (0, 0)]) == 0x0003FFFC << 32
    parts = [(-2048, 2047), (5, -6), (0, -1), (100, 200)]
    assert zm.unpack_pb(zm.pack_pb(parts)) == parts
    parts = [(-32768, 32767), (7, -8), (0, -1), (1234, -4321)]
    assert zm.unpack_rx(zm.pack_rx(parts)) == parts
    assert zm.unpack_bt(zm.pack_bt(parts)) == parts
    assert zm.unpack_cl(zm.pack_cl(parts)) == parts
    for bad in ((2048, 0), (0, -2049)):
        try:
            zm.pack_pb([bad] * 4)
        except ValueError:
            continue
        raise AssertionError(f"pack_pb accepted {bad}")


def check_terms():
    half = zm.pack_tx(16384, 0)
    corner = zm.pack_tx(-32768, -32768)
    words = terms([half, corner], previous=zm.pack_tx(0, -16384))
    assert zm.unpack_bt(words[0]) == [(16384, 0), (4096, 0), (0, -16384), (0, -4096)]
    assert zm.unpack_bt(words[1]) == [(-32768, -32768), (-32768, -32768), (16384, 0), (4096, 0)]
    assert zm.unpack_bt(terms([half])[0])[2:] == [(0, 0), (0, 0)]
    # -4095.5 must floor to -4096, where truncation would give -4095
    assert zm.cubic(-16384, 0) == (-4096, 0)


def check_accumulation(scenario, m):
    cov_sum = np.zeros((zm.GROUPS, zm.ENTRIES, 2), dtype=np.int64)
    xcorr_sum = np.zeros((zm.GROUPS, zm.ANTENNAS, zm.TERMS, 2), dtype=np.int64)
    for s in scenario.symbols:
        b = np.array([[p for pair in zm.unpack_pb(v) for p in pair] for v in s.vectors], dtype=np.int64)
        words = by_tone(s, s.rx)
        y = np.array([[p for pair in zm.unpack_rx(words[t]) for p in pair] for t in range(zm.TONES)], dtype=np.int64)
        groups = np.arange(zm.TONES) // zm.GROUP_TONES
        for e, (i, j) in enumerate(zm.PAIRS):
            re_ = (b[:, 2 * i] * b[:, 2 * j] + b[:, 2 * i + 1] * b[:, 2 * j + 1]) >> zm.COV_SHIFT
            im_ = (b[:, 2 * i] * b[:, 2 * j + 1] - b[:, 2 * i + 1] * b[:, 2 * j]) >> zm.COV_SHIFT
            np.add.at(cov_sum[:, e, 0], groups, re_)
            np.add.at(cov_sum[:, e, 1], groups, im_)
        for a in range(zm.ANTENNAS):
            for i in range(zm.TERMS):
                re_ = (b[:, 2 * i] * y[:, 2 * a] + b[:, 2 * i + 1] * y[:, 2 * a + 1]) >> zm.XCORR_SHIFT
                im_ = (b[:, 2 * i] * y[:, 2 * a + 1] - b[:, 2 * i + 1] * y[:, 2 * a]) >> zm.XCORR_SHIFT
                np.add.at(xcorr_sum[:, a, i, 0], groups, re_)
                np.add.at(xcorr_sum[:, a, i, 1], groups, im_)
    cov_sum = cov_sum.astype(np.int32).tolist()
    xcorr_sum = xcorr_sum.astype(np.int32).tolist()
    for g in range(zm.GROUPS):
        assert [list(p) for p in m.last_cov(g)] == cov_sum[g], f"covariance of group {g}"
        for a in range(zm.ANTENNAS):
            assert [list(p) for p in m.last_xcorr(g, a)] == xcorr_sum[g][a], f"cross-correlation {g}, {a}"


def check_least_squares(scenario, m):
    worst = 0.0
    cross = 0.0
    coefs = m.coefficients(m.active_bank ^ 1)
    for g in range(zm.GROUPS):
        rows = []
        targets = []
        for s in scenario.symbols:
            words = by_tone(s, s.rx)
            for t in range(g * zm.GROUP_TONES, (g + 1) * zm.GROUP_TONES):
                rows.append([complex(i, q) for i, q in zm.unpack_pb(s.vectors[t])])
                targets.append([complex(i, q) for i, q in zm.unpack_rx(words[t])])
        basis = np.array(rows)
        fit = np.linalg.lstsq(basis, np.array(targets), rcond=None)[0] * (1 << zm.COEF_FRAC)
        r = basis.conj().T @ basis
        cross = max(cross, np.max(np.abs(r.imag)) / np.max(np.abs(r.real)))
        for a in range(zm.ANTENNAS):
            for k in range(zm.TERMS):
                got = complex(*coefs[g][a][k])
                worst = max(worst, abs(got - fit[k, a]))
    print(f"  largest imaginary cross term {cross:.2f} of the largest real entry")
    print(f"  largest coefficient error against a floating-point fit {worst:.2f} LSB of Q5.11")
    assert cross > 0.1, "the scenario has no complex cross terms"
    assert worst <= 4.0, f"coefficients differ from the least-squares fit by {worst:.1f} LSB"


def check_order(scenario):
    results = {}
    for kind in ("ascending", "stride", "shuffled"):
        symbols = reorder(scenario, kind, 7)
        m = Zsic()
        cleaned = run(m, symbols)
        results[kind] = ([by_tone(s, w) for s, w in zip(symbols, cleaned)], banks(m), m.read(zm.REG_STATUS) & 1)
    reference = results["ascending"]
    for kind in ("stride", "shuffled"):
        assert results[kind][0] == reference[0], f"{kind} order changes the cleaned tones"
        assert results[kind][1] == reference[1], f"{kind} order changes the banks"
    assert (reference[2], results["stride"][2], results["shuffled"][2]) == (0, 1, 0), "ORDER flag"


def check_unmatched(scenario):
    missing = zm.SYMBOLS + 9
    zero = [0] * zm.TONES
    first = Zsic()
    cleaned = run(first, scenario.symbols, {missing: None})
    second = Zsic()
    run(second, scenario.symbols, {missing: zero})
    assert cleaned[missing] == scenario.symbols[missing].rx, "an unmatched symbol is changed"
    assert cleaned[missing - 1] != scenario.symbols[missing - 1].rx, "cancellation is not active"
    assert first.read(zm.REG_UNMATCHED) == 1 and second.read(zm.REG_UNMATCHED) == 0
    assert banks(first) == banks(second), "an unmatched symbol is accumulated"

    m = Zsic()
    rx = scenario.symbols[0].rx[500:]
    assert m.unaligned(rx) == rx
    m.unaligned(rx[:10])
    assert m.read(zm.REG_UNMATCHED) == 1
    s = scenario.symbols[1]
    m.symbol(s.number, s.tones, s.rx, None)
    assert m.read(zm.REG_UNMATCHED) == 2


def check_abandon(slot_scenario, scenario):
    m = Zsic()
    run(m, scenario.symbols[:2 * zm.SYMBOLS])
    assert m.accumulation_bank == 1 and m.read(zm.REG_SLOTS_SOLVED) == 2
    run(m, scenario.symbols[:5])
    assert m.slot_open and m.accumulation_bank == 0
    run(m, slot_scenario.symbols[:1])
    assert m.slot_open and m.accumulation_bank == 1, "symbol 0 out of sequence does not open a slot"
    run(m, slot_scenario.symbols[1:])
    assert m.read(zm.REG_SLOTS_SOLVED) == 3
    fresh = Zsic()
    run(fresh, slot_scenario.symbols)
    assert banks(fresh)[2:] == banks(m)[2:], "an older slot leaks into the bank"

    m = Zsic()
    numbers = [0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13]
    run(m, [zm.Symbol(n, s.tones, s.rx, s.vectors) for n, s in zip(numbers, slot_scenario.symbols)])
    assert not m.slot_open and m.read(zm.REG_SLOTS_SOLVED) == 0, "an abandoned slot is solved"
    assert m.last_cov(0) is None and zero_bank(m, 0) and zero_bank(m, 1)
    run(m, slot_scenario.symbols)
    assert m.read(zm.REG_SLOTS_SOLVED) == 1 and m.accumulation_bank == 1


def check_switch(scenario, cleaned, m):
    for n in range(zm.SYMBOLS + SWITCH_SYMBOL):
        assert cleaned[n] == scenario.symbols[n].rx, f"symbol {n} is changed before the switch"
    for n in range(zm.SYMBOLS + SWITCH_SYMBOL, 2 * zm.SYMBOLS):
        assert cleaned[n] != scenario.symbols[n].rx, f"symbol {n} is not cleaned after the switch"
    assert m.read(zm.REG_STATUS) & zm.STATUS_COEF_BANK

    symbols = scenario.symbols
    m = Zsic()
    run(m, symbols[:zm.SYMBOLS])
    late = [zm.Symbol(n, s.tones, s.rx, s.vectors) for n, s in zip([0, 1, 2, 0, 1, 9, 3], symbols[zm.SYMBOLS:])]
    out = run(m, late)
    assert [o == s.rx for o, s in zip(out, late)] == [True] * 5 + [False, False], "switch at a late symbol"


def check_residual(scenario, cleaned):
    before = power([w for words in cleaned[zm.SYMBOLS:zm.SYMBOLS + SWITCH_SYMBOL] for w in words])
    after = power([w for words in cleaned[zm.SYMBOLS + SWITCH_SYMBOL:] for w in words])
    noise = 0
    for s in scenario.symbols[zm.SYMBOLS + SWITCH_SYMBOL:]:
        words = by_tone(s, s.rx)
        for t in range(zm.TONES):
            vector = zm.unpack_pb(s.vectors[t])
            for a, (i, q) in enumerate(zm.unpack_rx(words[t])):
                e_i, e_q = zm.estimate(scenario.c_true[t // zm.GROUP_TONES][a], vector)
                noise += (i - e_i) ** 2 + (q - e_q) ** 2
    noise /= (zm.SYMBOLS - SWITCH_SYMBOL) * zm.TONES * zm.ANTENNAS
    print(f"  residual power before the switch {before:.0f}, after {after:.1f}, added noise {noise:.1f}")
    print(f"  cancellation {decibels(before / after):.1f} dB, residual above the noise {decibels(after / noise):.2f} dB")
    assert decibels(before / after) > 30.0, "residual power does not fall after a solve"
    assert decibels(after / noise) < 1.0, "residual power is well above the noise"


def check_singular(scenario):
    zero = [0] * zm.TONES
    m = Zsic(diag_load=0)
    run(m, scenario.symbols[:zm.SYMBOLS], {n: zero for n in range(zm.SYMBOLS)})
    assert m.read(zm.REG_SLOTS_SOLVED) == 1
    assert m.read(zm.REG_PIVOT_ERRORS) == zm.GROUPS
    assert m.read(zm.REG_STATUS) & zm.STATUS_PIVOT
    assert zero_bank(m, 1)
    cleaned = run(m, scenario.symbols[zm.SYMBOLS:])
    assert m.active_bank == 1 and cleaned == [s.rx for s in scenario.symbols[zm.SYMBOLS:]]

    m = Zsic(diag_load=1)
    run(m, scenario.symbols[:zm.SYMBOLS], {n: zero for n in range(zm.SYMBOLS)})
    assert m.read(zm.REG_PIVOT_ERRORS) == 0 and zero_bank(m, 1)


def check_registers(scenario):
    m = Zsic()
    expected = {zm.REG_ID: 0x5A51C001, zm.REG_CONTROL: 3, zm.REG_DIAG_LOAD: 0x100, zm.REG_STATUS: 0,
                zm.REG_UNMATCHED: 0, zm.REG_PIVOT_ERRORS: 0, zm.REG_SLOTS_SOLVED: 0, 0x001C: 0, 0x0200: 0}
    assert {a: m.read(a) for a in expected} == expected
    m.write(zm.REG_ID, 0)
    m.write(zm.REG_CONTROL, 0xFFFFFFFF)
    m.write(zm.REG_DIAG_LOAD, 0xFFFFFFFF)
    m.write(0x001C, 1)
    assert (m.read(zm.REG_ID), m.read(zm.REG_CONTROL), m.read(zm.REG_DIAG_LOAD), m.read(0x001C)) == \
        (0x5A51C001, 3, 0xFFFFFFFF, 0)
    try:
        m.read(zm.REG_PLL_CTRL)
    except ValueError:
        pass
    else:
        raise AssertionError("the model answers a reg_clk register")

    symbols = scenario.symbols
    m = Zsic(solve=False)
    run(m, symbols[:zm.SYMBOLS])
    assert m.read(zm.REG_SLOTS_SOLVED) == 0 and m.last_cov(0) is None, "a slot is solved while SOLVE is low"
    m.write(zm.REG_CONTROL, zm.SOLVE)
    cleaned = run(m, symbols[zm.SYMBOLS:2 * zm.SYMBOLS])
    assert cleaned == [s.rx for s in symbols[zm.SYMBOLS:2 * zm.SYMBOLS]], "CANCEL low changes tones"
    assert m.read(zm.REG_SLOTS_SOLVED) == 1 and m.read(zm.REG_STATUS) == 0
    m.write(zm.REG_CONTROL, zm.SOLVE | zm.CANCEL)
    s = symbols[SWITCH_SYMBOL]
    assert m.symbol(s.number, s.tones, s.rx, s.vectors) != s.rx
    assert m.read(zm.REG_STATUS) == zm.STATUS_COEF_BANK

    m = Zsic()
    stride = reorder(scenario, "stride", 1)
    m.symbol(stride[0].number, stride[0].tones, stride[0].rx, None)
    m.symbol(stride[1].number, stride[1].tones, stride[1].rx, None)
    assert m.read(zm.REG_STATUS) == zm.STATUS_ORDER | zm.STATUS_SLOT_OPEN
    assert m.read(zm.REG_UNMATCHED) == 2
    m.write(zm.REG_STATUS, zm.STATUS_PIVOT)
    assert m.read(zm.REG_STATUS) & zm.STATUS_ORDER
    m.write(zm.REG_STATUS, zm.STATUS_ORDER)
    m.write(zm.REG_UNMATCHED, 0)
    assert m.read(zm.REG_STATUS) == zm.STATUS_SLOT_OPEN and m.read(zm.REG_UNMATCHED) == 0
    m.write(zm.REG_DIAG_LOAD, 5)
    m.reset()
    assert m.read(zm.REG_DIAG_LOAD) == 0x100 and m.read(zm.REG_STATUS) == 0


def main():
    failures = 0
    start = time.perf_counter()
    slot = zm.leakage_scenario(11)
    scenario = zm.leakage_scenario(12, numbers=SLOT * 2)
    generated = time.perf_counter()

    m = Zsic()
    cleaned = run(m, scenario.symbols)
    modelled = time.perf_counter()
    print(f"  scenario of {len(scenario.symbols)} symbols: generated in {generated - start:.2f} s, "
          f"modelled in {modelled - generated:.2f} s")
    first = Zsic()
    run(first, slot.symbols)

    checks = [
        ("constants", check_constants),
        ("packing", check_packing),
        ("term formation", check_terms),
        ("accumulation against a direct sum", lambda: check_accumulation(slot, first)),
        ("least squares with complex cross terms", lambda: check_least_squares(slot, first)),
        ("ascending, stride and shuffled order", lambda: check_order(scenario)),
        ("unmatched symbols", lambda: check_unmatched(scenario)),
        ("abandoned slots and bank alternation", lambda: check_abandon(slot, scenario)),
        ("zero coefficients and the switch", lambda: check_switch(scenario, cleaned, m)),
        ("residual after a solve", lambda: check_residual(scenario, cleaned)),
        ("singular covariance", lambda: check_singular(scenario)),
        ("registers", lambda: check_registers(scenario)),
    ]
    for name, check in checks:
        try:
            check()
        except AssertionError as error:
            failures += 1
            line = traceback.extract_tb(error.__traceback__)[-1].lineno
            print(f"FAIL {name}: {str(error) or 'assertion failed'} at line {line}")
        else:
            print(f"PASS {name}")
    print(f"{len(checks) - failures} of {len(checks)} checks passed in {time.perf_counter() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
