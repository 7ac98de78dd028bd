#!/usr/bin/env python3
# ============================================================================
# cce_model.py   bit-accurate reference model of a job
# ============================================================================

import math

COILS = 32
PAIRS = 528

ERR_NONE = 0
ERR_FEW = 1
ERR_PIVOT = 2
ERR_CONFIG = 4

PIVOT_FLOOR = 1 << 12
TRACE_LIMIT = 1 << 30
SCALE_STEP_LIMIT = 19
IDENTITY = 0x7FFF
MEASURE_SHIFT = 12


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def clamp(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def conj(x):
    return (x[0], -x[1])


# ----------------------------------------------------------------------------
# Operand formats
# ----------------------------------------------------------------------------

def elem8(x):
    return (x[0] >> 8, x[1] >> 8)


def elem8c(x):
    return (x[0] >> 8, -1 - (x[1] >> 8))


def elemb(x):
    return (x[0] >> 14, x[1] >> 14)


def vec(v):
    return (v[0] << 8, v[1] << 8)


def recip(mant):
    return (mant, 0)


ONE = (1 << 16, 0)


def coefn(x):
    return (-x[0], -x[1])


# ----------------------------------------------------------------------------
# Lane primitive
# ----------------------------------------------------------------------------

class Lane:
    def __init__(self):
        self.ops = 0
        self.products = 0

    def op(self, products, shift=0, b_conj=False, s_conj=False, negate=False,
           addend=None, narrow=False):
        sum_re = 0
        sum_im = 0
        for a, b in products:
            assert -(1 << 23) <= a[0] < (1 << 23) and -(1 << 23) <= a[1] < (1 << 23), a
            assert -(1 << 17) <= b[0] < (1 << 17) and -(1 << 17) <= b[1] < (1 << 17), b
            b_im = -b[1] if b_conj else b[1]
            sum_re += a[0] * b[0] - a[1] * b_im
            sum_im += a[0] * b_im + a[1] * b[0]
        if s_conj:
            sum_im = -sum_im
        if negate:
            sum_re = -sum_re
            sum_im = -sum_im
        if shift:
            sum_re = (sum_re + (1 << (shift - 1))) >> shift
            sum_im = (sum_im + (1 << (shift - 1))) >> shift
        if addend is not None:
            sum_re += addend[0]
            sum_im += addend[1]
        width = 16 if narrow else 32
        out_re, sat_re = clamp(sum_re, width)
        out_im, sat_im = clamp(sum_im, width)
        self.ops += 1
        self.products += len(products)
        return (out_re, out_im), sat_re or sat_im


# ----------------------------------------------------------------------------
# Pivot unit
# ----------------------------------------------------------------------------

ITERATIONS = 18
DATAPATH = 38
ANGLE = 24
HALF_TURN = 1 << (ANGLE - 1)
FRACTION = 22

ATAN = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
        10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20]

GAIN = 1.0
for _i in range(ITERATIONS):
    GAIN *= math.sqrt(1.0 + 2.0 ** (-2 * _i))

# Constants as integers at 2^-22, kept literal so that the RTL can copy them
HALF_GAIN_Q22 = 3453507
INV_GAIN_Q22 = 2547003
INV_GAIN2_Q22 = 1546675
ROTATION_START = 6186701

assert ATAN == [round(math.atan(2.0 ** -i) * (1 << ANGLE) / (2 * math.pi))
                for i in range(ITERATIONS)]
assert HALF_GAIN_Q22 == round(GAIN / 2 * (1 << FRACTION))
assert INV_GAIN_Q22 == round((1 << FRACTION) / GAIN)
assert INV_GAIN2_Q22 == round((1 << FRACTION) / (GAIN * GAIN))
assert ROTATION_START == round((1 << 24) / (GAIN * GAIN))


def naf_terms(constant):
    terms = []
    value = constant
    position = 0
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            terms.append((digit, FRACTION - position))
            value -= digit
        value >>= 1
        position += 1
    terms.sort(key=lambda term: term[1])
    return terms


HALF_GAIN_TERMS = naf_terms(HALF_GAIN_Q22)
INV_GAIN_TERMS = naf_terms(INV_GAIN_Q22)
INV_GAIN2_TERMS = naf_terms(INV_GAIN2_Q22)


