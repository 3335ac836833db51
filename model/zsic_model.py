import random
import re
from dataclasses import dataclass
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "zsic_pkg.sv"


def read_package(path=PACKAGE):
    """Return the integer localparams of zsic_pkg, with derived ones evaluated as SystemVerilog does."""
    values = {}
    text = Path(path).read_text()
    for match in re.finditer(r"localparam\s+(int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", text):
        name, expression = match.group(2), match.group(3).strip()
        literal = re.fullmatch(r"\d+'([hdb])([0-9a-fA-F_]+)", expression)
        if literal:
            base = {"h": 16, "d": 10, "b": 2}[literal.group(1)]
            values[name] = int(literal.group(2).replace("_", ""), base)
            continue
        resolved = re.sub(r"[A-Za-z_]\w*", lambda m: str(values[m.group(0)]), expression)
        if not re.fullmatch(r"[0-9+\-*/() ]+", resolved):
            raise ValueError(f"{path}: cannot evaluate {name} = {expression}")
        values[name] = eval(resolved.replace("/", "//"))
    return values


_PKG = read_package()

CMACS = _PKG["CMACS"]
TONE_CYCLES = _PKG["TONE_CYCLES"]
TONES = _PKG["TONES"]
GROUP_TONES = _PKG["GROUP_TONES"]
GROUPS = _PKG["GROUPS"]
SYMBOLS = _PKG["SYMBOLS"]
TERMS = _PKG["TERMS"]
ANTENNAS = _PKG["ANTENNAS"]
ENTRIES = _PKG["ENTRIES"]
SAMPLE_W = _PKG["SAMPLE_W"]
BASIS_W = _PKG["BASIS_W"]
ACC_W = _PKG["ACC_W"]
COEF_W = _PKG["COEF_W"]
COEF_FRAC = _PKG["COEF_FRAC"]
COV_SHIFT = _PKG["COV_SHIFT"]
XCORR_SHIFT = _PKG["XCORR_SHIFT"]
SWITCH_SYMBOL = _PKG["SWITCH_SYMBOL"]

REG_ID = _PKG["REG_ID"]
REG_CONTROL = _PKG["REG_CONTROL"]
REG_DIAG_LOAD = _PKG["REG_DIAG_LOAD"]
REG_STATUS = _PKG["REG_STATUS"]
REG_UNMATCHED = _PKG["REG_UNMATCHED"]
REG_PIVOT_ERRORS = _PKG["REG_PIVOT_ERRORS"]
REG_SLOTS_SOLVED = _PKG["REG_SLOTS_SOLVED"]
REG_PLL_CTRL = _PKG["REG_PLL_CTRL"]
REG_PLL_FRAC = _PKG["REG_PLL_FRAC"]
REG_PLL_STATUS = _PKG["REG_PLL_STATUS"]
ID_VALUE = _PKG["ID_VALUE"]
DIAG_LOAD_RESET = _PKG["DIAG_LOAD_RESET"]
CONTROL_RESET = 0x3

CANCEL = 1 << 0
SOLVE = 1 << 1
STATUS_ORDER = 1 << 0
STATUS_PIVOT = 1 << 1
STATUS_COEF_BANK = 1 << 2
STATUS_SOLVING = 1 << 3
STATUS_SLOT_OPEN = 1 << 4
COUNTER_MAX = 0xFFFF

PAIRS = [(i, j) for i in range(TERMS) for j in range(i, TERMS)]
assert len(PAIRS) == ENTRIES

SAMPLE_MIN = -(1 << (SAMPLE_W - 1))
SAMPLE_MAX = (1 << (SAMPLE_W - 1)) - 1
ACC_MASK = (1 << ACC_W) - 1
BASIS_MASK = (1 << BASIS_W) - 1
BASIS_SIGN = 1 << (BASIS_W - 1)
BASIS_WRAP = 1 << BASIS_W


# number formats

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return SAMPLE_MIN if value < SAMPLE_MIN else SAMPLE_MAX if value > SAMPLE_MAX else value


def _check(part, bits):
    if not -(1 << (bits - 1)) <= part < (1 << (bits - 1)):
        raise ValueError(f"{part} does not fit {bits} signed bits")
    return part & ((1 << bits) - 1)


def _pack(pairs, bits):
    word = 0
    for k, (i, q) in enumerate(pairs):
        word |= (_check(i, bits) << bits | _check(q, bits)) << (2 * bits * k)
    return word


