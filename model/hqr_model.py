import math
from collections import Counter

import numpy as np

NODES = 8
USERS = 8
ANTENNAS = 8
COLUMNS = 9
JOB_BEATS = 22
ROWS_WORDS = 36
REFL_WORDS = 40
JOB_NUMBERS = 12

CORDIC_STEPS = 16
CORDIC_WIDTH = 24
GAIN_COMPENSATION = 39797   # round(2^16 / K)
ROTATION_START = 636751     # round(2^20 / K)
PHASOR_ONE = 16384
ACCUMULATOR_WIDTH = 40


class WidthError(ValueError):
    pass


# ROUNDING AND SATURATION

def rne(value, shift):
    if shift < 0:
        raise ValueError("rne shift must be non-negative")
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, width, events=None, name=None):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        clipped = high
    elif value < low:
        clipped = low
    else:
        return value
    if events is not None and name is not None:
        events[name] += 1
    return clipped


def sat16(value, events=None, name=None):
    return sat(value, 16, events, name)


def sat24(value, events=None, name=None):
    return sat(value, 24, events, name)


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def check_width(value, width, what):
    if not fits(value, width):
        raise WidthError(f"{what} = {value} exceeds {width} bits")
    return value


def bitlen(value):
    return int(value).bit_length()


def isqrt(value):
    return math.isqrt(value)