def scale(value, terms):
    accumulator = 0
    for sign, shift in terms:
        accumulator += sign * (value >> shift)
        check_datapath(accumulator)
    return accumulator


def check_datapath(value):
    assert -(1 << (DATAPATH - 1)) <= value < (1 << (DATAPATH - 1)), value


def vectoring(x, y, z):
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        z = wrap(z, ANGLE)
        check_datapath(x)
        check_datapath(y)
    return x, y, z


def rotation(x, y, z):
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        z = wrap(z, ANGLE)
        check_datapath(x)
        check_datapath(y)
    return x, y, z


def coefficient(value):
    rounded = (value + 128) >> 8
    limited = max(-(1 << 16), min(1 << 16, rounded))
    return limited, limited != rounded


def pivot_rotation(app, aqq, apq):
    """Rotation coefficients, new diagonals and |apq| of a 2x2 pivot."""
    w_re, w_im = apq

    # Phase of w
    x = 4 * w_re
    y = 4 * w_im
    z = 0
    if x < 0:
        x, y, z = ~x, ~y, wrap(HALF_TURN, ANGLE)
    rho1, _, phi = vectoring(x, y, z)
    u = 2 * scale(4 * (app - aqq), HALF_GAIN_TERMS)

    # Double angle
    x = u
    y = 2 * rho1
    sign = 1
    if x < 0:
        x, y, sign = ~x, ~y, -1
    rho2, _, two_theta = vectoring(x, y, 0)
    mag4 = scale(rho1, INV_GAIN_TERMS)

    # Cosine and sine of theta
    cg, sg, _ = rotation(ROTATION_START, 0, two_theta >> 1)
    p4 = scale(rho2, INV_GAIN2_TERMS)

    # Sine times the phase of w
    x = sg
    z = phi
    if ((z >> 23) & 1) != ((z >> 22) & 1):
        x = ~x
        z = wrap(z + HALF_TURN, ANGLE)
    sigma_re, sigma_im, _ = rotation(x, 0, z)
    c24 = 2 * scale(cg, HALF_GAIN_TERMS)

    # Every clamp of a result is a saturation (sat_other once taken)
    mag_full = (mag4 + 2) >> 2
    mag = min(mag_full, (1 << 32) - 1)
    total = app + aqq
    diag_p = (4 * total + sign * p4 + 4) >> 3
    diag_q = total - diag_p
    diag_p, sat_p = clamp(diag_p, 32)
    diag_q, sat_q = clamp(diag_q, 32)
    c_full = (c24 + 128) >> 8
    coef_c = (min(c_full, 1 << 16), 0)
    s_re, sat_re = coefficient(sigma_re)
    s_im, sat_im = coefficient(sigma_im)
    sat = sat_p or sat_q or mag != mag_full or coef_c[0] != c_full or sat_re or sat_im
    return {
        'coef_c': coef_c,
        'coef_s': (s_re, s_im),
        'diag_p': diag_p,
        'diag_q': diag_q,
        'mag': mag,
        'sat': int(sat),
    }


