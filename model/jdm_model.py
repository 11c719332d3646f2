"""Bit-exact reference model of the Fruitane-JDM datapath."""

import math

import numpy as np

# Normal burst training sequences, TSC 0 to 7, from the 3GPP standard
# "Multiplexing and multiple access on the radio path", section 5.2.3
# (TSC set 1, and TSC set 2 defined there for VAMOS). Pair p uses TSC p of
# set 1 for user A and TSC p of set 2 for user B.
TSC_SET1 = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]
TSC_SET2 = [
    "01100010001001001111010111",
    "01011110100110111011100001",
    "01000001011000111011101100",
    "00101101110111001111010000",
    "01110100111101001110111110",
    "01000001001101010011110011",
    "00010000110100001101110101",
    "01000101110011111100101001",
]

SAMPLES = 156
TRAIN_START = 61
TRAIN_ROW = 65
ROWS = 22
TAPS = 5
DIMS = 4
COEFFS = TAPS * ROWS
TABLE_WORDS = 28
CONFIG_BEATS = 113
BURST_BEATS = 157
STEPS = 126
DATA_SYMBOLS = list(range(3, 61)) + list(range(87, 145))
COV_ORDER = [(0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2), (3, 0), (3, 1), (3, 2), (3, 3)]

METRIC_BITS = 20
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_START = 1 << 17
RESIDUAL_LIMIT = 511
MAG_LIMIT = 127


# Integer arithmetic

def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def to_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def bitlen(x):
    return x.bit_length()


def isqrt(x):
    return math.isqrt(x)


def metric_less(u, v):
    return ((u - v) & METRIC_MASK) >= (1 << (METRIC_BITS - 1))


def symbol(bit):
    return 1 - 2 * bit


def tsc_bits(text):
    return [int(c) for c in text]


def bits_to_int(bits):
    return sum(b << i for i, b in enumerate(bits))


def int_to_bits(value, count):
    return [(value >> i) & 1 for i in range(count)]


def standard_pair(pair):
    return tsc_bits(TSC_SET1[pair]), tsc_bits(TSC_SET2[pair])


# Pseudo-inverse tables

def training_matrix(train_a, train_b):
    rows = []
    for j in range(ROWS):
        n = TRAIN_ROW + j
        row = [symbol(train_a[n - k - TRAIN_START]) for k in range(TAPS)]
        row += [symbol(train_b[n - k - TRAIN_START]) for k in range(TAPS)]
        rows.append(row)
    return rows


def pinv_float(train_a, train_b):
    x = np.array(training_matrix(train_a, train_b), dtype=float)
    return np.linalg.solve(x.T @ x, x.T)


def pinv_coefficients(train_a, train_b):
    """Q2.14 coefficients of both users, coef[k][j] for tap k and row j."""
    p = pinv_float(train_a, train_b) * (1 << 14)
    q = np.floor(p + 0.5).astype(np.int64)
    if np.any(q > 32767) or np.any(q < -32768):
        raise ValueError("pseudo-inverse coefficient outside Q2.14")
    coef_a = [[int(q[k][j]) for j in range(ROWS)] for k in range(TAPS)]
    coef_b = [[int(q[TAPS + k][j]) for j in range(ROWS)] for k in range(TAPS)]
    return coef_a, coef_b