# PACKING

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def pack_entry(entry):
    real, imag = entry
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def unpack_entry(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def trapezoid_positions():
    return [(row, column) for row in range(USERS) for column in range(row, COLUMNS)]


def unpack_chain(beats):
    if len(beats) != JOB_BEATS:
        raise ValueError("a job has 22 chain beats")
    entries = []
    for beat in beats:
        entries.append(unpack_entry(beat & 0xFFFFFFFF))
        entries.append(unpack_entry(beat >> 32))
    matrix = [[(0, 0)] * COLUMNS for _ in range(USERS)]
    for (row, column), entry in zip(trapezoid_positions(), entries):
        matrix[row][column] = entry
    return matrix


def pack_chain(matrix):
    entries = [pack_entry(matrix[row][column]) for row, column in trapezoid_positions()]
    return [entries[2 * b] | (entries[2 * b + 1] << 32) for b in range(JOB_BEATS)]


def unpack_rows(words):
    if len(words) != ROWS_WORDS:
        raise ValueError("a job has 36 feeder words")
    rows = [[(0, 0)] * COLUMNS for _ in range(ANTENNAS)]
    for column in range(COLUMNS):
        for pair in range(ANTENNAS // 2):
            word = words[4 * column + pair]
            rows[2 * pair][column] = unpack_entry(word & 0xFFFFFFFF)
            rows[2 * pair + 1][column] = unpack_entry(word >> 32)
    return rows


def pack_rows(rows):
    words = []
    for column in range(COLUMNS):
        for pair in range(ANTENNAS // 2):
            low = pack_entry(rows[2 * pair][column])
            high = pack_entry(rows[2 * pair + 1][column])
            words.append(low | (high << 32))
    return words


def rows_beats(words):
    return [words[2 * b] | (words[2 * b + 1] << 64) for b in range(ROWS_WORDS // 2)]


def pivot_word(v0, mb, eb, column, job_number):
    return (pack_entry(v0) | (mb << 32) | (eb << 50) | (column << 53)
            | ((job_number & 0xF) << 56))


# PIVOT CORDIC

def cordic_pivot(r, trace=None):
    r_real, r_imag = r
    if r_real == 0 and r_imag == 0:
        return 0, 0, (PHASOR_ONE, 0)

    largest = max(abs(r_real), abs(r_imag))
    er = max(0, 15 - bitlen(largest))
    x = r_real << (er + 4)
    y = r_imag << (er + 4)
    fold = x < 0
    if fold:
        x, y = -x, -y

    directions = []
    for i in range(CORDIC_STEPS):
        if y >= 0:
            directions.append(1)
            x, y = x + (y >> i), y - (x >> i)
        else:
            directions.append(0)
            x, y = x - (y >> i), y + (x >> i)
        check_width(x, CORDIC_WIDTH, "CORDIC X")
        check_width(y, CORDIC_WIDTH, "CORDIC Y")
    rm = rne(x * GAIN_COMPENSATION, 16)

    u, v = ROTATION_START, 0
    for i, direction in enumerate(directions):
        if direction:
            u, v = u - (v >> i), v + (u >> i)
        else:
            u, v = u + (v >> i), v - (u >> i)
        check_width(u, CORDIC_WIDTH, "CORDIC U")
        check_width(v, CORDIC_WIDTH, "CORDIC V")
    if fold:
        u, v = -u, -v
    if trace is not None:
        trace.update(directions=directions, x=x, fold=fold, u=u, v=v)
    return rm, er, (rne(u, 6), rne(v, 6))


# COLUMN NORM AND SCALING

def column_sigma2(r, antenna_column):
    total = r[0] * r[0] + r[1] * r[1]
    for real, imag in antenna_column:
        total += real * real + imag * imag
    return check_width(total, ACCUMULATOR_WIDTH, "sigma2")


def scale_exponent(sigma2):
    return (28 - bitlen(sigma2)) // 2


def scaled_norms(sigma2, rm, er):
    s = scale_exponent(sigma2)
    sigma2n = sigma2 << (2 * s + 8)
    xn = isqrt(sigma2n)
    if s >= er:
        rn = rm << (s - er)
    else:
        rn = rne(rm, er - s)
    clamped = rn > xn
    rn = min(rn, xn)
    return s, xn, rn, clamped


def reciprocal(d):
    p = bitlen(d) - 1
    q = (1 << (p + 18)) // d
    if q == 1 << 18:
        return 1 << 17, p - 33
    return q, p - 32


def scaled_pivot(phasor, xn, rn, events=None):
    total = xn + rn
    return (sat16(rne(phasor[0] * total, 18), events, "v0_sat"),
            sat16(rne(phasor[1] * total, 18), events, "v0_sat"))


def new_pivot_entry(phasor, xn, s, events=None):
    return (sat16(-rne(phasor[0] * xn, 18 + s), events, "rkk_sat"),
            sat16(-rne(phasor[1] * xn, 18 + s), events, "rkk_sat"))


def scaled_antenna(entry, s, events=None):
    if s >= 0:
        return (sat16(entry[0] << s, events, "v_sat"),
                sat16(entry[1] << s, events, "v_sat"))
    return (rne(entry[0], -s), rne(entry[1], -s))


class Reflector:
    def __init__(self, column):
        self.column = column
        self.zero = True
        self.sigma2 = 0
        self.s = 0
        self.xn = 0
        self.rn = 0
        self.d = 0
        self.mb = 0
        self.eb = 0
        self.v0 = (0, 0)
        self.v = [(0, 0)] * ANTENNAS
        self.rkk = (0, 0)
        self.pivot = (0, 0, (PHASOR_ONE, 0))
        self.clamped = False


def form_reflector(column, r, antenna_column, pivot, events=None):
    reflector = Reflector(column)
    reflector.pivot = pivot
    reflector.rkk = r
    sigma2 = column_sigma2(r, antenna_column)
    reflector.sigma2 = sigma2
    if sigma2 == 0:
        if events is not None:
            events["zero_column"] += 1
        return reflector

    rm, er, phasor = pivot
    s, xn, rn, clamped = scaled_norms(sigma2, rm, er)
    d = xn * (xn + rn)
    mb, eb = reciprocal(d)
    reflector.zero = False
    reflector.s = s
    reflector.xn = xn
    reflector.rn = rn
    reflector.clamped = clamped
    reflector.d = d
    reflector.mb = mb
    reflector.eb = eb
    reflector.v0 = scaled_pivot(phasor, xn, rn, events)
    reflector.v = [scaled_antenna(entry, s, events) for entry in antenna_column]
    reflector.rkk = new_pivot_entry(phasor, xn, s, events)
    if events is not None:
        if d & (d - 1) == 0:
            events["power_of_two"] += 1
        if clamped:
            events["rn_clamp"] += 1
        if s < -3:
            events["scale_minus_four"] += 1
    return reflector


# RANK UPDATE

def conj_mul(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def dot(v0, v, rkj, antenna_column):
    real, imag = conj_mul(v0, rkj)
    for vi, entry in zip(v, antenna_column):
        term = conj_mul(vi, entry)
        real += term[0]
        imag += term[1]
        check_width(real, ACCUMULATOR_WIDTH, "dot product")
        check_width(imag, ACCUMULATOR_WIDTH, "dot product")
    return real, imag


def scale_dot(w, mb, eb, events=None):
    wr = (sat24(rne(w[0], 12), events, "wr_sat"), sat24(rne(w[1], 12), events, "wr_sat"))
    return (sat16(rne(wr[0] * mb, 18 + eb), events, "s_sat"),
            sat16(rne(wr[1] * mb, 18 + eb), events, "s_sat"))


def update(entry, vi, sj, events=None):
    product = mul(vi, sj)
    return (sat16(rne((entry[0] << 12) - product[0], 12), events, "update_sat"),
            sat16(rne((entry[1] << 12) - product[1], 12), events, "update_sat"))


def apply_reflector(reflector, rz, antennas, events=None):
    k = reflector.column
    if reflector.zero:
        return
    for j in range(k + 1, COLUMNS):
        antenna_column = [antennas[i][j] for i in range(ANTENNAS)]
        w = dot(reflector.v0, reflector.v, rz[k][j], antenna_column)
        sj = scale_dot(w, reflector.mb, reflector.eb, events)
        rz[k][j] = update(rz[k][j], reflector.v0, sj, events)
        for i in range(ANTENNAS):
            antennas[i][j] = update(antennas[i][j], reflector.v[i], sj, events)
    rz[k][k] = reflector.rkk


def reflector_words(reflector, job_number):
    words = [pivot_word(reflector.v0, reflector.mb, reflector.eb, reflector.column, job_number)]
    for pair in range(ANTENNAS // 2):
        words.append(pack_entry(reflector.v[2 * pair]) | (pack_entry(reflector.v[2 * pair + 1]) << 32))
    return words


# NODE AND CHAIN

def load_rows(rows):
    return [[(rne(entry[0], 3), rne(entry[1], 3)) for entry in row] for row in rows]


def process_matrices(rz, rows, job_number, events=None, reflectors=None):
    rz = [list(row) for row in rz]
    antennas = load_rows(rows)
    words = []
    for k in range(USERS):
        pivot = cordic_pivot(rz[k][k])
        antenna_column = [antennas[i][k] for i in range(ANTENNAS)]
        reflector = form_reflector(k, rz[k][k], antenna_column, pivot, events)
        apply_reflector(reflector, rz, antennas, events)
        words.extend(reflector_words(reflector, job_number))
        if reflectors is not None:
            reflectors.append(reflector)
    return rz, words


def process_job(chain_beats, feeder_words, job_number, events=None):
    rz = unpack_chain(chain_beats)
    rows = unpack_rows(feeder_words)
    rz, words = process_matrices(rz, rows, job_number, events)
    return pack_chain(rz), words


def process_chain(chain_beats, node_feeder_words, job_number, events=None):
    beats = list(chain_beats)
    node_beats = []
    node_words = []
    for feeder_words in node_feeder_words:
        beats, words = process_job(beats, feeder_words, job_number, events)
        node_beats.append(beats)
        node_words.append(words)
    return beats, node_words, node_beats


def new_events():
    return Counter()


# FLOATING-POINT REFERENCE

ERROR_FLOOR_LSB = 24
ERROR_GAIN_LSB = 12


def householder_float(stacked, columns=USERS):
    matrix = np.array(stacked, dtype=complex)
    for k in range(columns):
        x = matrix[k:, k].copy()
        norm = np.linalg.norm(x)
        if norm == 0.0:
            continue
        alpha = x[0]
        phase = alpha / abs(alpha) if alpha != 0 else 1.0
        v = x
        v[0] = alpha + phase * norm
        beta = 1.0 / (norm * (norm + abs(alpha)))
        tail = matrix[k:, k + 1:]
        w = v.conj() @ tail
        tail -= beta * np.outer(v, w)
        matrix[k, k] = -phase * norm
        matrix[k + 1:, k] = 0.0
    return matrix


def to_complex(matrix, scale):
    return np.array([[complex(re, im) / scale for re, im in row] for row in matrix])


def float_node(rz, rows):
    stacked = np.vstack([rz, rows])
    return householder_float(stacked)[:USERS]


def float_chain(rz, node_rows):
    result = rz
    for rows in node_rows:
        result = float_node(result, rows)
    return result


def error_report(rz_in, node_rows, rz_out, upstream=None):
    # With upstream rows given, the reference starts from R = 0 ahead of them, so
    # the error covers every node of the chain and not only the last one.
    rows = [to_complex(block, 32768) for block in (upstream or []) + list(node_rows)]
    if upstream is None:
        start = to_complex(rz_in, 4096)
    else:
        start = np.zeros((USERS, COLUMNS), dtype=complex)
    stacked = np.vstack([start] + rows)
    by_node = float_chain(start, rows)
    whole = householder_float(stacked)[:USERS]
    fixed = to_complex(rz_out, 4096)

    upper = np.triu(np.ones((USERS, COLUMNS), dtype=bool))
    upper[:, USERS] = True
    column_norm = np.linalg.norm(stacked, axis=0)
    pivot = np.abs(np.diag(by_node))
    weakest = np.minimum.accumulate(np.where(pivot > 0, pivot, np.inf))
    with np.errstate(divide="ignore", invalid="ignore"):
        gain = column_norm[None, :] / weakest[:, None]
    error = np.abs(fixed - by_node) * 4096
    bound = ERROR_FLOOR_LSB + ERROR_GAIN_LSB * gain
    checked = upper & np.isfinite(weakest[:, None]) & (weakest[:, None] > 2.0 ** -30)

    def phase_of(values):
        magnitude = np.abs(values)
        return np.where(magnitude > 0, values / np.where(magnitude > 0, magnitude, 1), 1)

    align = phase_of(np.diag(by_node)) / phase_of(np.diag(whole))
    whole_error = np.abs(fixed - whole * align[:, None]) * 4096
    full_rank = pivot > 2.0 ** -20
    with np.errstate(divide="ignore", invalid="ignore"):
        relative = np.where(column_norm[None, :] > 0, error / (column_norm[None, :] * 4096), 0.0)

    r_mask = upper.copy()
    r_mask[:, USERS] = False
    return {
        "r_lsb": float(error[r_mask].max()),
        "z_lsb": float(error[:, USERS].max()),
        "relative": float(relative[upper].max()),
        "whole_lsb": float(whole_error[upper & full_rank[:, None]].max()) if full_rank.any() else 0.0,
        "excess": float((error - bound)[checked].max()) if checked.any() else -np.inf,
        "checked": int(checked.sum()),
        "error": error,
        "gain": gain,
        "fixed": fixed,
        "float": by_node,
    }