def pivot_rsqrt(value):
    """Reciprocal square root: 1/sqrt(value) = mant * 2^-(23 + shift)."""
    if value < PIVOT_FLOOR:
        return {'rsq_bad': 1, 'rsq_mant': 0, 'rsq_shift': 0}
    pairs = (32 - value.bit_length()) // 2
    normal = value << (2 * pairs)
    mant = min(math.isqrt((1 << 64) // normal), (1 << 17) - 1)
    return {'rsq_bad': 0, 'rsq_mant': mant, 'rsq_shift': 9 - pairs}


# ----------------------------------------------------------------------------
# Samples and beats
# ----------------------------------------------------------------------------

def vector_beats(vector):
    """Sixteen 64-bit beats {Q1, I1, Q0, I0} of one 32-coil vector."""
    beats = []
    for beat in range(16):
        i0, q0 = vector[2 * beat]
        i1, q1 = vector[2 * beat + 1]
        word = ((q1 & 0xFFFF) << 48) | ((i1 & 0xFFFF) << 32) \
            | ((q0 & 0xFFFF) << 16) | (i0 & 0xFFFF)
        beats.append(word)
    return beats


def beats_vector(beats):
    vector = []
    for word in beats:
        parts = [wrap((word >> (16 * n)) & 0xFFFF, 16) for n in range(4)]
        vector.append((parts[0], parts[1]))
        vector.append((parts[2], parts[3]))
    return vector


# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

def round_pairs(round_index):
    pairs = [(round_index, 31)]
    for n in range(1, 16):
        first = (round_index + n) % 31
        second = (round_index - n) % 31
        pairs.append((min(first, second), max(first, second)))
    return pairs


class Job:
    """One job on the integer state, phase by phase."""

    def __init__(self, config, noise, cal, use_scale=True, snapshot_rounds=2):
        self.config = dict(config)
        self.noise = noise
        self.cal = cal
        self.use_scale = use_scale
        self.snapshot_rounds = snapshot_rounds
        self.lane = Lane()
        self.status = {
            'done': 0, 'error': 0, 'err_code': ERR_NONE, 'pivot_index': 0,
            'scale': 0, 'out_shift': 0, 'sweeps': 0, 'rotations': 0,
            'sat_accum': 0, 'sat_other': 0,
        }
        self.words = []
        self.snapshots = []
        self.sweep_peaks = []
        self.whiten_passes = []
        self.upper = [[(0, 0)] * COILS for _ in range(COILS)]
        self.factor = [[(0, 0)] * COILS for _ in range(COILS)]
        self.recip = [None] * COILS
        self.z_low = [[(0, 0)] * COILS for _ in range(COILS)]
        self.vectors = [[(0, 0)] * COILS for _ in range(COILS)]
        self.selected = []
        self.whitened = None
        self.x_columns = []

    # Phases --------------------------------------------------------------

    def run(self):
        cfg = self.config
        if cfg['n_noise'] < 32:
            return self.fail(ERR_FEW)
        if not 4 <= cfg['k'] <= 16 or cfg['n_cal'] == 0:
            return self.fail(ERR_CONFIG)
        assert len(self.noise) == cfg['n_noise'] and len(self.cal) == cfg['n_cal']
        self.accumulate(self.noise)
        self.raw_noise = [row[:] for row in self.upper]
        if not self.cholesky():
            return self.status
        self.accumulate(self.cal)
        self.raw_cal = [row[:] for row in self.upper]
        self.whiten()
        self.whitened = [row[:] for row in self.upper]
        self.jacobi()
        self.select()
        self.output()
        self.status['done'] = 1
        return self.status

    def fail(self, code, index=0):
        self.status['error'] = 1
        self.status['err_code'] = code
        self.status['pivot_index'] = index
        return self.status

    def accumulate(self, vectors):
        shift = self.config['prod_shift']
        for number, vector in enumerate(vectors):
            for j in range(COILS):
                for i in range(j + 1):
                    addend = None if number == 0 else self.upper[i][j]
                    value, sat = self.lane.op([(vector[i], vector[j])], shift=shift,
                                              b_conj=True, addend=addend)
                    self.upper[i][j] = value
                    self.status['sat_accum'] |= sat

    def cholesky(self):
        lane = self.lane
        margin = self.config['rank_margin']
        for k in range(COILS):
            self.factor[k][k] = self.upper[k][k]
        for k in range(COILS):
            pivot = self.upper[k][k][0]
            limit = self.factor[k][k][0] >> margin
            if pivot <= 0 or pivot < PIVOT_FLOOR or pivot <= limit:
                self.fail(ERR_PIVOT, k)
                return False
            result = pivot_rsqrt(pivot)
            assert not result['rsq_bad']
            self.recip[k] = (result['rsq_mant'], result['rsq_shift'])
            mant, shift = self.recip[k]
            for i in range(k + 1, COILS):
                value, sat = lane.op([(elem8(self.upper[k][i]), recip(mant))],
                                     shift=shift, s_conj=True)
                self.factor[i][k] = value
                self.status['sat_other'] |= sat
            for j in range(k + 1, COILS):
                for i in range(k + 1, j + 1):
                    value, sat = lane.op([(elem8(self.factor[i][k]), elemb(self.factor[j][k]))],
                                         shift=8, b_conj=True, negate=True,
                                         addend=self.upper[i][j])
                    self.upper[i][j] = value
                    self.status['sat_other'] |= sat
        self.status['pivot_index'] = COILS - 1
        return True

    def chain(self, start, terms, shift, b_conj=False):
        """Running value over product pairs, then the saturation seen."""
        value = start
        saturated = False
        for n in range(0, len(terms), 2):
            products = terms[n:n + 2]
            value, sat = self.lane.op(products, shift=shift, b_conj=b_conj,
                                      negate=True, addend=value)
            saturated |= sat
        return value, saturated

    def z_pass(self, scale_z):
        lane = self.lane
        saturated = False
        z_low = [[(0, 0)] * COILS for _ in range(COILS)]
        for j in range(COILS):
            column = [None] * COILS
            for i in range(COILS):
                if i <= j:
                    start, sat = lane.op([(elem8(self.upper[i][j]), ONE)], shift=12 + scale_z)
                else:
                    start, sat = lane.op([(elem8(self.upper[j][i]), ONE)], shift=12 + scale_z,
                                         s_conj=True)
                saturated |= sat
                terms = [(elem8(column[k]), elemb(self.factor[i][k])) for k in range(i)]
                value, sat = self.chain(start, terms, 8)
                saturated |= sat
                mant, shift = self.recip[i]
                value, sat = lane.op([(elem8(value), recip(mant))], shift=shift)
                saturated |= sat
                column[i] = value
                if i >= j:
                    z_low[i][j] = value
        return z_low, saturated

    def w_pass(self, extra):
        lane = self.lane
        saturated = False
        upper = [[(0, 0)] * COILS for _ in range(COILS)]
        for j in range(COILS):
            for i in range(j + 1):
                start, sat = lane.op([(elem8(self.z_low[j][i]), ONE)], shift=12 + extra,
                                     s_conj=True)
                saturated |= sat
                terms = [(elem8(upper[k][j]), elemb(self.factor[i][k])) for k in range(i)]
                value, sat = self.chain(start, terms, 8)
                saturated |= sat
                mant, shift = self.recip[i]
                value, sat = lane.op([(elem8(value), recip(mant))], shift=shift)
                saturated |= sat
                upper[i][j] = value
        trace = sum(upper[j][j][0] for j in range(COILS))
        return upper, saturated, trace

    def whiten(self):
        scale_z = 0
        while True:
            z_low, saturated = self.z_pass(scale_z)
            self.whiten_passes.append(('Z', scale_z, saturated, None))
            if saturated and scale_z < SCALE_STEP_LIMIT:
                scale_z += 1
                continue
            break
        self.z_low = z_low
        self.status['sat_other'] |= saturated
        extra = 0
        while True:
            upper, saturated, trace = self.w_pass(extra)
            self.whiten_passes.append(('W', extra, saturated, trace))
            if not self.use_scale:
                break
            if saturated:
                step = 1
            elif trace >= TRACE_LIMIT:
                step = trace.bit_length() - 29
            else:
                break
            step = min(step, SCALE_STEP_LIMIT - extra)
            if step <= 0:
                break
            extra += step
        self.upper = upper
        self.status['sat_other'] |= saturated
        self.status['scale'] = scale_z + extra

    def jacobi(self):
        lane = self.lane
        u = self.upper
        v = self.vectors
        for r in range(COILS):
            v[r][r] = (IDENTITY, 0)
        cfg = self.config
        for sweep in range(cfg['max_sweeps']):
            peak = 0
            for round_index in range(31):
                for p, q in round_pairs(round_index):
                    result = pivot_rotation(u[p][p][0], u[q][q][0], u[p][q])
                    peak = max(peak, result['mag'])
                    self.rotate(p, q, result)
                    self.status['rotations'] += 1
                if sweep == 0 and round_index < self.snapshot_rounds:
                    self.snapshots.append(([row[:] for row in u], [row[:] for row in v]))
            self.status['sweeps'] += 1
            self.sweep_peaks.append(peak)
            if peak < cfg['threshold']:
                break

    def rotate(self, p, q, result):
        lane = self.lane
        u = self.upper
        v = self.vectors
        c = result['coef_c']
        s = result['coef_s']
        ns = coefn(s)
        updates = []
        for k in range(COILS):
            if k == p or k == q:
                continue
            if k < p:
                kp = lane.op([(elem8(u[k][p]), c), (elem8(u[k][q]), s)], shift=8, b_conj=True)
                kq = lane.op([(elem8(u[k][q]), c), (elem8(u[k][p]), ns)], shift=8)
                updates.append(((k, p), kp))
                updates.append(((k, q), kq))
            elif k < q:
                pk = lane.op([(elem8(u[p][k]), c), (elem8c(u[k][q]), s)], shift=8)
                kq = lane.op([(elem8(u[k][q]), c), (elem8c(u[p][k]), ns)], shift=8)
                updates.append(((p, k), pk))
                updates.append(((k, q), kq))
            else:
                pk = lane.op([(elem8(u[p][k]), c), (elem8(u[q][k]), s)], shift=8)
                qk = lane.op([(elem8(u[q][k]), c), (elem8(u[p][k]), ns)], shift=8, b_conj=True)
                updates.append(((p, k), pk))
                updates.append(((q, k), qk))
        vector_updates = []
        for r in range(COILS):
            rp = lane.op([(vec(v[r][p]), c), (vec(v[r][q]), s)], shift=24, b_conj=True,
                         narrow=True)
            rq = lane.op([(vec(v[r][q]), c), (vec(v[r][p]), ns)], shift=24, narrow=True)
            vector_updates.append((r, rp, rq))
        for (i, j), (value, sat) in updates:
            u[i][j] = value
            self.status['sat_other'] |= sat
        for r, (vp, sat_p), (vq, sat_q) in vector_updates:
            v[r][p] = vp
            v[r][q] = vq
            self.status['sat_other'] |= sat_p | sat_q
        u[p][p] = (result['diag_p'], 0)
        u[q][q] = (result['diag_q'], 0)
        u[p][q] = (0, 0)
        self.status['sat_other'] |= result['sat']

    def select(self):
        taken = []
        values = [self.upper[i][i][0] for i in range(COILS)]
        for _ in range(self.config['k']):
            best = None
            for i in range(COILS):
                if i in taken:
                    continue
                if best is None or values[i] > values[best]:
                    best = i
            taken.append(best)
        self.selected = taken

    def x_column(self, index, start_shift):
        """Back substitution of one rank; returns X and the saturation seen."""
        lane = self.lane
        saturated = False
        x = [None] * COILS
        for c in range(COILS - 1, -1, -1):
            start, sat = lane.op([(vec(self.vectors[c][index]), ONE)], shift=start_shift)
            saturated |= sat
            terms = [(elem8(x[i]), elemb(self.factor[i][c]))
                     for i in range(COILS - 1, c, -1)]
            value, sat = self.chain(start, terms, 8, b_conj=True)
            saturated |= sat
            mant, shift = self.recip[c]
            value, sat = lane.op([(elem8(value), recip(mant))], shift=shift)
            saturated |= sat
            x[c] = value
        return x, saturated

    def output(self):
        lane = self.lane
        largest = 0
        for index in self.selected:
            x, _ = self.x_column(index, 10 + MEASURE_SHIFT)
            for value in x:
                largest = max(largest, abs(value[0]), abs(value[1]))
        self.x_peak = largest
        out_shift = max(0, largest.bit_length() - 2)
        x_shift = max(0, largest.bit_length() - 18)
        word_shift = out_shift - x_shift
        self.status['out_shift'] = out_shift
        for index in self.selected:
            x, sat = self.x_column(index, 10 + x_shift)
            self.status['sat_other'] |= sat
            self.x_columns.append(x)
            for c in range(COILS):
                word, sat = lane.op([(elem8(x[c]), ONE)], shift=8 + word_shift, s_conj=True,
                                    narrow=True)
                self.status['sat_other'] |= sat
                self.words.append(((word[1] & 0xFFFF) << 16) | (word[0] & 0xFFFF))


def run_job(config, noise, cal, use_scale=True, snapshot_rounds=2):
    job = Job(config, noise, cal, use_scale=use_scale, snapshot_rounds=snapshot_rounds)
    job.run()
    return job


# ----------------------------------------------------------------------------
# Floating-point self-check
# ----------------------------------------------------------------------------

def hermitian(upper):
    import numpy
    matrix = numpy.zeros((COILS, COILS), dtype=complex)
    for j in range(COILS):
        for i in range(j + 1):
            matrix[i, j] = complex(*upper[i][j])
            matrix[j, i] = complex(upper[i][j][0], -upper[i][j][1])
    for i in range(COILS):
        matrix[i, i] = upper[i][i][0]
    return matrix


def sample_covariance(vectors, shift):
    import numpy
    data = numpy.array([[complex(*s) for s in vector] for vector in vectors])
    return data.T @ data.conj() / float(1 << shift)


def word_matrix(words, k, out_shift):
    import numpy
    t = numpy.zeros((k, COILS), dtype=complex)
    for n in range(k):
        for c in range(COILS):
            word = words[n * COILS + c]
            t[n, c] = complex(wrap(word & 0xFFFF, 16), wrap(word >> 16, 16))
    return t / 2.0 ** (44 - out_shift)


def self_check(job, verbose=True):
    """Floating-point checks of a finished job; returns a dict of errors."""
    import numpy
    if not job.status['done']:
        return {}
    cfg = job.config
    k = cfg['k']
    noise = sample_covariance(job.noise, cfg['prod_shift'])
    cal = sample_covariance(job.cal, cfg['prod_shift'])
    t = word_matrix(job.words, k, job.status['out_shift'])

    whitening = t @ noise @ t.conj().T
    whitening_error = numpy.abs(whitening - numpy.eye(k)).max()

    w_fixed = hermitian(job.whitened)
    eig_fixed = numpy.linalg.eigvalsh(w_fixed)[::-1]
    final = numpy.array([job.upper[i][i][0] for i in range(COILS)], dtype=float)
    eig_jacobi = numpy.sort(final)[::-1]
    eigen_error = numpy.abs(eig_jacobi - eig_fixed).max() / eig_fixed[0]

    factor = numpy.linalg.cholesky(noise)
    inverse = numpy.linalg.inv(factor)
    w_exact = inverse @ cal @ inverse.conj().T
    w_exact *= float(1 << 22) / float(1 << job.status['scale'])
    eig_exact = numpy.linalg.eigvalsh(w_exact)[::-1]
    exact_error = numpy.abs(eig_fixed - eig_exact).max() / eig_exact[0]

    chosen = [final[i] for i in job.selected]
    rest = [final[i] for i in range(COILS) if i not in job.selected]
    order_ok = all(chosen[n] >= chosen[n + 1] for n in range(k - 1))
    top_ok = order_ok and (not rest or min(chosen) >= max(rest))

    compressed = t @ cal @ t.conj().T
    diagonal = numpy.abs(numpy.diag(compressed))
    leak = numpy.abs(compressed - numpy.diag(numpy.diag(compressed))).max() / diagonal.max()

    errors = {
        'whitening': float(whitening_error),
        'eigen_jacobi': float(eigen_error),
        'eigen_exact': float(exact_error),
        'offdiagonal': float(leak),
        'top_k': bool(top_ok),
    }
    if verbose:
        print('  T R T^H - I, largest part         %.3e' % errors['whitening'])
        print('  Jacobi eigenvalues vs its W       %.3e (of the largest)' % errors['eigen_jacobi'])
        print('  fixed-point W vs exact whitening  %.3e (of the largest)' % errors['eigen_exact'])
        print('  T C T^H off-diagonal              %.3e (of the largest)' % errors['offdiagonal'])
        print('  K selected are the largest        %s' % errors['top_k'])
    return errors


def read_case(folder):
    """Configuration, vectors, words and status of a generated case."""
    import os

    def lines(name):
        with open(os.path.join(folder, name)) as handle:
            return [line.split() for line in handle if line.strip() and not line.startswith('//')]

    config = {name: int(value, 0) for name, value in lines('config.txt') if name != 'job_config'}
    beats = [int(fields[0], 16) for fields in lines('beats.hex')]
    vectors = [beats_vector(beats[n:n + 16]) for n in range(0, len(beats), 16)]
    noise = vectors[:config['n_noise']]
    cal = vectors[config['n_noise']:config['n_noise'] + config['n_cal']]
    words = [int(fields[0], 16) for fields in lines('words.hex')]
    status = {name: int(value) for name, value in lines('status.txt')}
    return config, noise, cal, words, status


def replay(folder):
    """Runs a case from its files and compares with its expected results."""
    config, noise, cal, words, status = read_case(folder)
    job = run_job(config, noise, cal)
    print('%s: status %s' % (folder, job.status))
    same = job.words == words and all(job.status[name] == value for name, value in status.items())
    print('  words and status %s the files' % ('match' if same else 'DIFFER FROM'))
    self_check(job)
    return same


if __name__ == '__main__':
    import sys
    results = [replay(folder) for folder in sys.argv[1:]]
    sys.exit(0 if all(results) else 1)