def _unpack(word, bits, count):
    mask = (1 << bits) - 1
    pairs = []
    for k in range(count):
        field = word >> (2 * bits * k)
        pairs.append((signed(field >> bits & mask, bits), signed(field & mask, bits)))
    return pairs


def pack_tx(i, q):
    return _pack([(i, q)], SAMPLE_W)


def unpack_tx(word):
    return _unpack(word, SAMPLE_W, 1)[0]


def pack_bt(parts):
    return _pack(parts, SAMPLE_W)


def unpack_bt(word):
    return _unpack(word, SAMPLE_W, TERMS)


def pack_pb(parts):
    return _pack(parts, BASIS_W)


def unpack_pb(word):
    return _unpack(word, BASIS_W, TERMS)


def pack_rx(parts):
    return _pack(parts, SAMPLE_W)


def unpack_rx(word):
    return _unpack(word, SAMPLE_W, ANTENNAS)


pack_cl = pack_rx
unpack_cl = unpack_rx


# term formation

def cubic(i, q):
    magnitude = (i * i + q * q + (1 << 14)) >> 15
    return sat16((i * magnitude + (1 << 14)) >> 15), sat16((q * magnitude + (1 << 14)) >> 15)


def terms(samples, previous=0):
    """Basis-term words for a run of transmit words, where previous is the word accepted before the first."""
    words = []
    late = unpack_tx(previous)
    late_cubic = cubic(*late)
    for word in samples:
        current = unpack_tx(word)
        current_cubic = cubic(*current)
        words.append(pack_bt([current, current_cubic, late, late_cubic]))
        late, late_cubic = current, current_cubic
    return words


# estimate

def estimate(coefs, vector):
    """Scaled estimate c^T b of one antenna, as (I, Q), for coefs and vector given as (I, Q) pairs."""
    e_i = 0
    e_q = 0
    for (c_i, c_q), (b_i, b_q) in zip(coefs, vector):
        e_i += c_i * b_i - c_q * b_q
        e_q += c_i * b_q + c_q * b_i
    return (e_i + (1 << (COEF_FRAC - 1))) >> COEF_FRAC, (e_q + (1 << (COEF_FRAC - 1))) >> COEF_FRAC


def _basis_parts(word):
    parts = []
    for k in range(TERMS):
        field = word >> (2 * BASIS_W * k)
        i = (field >> BASIS_W) & BASIS_MASK
        q = field & BASIS_MASK
        parts.append(i - BASIS_WRAP if i & BASIS_SIGN else i)
        parts.append(q - BASIS_WRAP if q & BASIS_SIGN else q)
    return parts


def _zero_coefficients():
    return [[[(0, 0)] * TERMS for _ in range(ANTENNAS)] for _ in range(GROUPS)]