def pack_table(coef, train):
    flat = [coef[c // ROWS][c % ROWS] & 0xFFFF for c in range(COEFFS)]
    flat += [0, 0]
    words = []
    for w in range(TABLE_WORDS):
        word = 0
        for i in range(4):
            word |= flat[4 * w + i] << (16 * i)
        words.append(word)
    words[27] = (words[27] & 0xFFFFFFFF) | (bits_to_int(train) << 32)
    return words


def unpack_table(words):
    coef = [[0] * ROWS for _ in range(TAPS)]
    for c in range(COEFFS):
        raw = (words[c // 4] >> (16 * (c % 4))) & 0xFFFF
        coef[c // ROWS][c % ROWS] = to_signed(raw, 16)
    train = int_to_bits(words[27] >> 32, 26)
    return coef, train


def pair_tables(train_a, train_b):
    coef_a, coef_b = pinv_coefficients(train_a, train_b)
    return pack_table(coef_a, train_a), pack_table(coef_b, train_b)


# Input packets, beats are (tdata, tuser, tlast)

def config_packet(pair, words_a, words_b):
    beats = [(pair & 0xF, 2, 0)]
    for word in list(words_a) + list(words_b):
        beats.append((word & 0xFFFFFFFF, 0, 0))
        beats.append((word >> 32, 0, 0))
    data, user, _ = beats[-1]
    beats[-1] = (data, user, 1)
    return beats


def pack_sample(sample):
    return sum((v & 0xFFF) << (12 * d) for d, v in enumerate(sample))


def unpack_sample(data):
    return [to_signed(data >> (12 * d), 12) for d in range(DIMS)]


def burst_packet(tag, pair, samples):
    beats = [((tag & 0xFFFFFF) | ((pair & 0xF) << 24), 1, 0)]
    for n, sample in enumerate(samples):
        beats.append((pack_sample(sample), 0, int(n == len(samples) - 1)))
    return beats


# Parser

def parse_stream(beats):
    """Bursts of an input beat stream, each with the tables it would use.

    Follows the ingest rules for codes 0, 1, 3 and 4. Code 2 needs a reset
    and has no place in a plain beat list.
    """
    tables = [([0] * TABLE_WORDS, [0] * TABLE_WORDS) for _ in range(8)]
    loaded = [False] * 8
    bursts = []
    mode = "idle"
    current = None
    count = 0
    config_pair = 0

    def close_burst(code):
        if current["code"] == 0:
            current["code"] = code
        bursts.append(current)

    for data, user, last in beats:
        # start beat closes any open packet
        if user != 0:
            if mode == "burst":
                close_burst(1)
            mode = "idle"

        if user == 2:
            config_pair = data & 0xF
            if config_pair < 8:
                loaded[config_pair] = False
            count = 1
            mode = "idle" if last else "config"
            continue

        if user in (1, 3):
            pair = (data >> 24) & 0xF
            if user == 3:
                code = 4
            elif pair > 7 or not loaded[pair]:
                code = 3
            else:
                code = 0
            words = tables[pair] if pair < 8 else ([0] * TABLE_WORDS, [0] * TABLE_WORDS)
            current = {
                "tag": data & 0xFFFFFF,
                "pair": pair & 0x7,
                "code": code,
                "samples": [],
                "table_a": list(words[0]),
                "table_b": list(words[1]),
            }
            count = 1
            if last:
                close_burst(1)
                mode = "idle"
            else:
                mode = "burst"
            continue

        # continuation beats
        if mode == "config":
            count += 1
            beat = count - 1
            if config_pair < 8 and beat <= 112:
                user_index = 0 if beat <= 56 else 1
                word = ((beat - 1) % 56) // 2
                high = (beat - 1) % 2
                table = tables[config_pair][user_index]
                if high:
                    table[word] = (table[word] & 0xFFFFFFFF) | ((data & 0xFFFFFFFF) << 32)
                else:
                    table[word] = (table[word] & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
            if last:
                if config_pair < 8 and count == CONFIG_BEATS:
                    loaded[config_pair] = True
                mode = "idle"
        elif mode == "burst":
            count += 1
            current["samples"].append(unpack_sample(data))
            if last and count < BURST_BEATS:
                close_burst(1)
                mode = "idle"
            elif count == BURST_BEATS:
                if last:
                    close_burst(0)
                    mode = "idle"
                else:
                    close_burst(1)
                    mode = "drop"
        elif mode == "drop" and last:
            mode = "idle"

    # a burst still open at the end has produced nothing yet
    return bursts


# Estimator

def estimate(samples, table_a_words, table_b_words, stats=None):
    """Taps[5u+k][d] in quarter-sample units and the ten covariance terms."""
    coef_a, train_a = unpack_table(table_a_words)
    coef_b, train_b = unpack_table(table_b_words)

    # least-squares taps
    taps = []
    for coef in (coef_a, coef_b):
        for k in range(TAPS):
            tap = []
            for d in range(DIMS):
                acc = sum(coef[k][j] * samples[TRAIN_ROW + j][d] for j in range(ROWS))
                tap.append(sat((acc + (1 << 11)) >> 12, 16))
                if stats is not None:
                    _track(stats, "acc", acc)
            taps.append(tap)

    # training residual
    residual = []
    for j in range(ROWS):
        n = TRAIN_ROW + j
        row = []
        for d in range(DIMS):
            model = 0
            for k in range(TAPS):
                model += symbol(train_a[n - k - TRAIN_START]) * taps[k][d]
                model += symbol(train_b[n - k - TRAIN_START]) * taps[TAPS + k][d]
            e = 4 * samples[n][d] - model
            if stats is not None:
                _track(stats, "residual", e)
            row.append(sat(e, 16))
        residual.append(row)

    # covariance
    cov = []
    for i, j in COV_ORDER:
        cov.append(sum(r[i] * r[j] for r in residual) >> 4)
    return taps, cov


def cov_matrix(cov):
    c = [[0] * DIMS for _ in range(DIMS)]
    for m, (i, j) in enumerate(COV_ORDER):
        c[i][j] = cov[m]
        c[j][i] = cov[m]
    return c


# Prewhitener

def whiten_vector(w, x, s):
    sh = 18 + s
    out = []
    for i in range(DIMS):
        y = sum(w[i][j] * x[j] for j in range(i + 1))
        out.append(sat((y + (1 << (sh - 1))) >> sh, 12))
    return out


def prewhiten(taps, cov, samples):
    c = cov_matrix(cov)

    # normalization
    trace = c[0][0] + c[1][1] + c[2][2] + c[3][3]
    energy = sum(v * v for tap in taps for v in tap)
    s = max(-4, (bitlen(max(trace, energy >> 10)) - 21) // 2)
    if s >= 0:
        cn = [[sat(c[i][j] >> (2 * s), 24) for j in range(DIMS)] for i in range(DIMS)]
    else:
        cn = [[sat(c[i][j] << (-2 * s), 24) for j in range(DIMS)] for i in range(DIMS)]
    trace_n = cn[0][0] + cn[1][1] + cn[2][2] + cn[3][3]
    energy_n = energy >> (2 * s) if s >= 0 else energy << (-2 * s)
    floor = max(trace_n >> 8, energy_n >> 12, 4096)

    # pivot-floored Cholesky
    pivot = [0] * DIMS
    raw_pivot = [0] * DIMS
    d = [0] * DIMS
    g = [0] * DIMS
    numerator = [[0] * DIMS for _ in range(DIMS)]
    l = [[0] * DIMS for _ in range(DIMS)]
    for k in range(DIMS):
        raw_pivot[k] = (cn[k][k] << 8) - sum(l[k][m] ** 2 for m in range(k))
        pivot[k] = max(raw_pivot[k], floor << 8)
        d[k] = isqrt(pivot[k])
        g[k] = (1 << 30) // d[k]
        for i in range(k + 1, DIMS):
            n = (cn[i][k] << 8) - sum(l[i][m] * l[k][m] for m in range(k))
            numerator[i][k] = n
            l[i][k] = sat((n * g[k]) >> 30, 20)

    # whitening matrix, row by row
    w = [[0] * DIMS for _ in range(DIMS)]
    raw_w = [[0] * DIMS for _ in range(DIMS)]
    for i in range(DIMS):
        w[i][i] = g[i] >> 4
        raw_w[i][i] = w[i][i]
    for i in range(1, DIMS):
        for j in range(i):
            total = sum(l[i][k] * w[k][j] for k in range(j, i))
            raw_w[i][j] = (-total * g[i]) >> 30
            w[i][j] = sat(raw_w[i][j], 18)

    # taps first, then samples
    white_taps = [whiten_vector(w, tap, s) for tap in taps]
    white_samples = [whiten_vector(w, [4 * v for v in sample], s) for sample in samples]

    snr = []
    for u in range(2):
        energy = sum(v * v for tap in white_taps[TAPS * u:TAPS * (u + 1)] for v in tap)
        snr.append(min(65535, energy >> 4))

    return {
        "s": s,
        "C": c,
        "Cn": cn,
        "F": floor,
        "raw_P": raw_pivot,
        "P": pivot,
        "floored": [raw_pivot[k] < (floor << 8) for k in range(DIMS)],
        "d": d,
        "g": g,
        "N": numerator,
        "l": l,
        "raw_W": raw_w,
        "W": w,
        "white_taps": white_taps,
        "white_samples": white_samples,
        "snr": snr,
    }


def whitened_bank(result, tag, pair, code, train_a, train_b):
    """Whitened bank image as {address: 48-bit word}."""
    bank = {}
    for n, sample in enumerate(result["white_samples"]):
        bank[n] = pack_sample(sample)
    for t, tap in enumerate(result["white_taps"]):
        bank[160 + t] = pack_sample(tap)
    bank[170] = result["snr"][0] | (result["snr"][1] << 16)
    bank[171] = (tag & 0xFFFFFF) | ((code & 0xFF) << 24) | ((pair & 0x7) << 32)
    bank[172] = bits_to_int(train_a)
    bank[173] = bits_to_int(train_b)
    return bank


# Trellis

def trellis_tables(white_taps):
    """TA, TB indexed [a0][a1][a2], FA, FB indexed [a3][a4], each a 4-vector."""
    tables = []
    for u in range(2):
        h = white_taps[TAPS * u:TAPS * (u + 1)]
        t = [[[[symbol(a0) * h[0][d] + symbol(a1) * h[1][d] + symbol(a2) * h[2][d]
                for d in range(DIMS)]
               for a2 in range(2)] for a1 in range(2)] for a0 in range(2)]
        f = [[[symbol(a3) * h[3][d] + symbol(a4) * h[4][d] for d in range(DIMS)]
              for a4 in range(2)] for a3 in range(2)]
        tables.append((t, f))
    return tables


def _track(stats, name, value):
    low, high = stats.get(name, (value, value))
    stats[name] = (min(low, value), max(high, value))


def _best(pm, states):
    best = None
    for s in states:
        if best is None or metric_less(pm[s], best):
            best = pm[s]
    return best


def _reliability(pm):
    word = 0
    for u, bit in enumerate((2, 0)):
        m0 = _best(pm, [s for s in range(16) if not (s >> bit) & 1])
        m1 = _best(pm, [s for s in range(16) if (s >> bit) & 1])
        gap = to_signed(m1 - m0, METRIC_BITS)
        word |= min(MAG_LIMIT, abs(gap) >> 4) << (8 * u)
    return word


def _run_half(white, tables, steps, start_state, tail_a, tail_b, stats):
    (ta, fa), (tb, fb) = tables
    pm = [METRIC_START] * 16
    pm[start_state] = 0
    tails_a = [tail_a] * 16
    tails_b = [tail_b] * 16
    decisions = []
    reliabilities = []
    for n in steps:
        sample = white[n]
        new_pm = [0] * 16
        new_a = [None] * 16
        new_b = [None] * 16
        word = 0
        for s in range(16):
            s3, s2, s1, s0 = (s >> 3) & 1, (s >> 2) & 1, (s >> 1) & 1, s & 1
            best = None
            for c in range(4):
                x, y = c >> 1, c & 1
                p = (s2 << 3) | (x << 2) | (s0 << 1) | y
                a3, a4 = tails_a[p]
                b3, b4 = tails_b[p]
                bm = 0
                for d in range(DIMS):
                    e = (sample[d] - ta[s3][s2][x][d] - tb[s1][s0][y][d]
                         - fa[a3][a4][d] - fb[b3][b4][d])
                    if stats is not None:
                        _track(stats, "residual", e)
                    e = min(RESIDUAL_LIMIT, max(-RESIDUAL_LIMIT, e))
                    bm += e * e
                bm >>= 4
                cand = (pm[p] + bm) & METRIC_MASK
                if stats is not None:
                    _track(stats, "branch", bm)
                if best is None or metric_less(cand, best):
                    best = cand
                    choice = c
                    tail = ((x, a3), (y, b3))
            new_pm[s] = best
            new_a[s], new_b[s] = tail
            word |= choice << (2 * s)
        pm, tails_a, tails_b = new_pm, new_a, new_b
        decisions.append(word)
        reliabilities.append(_reliability(pm))
        if stats is not None:
            low = _best(pm, range(16))
            _track(stats, "spread", max((v - low) & METRIC_MASK for v in pm))
    return decisions, reliabilities


def left_end_state(train_a, train_b):
    return (train_a[4] << 3) | (train_a[3] << 2) | (train_b[4] << 1) | train_b[3]


def trellis(white_samples, white_taps, train_a, train_b, stats=None):
    """126 decision words and 126 reliability words."""
    tables = trellis_tables(white_taps)
    left = _run_half(white_samples, tables, range(3, 66), 0, (0, 0), (0, 0), stats)
    right_state = (train_a[23] << 3) | (train_a[22] << 2) | (train_b[23] << 1) | train_b[22]
    right = _run_half(white_samples, tables, range(85, 148), right_state,
                      (train_a[21], train_a[20]), (train_b[21], train_b[20]), stats)
    return left[0] + right[0], left[1] + right[1]


# Decision bank and traceback

def decision_bank(decisions, reliabilities, code, tag, snr_a, snr_b):
    bank = [0] * 256
    bank[0:STEPS] = decisions
    bank[126] = ((code & 0xFF) << 24) | (tag & 0xFFFFFF)
    bank[127] = (snr_b << 16) | snr_a
    bank[128:128 + STEPS] = reliabilities
    return bank


def step_index(n):
    return n - 3 if n <= 65 else n - 22


def _walk(bank, first, last, state, bits_a, bits_b):
    for n in range(last, first - 1, -1):
        bits_a[n] = (state >> 3) & 1
        bits_b[n] = (state >> 1) & 1
        c = (bank[step_index(n)] >> (2 * state)) & 3
        state = (((state >> 2) & 1) << 3) | ((c >> 1) << 2) | ((state & 1) << 1) | (c & 1)


def traceback_bits(bank, train_a, train_b):
    """Decided bits of both users for steps 3 to 65 and 85 to 147."""
    bits_a = {}
    bits_b = {}
    _walk(bank, 3, 65, left_end_state(train_a, train_b), bits_a, bits_b)
    _walk(bank, 85, 147, 0, bits_a, bits_b)
    return bits_a, bits_b


def soft_values(bank, train_a, train_b):
    bits_a, bits_b = traceback_bits(bank, train_a, train_b)
    soft_a = {}
    soft_b = {}
    for n in DATA_SYMBOLS:
        rel = bank[128 + step_index(n + 1)]
        soft_a[n] = (-(rel & 0xFF) if bits_a[n] else rel & 0xFF) & 0xFF
        soft_b[n] = (-((rel >> 8) & 0xFF) if bits_b[n] else (rel >> 8) & 0xFF) & 0xFF
    return soft_a, soft_b


def traceback(bank, train_a, train_b):
    """Output packet beats (tdata, tuser, tlast) from a decision bank image."""
    code = bank[126] >> 24
    if code != 0:
        return [(bank[126], 1, 0), (0, 1, 1)]
    beats = [(bank[126], 1, 0), (bank[127], 1, 0)]
    soft_a, soft_b = soft_values(bank, train_a, train_b)
    for k in range(len(DATA_SYMBOLS) // 2):
        n0 = DATA_SYMBOLS[2 * k]
        n1 = DATA_SYMBOLS[2 * k + 1]
        data = soft_a[n0] | (soft_b[n0] << 8) | (soft_a[n1] << 16) | (soft_b[n1] << 24)
        beats.append((data, 0, int(k == 57)))
    return beats


# Whole burst and whole stream

def demodulate(samples, table_a_words, table_b_words, tag, code=0, stats=None):
    """Output packet of one burst, and the intermediate results."""
    _, train_a = unpack_table(table_a_words)
    _, train_b = unpack_table(table_b_words)
    if code != 0:
        bank = decision_bank([0] * STEPS, [0] * STEPS, code, tag, 0, 0)
        return traceback(bank, train_a, train_b), {"bank": bank}
    taps, cov = estimate(samples, table_a_words, table_b_words, stats)
    white = prewhiten(taps, cov, samples)
    decisions, reliabilities = trellis(white["white_samples"], white["white_taps"],
                                       train_a, train_b, stats)
    bank = decision_bank(decisions, reliabilities, 0, tag, white["snr"][0], white["snr"][1])
    beats = traceback(bank, train_a, train_b)
    result = dict(white)
    result.update({"taps": taps, "cov": cov, "bank": bank,
                   "train_a": train_a, "train_b": train_b})
    return beats, result


def run_stream(beats):
    """Every output beat that the input beat stream produces, in order."""
    out = []
    for burst in parse_stream(beats):
        packet, _ = demodulate(burst["samples"], burst["table_a"], burst["table_b"],
                               burst["tag"], burst["code"])
        out += packet
    return out
