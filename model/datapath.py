from dataclasses import dataclass

from model.fixed import Pool, align, block, cadd, cmap, conj, csub, lead, rnd, sat, trunc

H_BITS = 15
MAX_BITS = 12
SEED_BITS = 6

SNR_TABLE = (0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 7)


def seed(index):
    # midpoint of the interval, 2^29 / u rounded to nearest
    return ((1 << 30) // ((1 << 14) + (index << 8) + (1 << 7)) + 1) >> 1


SEED_TABLE = tuple(seed(i) for i in range(1 << SEED_BITS))


@dataclass
class Float:
    exponent: int
    mantissa: int

    def field(self):
        return (self.exponent << 11) | self.mantissa

    @staticmethod
    def from_field(field):
        return Float((field >> 11) & 31, (field & 0x7FF) | 0x400)


@dataclass
class Inverse:
    a00: int
    a11: int
    a01: tuple
    weight: tuple

    def word(self):
        values = (self.a00, self.a11, self.a01[0], self.a01[1])
        return sum((v & 0xFFFF) << (16 * i) for i, v in enumerate(values))


@dataclass
class Group:
    channel: list
    noise: list
    inverse: Inverse

    def channel_word(self):
        values = []
        for s in range(2):
            for r in range(2):
                values.extend(self.channel[r][s])
        return sum((v & 0xFFFF) << (16 * i) for i, v in enumerate(values))

    def noise_word(self):
        fields = [p.field() for p in self.noise] + [w.field() for w in self.inverse.weight]
        return sum(f << (16 * i) for i, f in enumerate(fields))

    def copy(self):
        return Group([[tuple(h) for h in row] for row in self.channel],
                     [Float(p.exponent, p.mantissa) for p in self.noise],
                     self.inverse)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def group_from_words(channel_word, inverse_word, noise_word):
    values = [signed16(channel_word >> (16 * i)) for i in range(8)]
    channel = [[None, None], [None, None]]
    for index in range(4):
        s, r = divmod(index, 2)
        channel[r][s] = (values[2 * index], values[2 * index + 1])
    a = [signed16(inverse_word >> (16 * i)) for i in range(4)]
    fields = [(noise_word >> (16 * i)) & 0xFFFF for i in range(4)]
    noise = [Float.from_field(f) for f in fields[:2]]
    weight = tuple(Float.from_field(f) for f in fields[2:])
    return Group(channel, noise, Inverse(a[0], a[1], (a[2], a[3]), weight))


def reciprocal(pool, u):
    assert (1 << 14) <= u < (1 << 15)
    r0 = SEED_TABLE[(u >> 8) & ((1 << SEED_BITS) - 1)]
    correction = rnd((1 << 29) - pool.mul(u, r0), 13)
    return sat(r0 + rnd(pool.mul(r0, correction), 16), 16)


def normalize(value):
    shift = lead(value) - 14
    return trunc(value, shift), shift


# inverter

def invert(pool, channel, noise):
    h = channel

    # chain products, exact
    kernel = []
    for r in range(2):
        k00 = pool.mul(h[r][0][0], h[r][0][0]) + pool.mul(h[r][0][1], h[r][0][1])
        k11 = pool.mul(h[r][1][0], h[r][1][0]) + pool.mul(h[r][1][1], h[r][1][1])
        k01 = pool.cmul(conj(h[r][0]), h[r][1])
        kernel.append((k00, k11, k01))
    det_h = csub(pool.cmul(h[0][0], h[1][1]), pool.cmul(h[0][1], h[1][0]))

    # H^H P H, terms with exponents
    entries = [[], [], [], []]
    for r in range(2):
        k00, k11, k01 = kernel[r]
        mp = noise[r].mantissa
        for indices, values in (((0,), [k00]), ((1,), [k11]), ((2, 3), list(k01))):
            mantissas, shift = block(values)
            for i, m in zip(indices, mantissas):
                entries[i].append((pool.mul(m, mp), shift + noise[r].exponent - 42))

    # det(M) = p0 p1 |det H|^2 + trace + 1, all terms positive
    (dre, dim), shift_d = block(list(det_h))
    n = pool.mul(dre, dre) + pool.mul(dim, dim)
    exponent_d = 2 * shift_d - 16
    (nm,), shift_n = block([n])
    d1 = pool.mul(nm, noise[0].mantissa)
    exponent_d += shift_n + noise[0].exponent - 34
    (d1m,), shift_q = block([d1])
    d2 = pool.mul(d1m, noise[1].mantissa)
    exponent_d += shift_q + noise[1].exponent - 34
    det_terms = [(d2, exponent_d), (1, 0)] + entries[0] + entries[1]
    (det,), det_scale = align([det_terms])

    # M = H^H P H + I, each entry on its own scale
    entries[0].append((1, 0))
    entries[1].append((1, 0))
    scaled = []
    for group in ([0], [1], [2, 3]):
        sums, scale = align([entries[i] for i in group])
        mantissas, shift = block(sums)
        scaled.append((mantissas, scale + shift))

    # A = adj(M) / det
    u, shift_u = normalize(det)
    r = reciprocal(pool, u)
    inverse_scale = -29 - det_scale - shift_u
    (m00,), scale00 = scaled[0]
    (m11,), scale11 = scaled[1]
    (m01re, m01im), scale01 = scaled[2]
    diagonal = []
    exponents = []
    for mantissa, scale in ((m11, scale11), (m00, scale00)):
        product = pool.mul(mantissa, r)
        top = lead(product)
        exponent = -(top + scale + inverse_scale + 1)
        mantissa = rnd(product, top - 13)
        if mantissa == 1 << 14:
            mantissa = 1 << 13
            exponent -= 1
        if exponent < 0:
            exponent, mantissa = 0, (1 << 14) - 1
        if exponent > 31:
            exponent, mantissa = 31, 1 << 13
        diagonal.append(mantissa)
        exponents.append(exponent)
    e01 = (exponents[0] + exponents[1]) >> 1
    p01 = (-pool.mul(m01re, r), -pool.mul(m01im, r))
    a01 = cmap(lambda v: sat(rnd(v, -(scale01 + inverse_scale + e01 + 14)), 15), p01)

    # weights 1 / A_ss
    weight = []
    for mantissa, exponent in zip(diagonal, exponents):
        rw = reciprocal(pool, 2 * mantissa)
        weight.append(Float(exponent, min(2047, rnd(rw, 4))))
    return Inverse(diagonal[0], diagonal[1], a01, tuple(weight))


def start_inverse_noise(pool, start_noise):
    # START_NOISE is the noise power in units of 1/4 LSB^2
    u, shift = normalize(max(1, start_noise))
    mantissa = rnd(reciprocal(pool, u), 4)
    exponent = 11 - shift
    if mantissa == 2048:
        mantissa, exponent = 1024, exponent + 1
    return Float(exponent, mantissa)


def start_group(start_gain, start_noise):
    pool = Pool()
    gain = sat(signed16(start_gain), H_BITS)
    channel = [[(gain, 0), (0, 0)], [(0, 0), (gain, 0)]]
    p = start_inverse_noise(pool, start_noise)
    noise = [p, Float(p.exponent, p.mantissa)]
    return Group(channel, noise, invert(pool, channel, noise))


def snr_code(weight):
    v = (weight.mantissa << weight.exponent) - 1024
    if v <= 0:
        return -128
    k = lead(v)
    f = trunc(v, k - 4) & 15
    return sat(8 * (k - 10) + SNR_TABLE[f], 8)


def snr_entry(inverse):
    return (snr_code(inverse.weight[0]) & 0xFF) | ((snr_code(inverse.weight[1]) & 0xFF) << 8)


# detector

@dataclass
class Filter:
    rows: list
    shifts: list


def detector_prep(pool, group):
    inv = group.inverse
    exps = [w.exponent for w in inv.weight]
    e01 = (exps[0] + exps[1]) >> 1
    diag = (inv.a00, inv.a11)
    off = (inv.a01, conj(inv.a01))
    rows, shifts = [], []
    for s in range(2):
        t = 1 - s
        f = min(exps[s], e01)
        v = []
        for r in range(2):
            p1 = pool.scale(diag[s], conj(group.channel[r][s]))
            p2 = pool.cmul_conj(off[s], group.channel[r][t])
            v.append(cadd(cmap(rnd, p1, exps[s] - f), cmap(rnd, p2, e01 - f)))
        vm, k = block([v[0][0], v[0][1], v[1][0], v[1][1]])
        q = [pool.scale(group.noise[r].mantissa, (vm[2 * r], vm[2 * r + 1])) for r in range(2)]
        tops = [lead(abs(part)) + group.noise[r].exponent for r in range(2) for part in q[r] if part]
        if not tops:
            rows.append([(0, 0), (0, 0)])
            shifts.append(0)
            continue
        top = max(tops)
        rows.append([cmap(lambda x, r=r: sat(rnd(x, top - 13 - group.noise[r].exponent), 15), q[r])
                     for r in range(2)])
        shifts.append(52 + f - top - k)
    return Filter(rows, shifts)


def detect(pool, filt, y):
    x = []
    for s in range(2):
        acc = cadd(pool.cmul(filt.rows[s][0], y[0]), pool.cmul(filt.rows[s][1], y[1]))
        x.append(cmap(lambda v: sat(rnd(v, filt.shifts[s]), 16), acc))
    return x


# demapper

def axis_bits(bits):
    bits = min(bits, MAX_BITS)
    return (bits + 1) // 2, bits // 2


def thresholds(weight):
    return {j: (weight.mantissa << (14 - j)) + rnd(-1024, weight.exponent + j - 14) for j in range(2, 7)}


def level(signs):
    depth = len(signs)
    if depth == 0:
        return 0
    v = (1 << (6 - depth)) * (1 - 2 * signs[-1])
    for j in range(depth - 1, 0, -1):
        v = (1 - 2 * signs[j - 1]) * ((1 << (6 - j)) - v)
    return v


def demap_axis(pool, weight, steps, value, depth):
    llrs, signs = [], []
    u = None
    for j in range(1, depth + 1):
        u = pool.mul(weight.mantissa, value) if j == 1 else steps[j] - abs(u)
        llrs.append(max(-31, min(31, rnd(u, 20 + depth - weight.exponent))))
        signs.append(1 if u < 0 else 0)
    return llrs, signs


def demap(pool, inverse, x, loading):
    fields, decisions = [], []
    for s in range(2):
        weight = inverse.weight[s]
        steps = thresholds(weight)
        depth_i, depth_q = axis_bits(loading[s])
        llr_i, sign_i = demap_axis(pool, weight, steps, x[s][0], depth_i) if depth_i else ([], [])
        llr_q, sign_q = demap_axis(pool, weight, steps, x[s][1], depth_q) if depth_q else ([], [])
        field = [0] * MAX_BITS
        for j, value in enumerate(llr_i):
            field[2 * j] = value
        for j, value in enumerate(llr_q):
            field[2 * j + 1] = value
        fields.append(field)
        decisions.append((level(sign_i), level(sign_q)) if loading[s] else (0, 0))
    return fields, decisions


def known_point(bits, loading):
    points = []
    for s in range(2):
        if not loading[s]:
            points.append((0, 0))
            continue
        re = -32 if (bits >> (2 * s)) & 1 else 32
        im = -32 if (bits >> (2 * s + 1)) & 1 else 32
        points.append((re, im))
    return points


# tracker and noise update

def track(pool, channel, y, d, mu_h, power):
    error = []
    for r in range(2):
        hd = cadd(pool.cmul(channel[r][0], d[0]), pool.cmul(channel[r][1], d[1]))
        e = (sat(rnd(1024 * y[r][0] - hd[0], 6), 15), sat(rnd(1024 * y[r][1] - hd[1], 6), 15))
        error.append(e)
    for r in range(2):
        for s in range(2):
            step = pool.cmul(error[r], conj(d[s]))
            channel[r][s] = cmap(lambda v: sat(v, H_BITS),
                                 cadd(channel[r][s], cmap(rnd, step, 7 + mu_h)))
        power[r] += pool.mul(error[r][0], error[r][0]) + pool.mul(error[r][1], error[r][1])
    return error


def update_noise(pool, noise, power, mu_n):
    out = []
    for r in range(2):
        p = noise[r]
        (gm,), shift = block([power[r]])
        q = min(32768, rnd(pool.mul(p.mantissa, gm), 30 - shift - p.exponent))
        t = 16384 - q
        m = p.mantissa + rnd(pool.mul(p.mantissa, t), 15 + mu_n)
        exponent = p.exponent
        if m >= 2048:
            m = rnd(m, 1)
            exponent += 1
        elif m < 1024:
            m = 2 * m
            exponent -= 1
        if exponent > 31:
            exponent, m = 31, 2047
        elif exponent < 0:
            exponent, m = 0, 1024
        out.append(Float(exponent, m))
    return out