class Zsic:
    def __init__(self, diag_load=DIAG_LOAD_RESET, cancel=True, solve=True, solver=None):
        if solver is None:
            from zsic_solver import solve as solver
        self._solver = solver
        self.reset()
        self.write(REG_CONTROL, (CANCEL if cancel else 0) | (SOLVE if solve else 0))
        self.write(REG_DIAG_LOAD, diag_load)

    def reset(self):
        self._coefs = [_zero_coefficients(), _zero_coefficients()]
        self._flat = [None, None]
        self.active_bank = 0
        self._switch_pending = False

        self.slot_open = False
        self.accumulation_bank = 0
        self._slots_opened = 0
        self._next_symbol = 0
        self._slot_matched = False
        self._cov = [[[0] * (2 * ENTRIES) for _ in range(GROUPS)] for _ in range(2)]
        self._xcorr = [[[0] * (2 * TERMS * ANTENNAS) for _ in range(GROUPS)] for _ in range(2)]
        self._written = [[False] * GROUPS for _ in range(2)]
        self._last_cov = None
        self._last_xcorr = None

        self._aligned = False
        self._unaligned_seen = False
        self._control = CONTROL_RESET
        self._diag_load = DIAG_LOAD_RESET
        self._order = False
        self._pivot = False
        self._unmatched = 0
        self._pivot_errors = 0
        self._slots_solved = 0

    # registers

    def write(self, address, value):
        if not 0 <= value <= 0xFFFFFFFF:
            raise ValueError(f"write data {value:#x} is not 32 bits")
        if address == REG_CONTROL:
            self._control = value & (CANCEL | SOLVE)
        elif address == REG_DIAG_LOAD:
            self._diag_load = value
        elif address == REG_STATUS:
            if value & STATUS_ORDER:
                self._order = False
            if value & STATUS_PIVOT:
                self._pivot = False
        elif address == REG_UNMATCHED:
            self._unmatched = 0
        elif address == REG_PIVOT_ERRORS:
            self._pivot_errors = 0
        elif address == REG_SLOTS_SOLVED:
            self._slots_solved = 0
        else:
            self._other(address)

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self._control
        if address == REG_DIAG_LOAD:
            return self._diag_load
        if address == REG_STATUS:
            # solving reads zero, because the model completes every solve at the end of its symbol 13
            return ((STATUS_ORDER if self._order else 0)
                    | (STATUS_PIVOT if self._pivot else 0)
                    | (STATUS_COEF_BANK if self.active_bank else 0)
                    | (STATUS_SLOT_OPEN if self.slot_open else 0))
        if address == REG_UNMATCHED:
            return self._unmatched
        if address == REG_PIVOT_ERRORS:
            return self._pivot_errors
        if address == REG_SLOTS_SOLVED:
            return self._slots_solved
        self._other(address)
        return 0

    def _other(self, address):
        if not 0 <= address <= 0xFFFF:
            raise ValueError(f"address {address:#x} is not 16 bits")
        if address in (REG_PLL_CTRL, REG_PLL_FRAC, REG_PLL_STATUS):
            raise ValueError(f"register {address:#06x} is in the reg_clk domain and is not modelled")

    # checks

    def coefficients(self, bank):
        return [[list(antenna) for antenna in group] for group in self._coefs[bank]]

    def last_cov(self, group):
        return None if self._last_cov is None else list(self._last_cov[group])

    def last_xcorr(self, group, antenna):
        return None if self._last_xcorr is None else list(self._last_xcorr[group][antenna])

    # tones

    def unaligned(self, rx):
        """Tones received after a reset and before the first rx_first."""
        if self._aligned:
            raise RuntimeError("unaligned tones after the first rx_first")
        if rx and not self._unaligned_seen:
            self._unaligned_seen = True
            self._unmatched = min(self._unmatched + 1, COUNTER_MAX)
        return list(rx)

    def symbol(self, number, tones, rx, vectors):
        """One received symbol. vectors is indexed by tone, or None for an unmatched symbol."""
        if not 0 <= number < SYMBOLS:
            raise ValueError(f"symbol number {number} is outside 0 to {SYMBOLS - 1}")
        if len(rx) != len(tones) or len(set(tones)) != len(tones) or not all(0 <= t < TONES for t in tones):
            raise ValueError("tones must be distinct tone indices, one for each rx word")
        if vectors is not None and len(vectors) != TONES:
            raise ValueError(f"vectors must hold {TONES} words")
        self._aligned = True

        # coefficient switch
        if self._switch_pending and number >= SWITCH_SYMBOL:
            self.active_bank ^= 1
            self._switch_pending = False

        # slot sequence
        if self.slot_open and number != self._next_symbol:
            self.slot_open = False
        if number == 0:
            self.slot_open = True
            self.accumulation_bank = self._slots_opened & 1
            self._slots_opened += 1
            self._next_symbol = 0
            self._slot_matched = False
            self._written[self.accumulation_bank] = [False] * GROUPS

        # group order
        seen = set()
        previous = None
        for tone in tones:
            group = tone // GROUP_TONES
            if group != previous and group in seen:
                self._order = True
            seen.add(group)
            previous = group

        matched = vectors is not None
        if not matched:
            self._unmatched = min(self._unmatched + 1, COUNTER_MAX)
            cleaned = list(rx)
        else:
            cleaned = self._tones(tones, rx, vectors)

        if self.slot_open:
            self._slot_matched = self._slot_matched or matched
            self._next_symbol += 1
            if number == SYMBOLS - 1:
                self.slot_open = False
                if self._slot_matched and self._control & SOLVE:
                    self._solve()
        return cleaned

    def _tones(self, tones, rx, vectors):
        coefs = self._flat[self.active_bank]
        apply = bool(self._control & CANCEL) and coefs is not None
        accumulate = self.slot_open
        if not apply and not accumulate:
            return list(rx)
        bank = self.accumulation_bank
        rounding = 1 << (COEF_FRAC - 1)
        shift = COEF_FRAC
        cov_shift = COV_SHIFT
        xcorr_shift = XCORR_SHIFT
        mask16 = 0xFFFF
        cleaned = []

        partial_cov = None
        partial_xcorr = None
        current = None

        for tone, word in zip(tones, rx):
            group = tone // GROUP_TONES
            b0i, b0q, b1i, b1q, b2i, b2q, b3i, b3q = _basis_parts(vectors[tone])

            y = []
            for a in range(ANTENNAS):
                y_i = (word >> (32 * a + 16)) & mask16
                y_q = (word >> (32 * a)) & mask16
                y.append((y_i - 0x10000 if y_i & 0x8000 else y_i, y_q - 0x10000 if y_q & 0x8000 else y_q))

            # estimate and cancellation
            if apply:
                out = 0
                for a in range(ANTENNAS):
                    c0i, c0q, c1i, c1q, c2i, c2q, c3i, c3q = coefs[group][a]
                    e_i = (c0i * b0i - c0q * b0q + c1i * b1i - c1q * b1q
                           + c2i * b2i - c2q * b2q + c3i * b3i - c3q * b3q + rounding) >> shift
                    e_q = (c0i * b0q + c0q * b0i + c1i * b1q + c1q * b1i
                           + c2i * b2q + c2q * b2i + c3i * b3q + c3q * b3i + rounding) >> shift
                    out_i = y[a][0] - e_i
                    out_q = y[a][1] - e_q
                    out_i = -32768 if out_i < -32768 else 32767 if out_i > 32767 else out_i
                    out_q = -32768 if out_q < -32768 else 32767 if out_q > 32767 else out_q
                    out |= ((out_i & mask16) << 16 | (out_q & mask16)) << (32 * a)
                cleaned.append(out)
            else:
                cleaned.append(word)

            if not accumulate:
                continue

            # flush on a change of group
            if group != current:
                if current is not None:
                    self._flush(bank, current, partial_cov, partial_xcorr)
                current = group
                partial_cov = [0] * (2 * ENTRIES)
                partial_xcorr = [0] * (2 * TERMS * ANTENNAS)

            # covariance, upper triangle in row order
            contribution = (
                b0i * b0i + b0q * b0q, 0,
                b0i * b1i + b0q * b1q, b0i * b1q - b0q * b1i,
                b0i * b2i + b0q * b2q, b0i * b2q - b0q * b2i,
                b0i * b3i + b0q * b3q, b0i * b3q - b0q * b3i,
                b1i * b1i + b1q * b1q, 0,
                b1i * b2i + b1q * b2q, b1i * b2q - b1q * b2i,
                b1i * b3i + b1q * b3q, b1i * b3q - b1q * b3i,
                b2i * b2i + b2q * b2q, 0,
                b2i * b3i + b2q * b3q, b2i * b3q - b2q * b3i,
                b3i * b3i + b3q * b3q, 0,
            )
            for n in range(2 * ENTRIES):
                partial_cov[n] += contribution[n] >> cov_shift

            # cross-correlation, antenna by antenna
            n = 0
            for y_i, y_q in y:
                partial_xcorr[n] += (b0i * y_i + b0q * y_q) >> xcorr_shift
                partial_xcorr[n + 1] += (b0i * y_q - b0q * y_i) >> xcorr_shift
                partial_xcorr[n + 2] += (b1i * y_i + b1q * y_q) >> xcorr_shift
                partial_xcorr[n + 3] += (b1i * y_q - b1q * y_i) >> xcorr_shift
                partial_xcorr[n + 4] += (b2i * y_i + b2q * y_q) >> xcorr_shift
                partial_xcorr[n + 5] += (b2i * y_q - b2q * y_i) >> xcorr_shift
                partial_xcorr[n + 6] += (b3i * y_i + b3q * y_q) >> xcorr_shift
                partial_xcorr[n + 7] += (b3i * y_q - b3q * y_i) >> xcorr_shift
                n += 8

        if accumulate and current is not None:
            self._flush(bank, current, partial_cov, partial_xcorr)
        return cleaned

    def _flush(self, bank, group, partial_cov, partial_xcorr):
        # the first flush of a group in a slot overwrites whatever an older slot left in the bank
        cov = self._cov[bank][group]
        xcorr = self._xcorr[bank][group]
        if self._written[bank][group]:
            for n, value in enumerate(partial_cov):
                cov[n] = (cov[n] + value) & ACC_MASK
            for n, value in enumerate(partial_xcorr):
                xcorr[n] = (xcorr[n] + value) & ACC_MASK
        else:
            cov[:] = [value & ACC_MASK for value in partial_cov]
            xcorr[:] = [value & ACC_MASK for value in partial_xcorr]
            self._written[bank][group] = True

    # solve

    def _solve(self):
        bank = self.accumulation_bank
        shadow = self.active_bank ^ 1
        diag_load = self._diag_load
        coefs = _zero_coefficients()
        last_cov = []
        last_xcorr = []

        for group in range(GROUPS):
            words = self._cov[bank][group]
            cov = [(signed(words[2 * e], ACC_W), signed(words[2 * e + 1], ACC_W)) for e in range(ENTRIES)]
            words = self._xcorr[bank][group]
            xcorr = [[(signed(words[8 * a + 2 * i], ACC_W), signed(words[8 * a + 2 * i + 1], ACC_W))
                      for i in range(TERMS)] for a in range(ANTENNAS)]
            last_cov.append(cov)
            last_xcorr.append(xcorr)

            result, pivot_error = self._solver(cov, xcorr, diag_load)
            if pivot_error:
                self._pivot = True
                self._pivot_errors = min(self._pivot_errors + 1, COUNTER_MAX)
                continue
            for a in range(ANTENNAS):
                for k in range(TERMS):
                    c_i, c_q = result[a][k]
                    _check(c_i, COEF_W)
                    _check(c_q, COEF_W)
                    coefs[group][a][k] = (int(c_i), int(c_q))

        self._coefs[shadow] = coefs
        self._flat[shadow] = [[tuple(p for pair in coefs[g][a] for p in pair) for a in range(ANTENNAS)]
                              for g in range(GROUPS)]
        self._switch_pending = True
        self._slots_solved = (self._slots_solved + 1) & COUNTER_MAX
        self._last_cov = last_cov
        self._last_xcorr = last_xcorr


# leakage scenario

def transform_stand_in(bt_word):
    """Basis vector of one tone from one bt word, in place of the transform engine."""
    # term k is mixed with j/2 times term k + 1 to give R complex cross terms, and the mix stays regular
    parts = [(i >> 4, q >> 4) for i, q in unpack_bt(bt_word)] + [(0, 0)]
    vector = []
    for k in range(TERMS):
        i, q = parts[k]
        next_i, next_q = parts[k + 1]
        vector.append((i - (next_q >> 1), q + (next_i >> 1)))
    return pack_pb(vector)


def tone_order(kind, rng):
    if kind == "ascending":
        return list(range(TONES))
    if kind == "stride":
        return [(n % GROUPS) * GROUP_TONES + n // GROUPS for n in range(TONES)]
    if kind == "shuffled":
        groups = list(range(GROUPS))
        rng.shuffle(groups)
        order = []
        for group in groups:
            inside = list(range(group * GROUP_TONES, (group + 1) * GROUP_TONES))
            rng.shuffle(inside)
            order += inside
        return order
    if kind == "random":
        order = list(range(TONES))
        rng.shuffle(order)
        return order
    raise ValueError(f"unknown tone order {kind}")


@dataclass
class Symbol:
    number: int
    tones: list
    rx: list
    vectors: list


@dataclass
class Scenario:
    samples: list
    bt: list
    c_true: list
    symbols: list


def leakage_scenario(seed, numbers=None, order="ascending", amplitude=21299, leakage=1024, noise=8.0):
    """Transmit samples, basis vectors and received tones y = c_true^T b / 2^11 + noise, from a seed."""
    rng = random.Random(seed)
    numbers = list(range(SYMBOLS)) if numbers is None else list(numbers)

    samples = [pack_tx(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
               for _ in range(len(numbers) * TONES)]
    bt = terms(samples)
    c_true = [[[(rng.randint(-leakage, leakage), rng.randint(-leakage, leakage)) for _ in range(TERMS)]
               for _ in range(ANTENNAS)] for _ in range(GROUPS)]

    symbols = []
    for position, number in enumerate(numbers):
        vectors = [transform_stand_in(bt[position * TONES + tone]) for tone in range(TONES)]
        tones = tone_order(order, rng)
        rx = []
        for tone in tones:
            vector = unpack_pb(vectors[tone])
            parts = []
            for antenna in range(ANTENNAS):
                e_i, e_q = estimate(c_true[tone // GROUP_TONES][antenna], vector)
                parts.append((sat16(e_i + round(rng.gauss(0.0, noise))), sat16(e_q + round(rng.gauss(0.0, noise)))))
            rx.append(pack_rx(parts))
        symbols.append(Symbol(number, tones, rx, vectors))
    return Scenario(samples, bt, c_true, symbols)
