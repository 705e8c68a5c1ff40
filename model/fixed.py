class OperandError(ValueError):
    pass


def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def trunc(value, shift):
    if shift <= 0:
        return value << -shift
    return value >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(high, max(low, value))


def lead(value):
    if value <= 0:
        raise ValueError("lead() needs a positive value")
    return value.bit_length() - 1


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def block(values):
    largest = max(abs(v) for v in values)
    shift = max(0, lead(largest) - 14) if largest else 0
    return [sat(rnd(v, shift), 16) for v in values], shift


def align(entries):
    tops = [exponent + lead(abs(v)) for terms in entries for v, exponent in terms if v]
    if not tops:
        return [0 for _ in entries], 0
    scale = max(tops) - 30
    sums = [sum(rnd(v, scale - exponent) for v, exponent in terms) for terms in entries]
    return sums, scale


class Pool:
    # counts products and rejects any operand or pre-add wider than the pool takes

    def __init__(self):
        self.count = 0

    def mul(self, a, b):
        if not (fits(a, 16) and fits(b, 16)):
            raise OperandError(f"operand wider than 16 bits: {a} x {b}")
        self.count += 1
        return a * b

    def scale(self, real, z):
        return (self.mul(real, z[0]), self.mul(real, z[1]))

    def cmul(self, a, b):
        ar, ai = a
        br, bi = b
        for pre in (ar + ai, br + bi, bi - br):
            if not fits(pre, 16):
                raise OperandError(f"pre-add wider than 16 bits: {a} x {b}")
        k1 = self.mul(br, ar + ai)
        k2 = self.mul(ar, bi - br)
        k3 = self.mul(ai, br + bi)
        return (k1 - k3, k1 + k2)

    def cmul_conj(self, a, b):
        # a conj(b) takes k2 = ar (br + bi) and subtracts it, because bi - br of conj(b) reaches
        # 2^15 at b = (-2^14, -2^14)
        ar, ai = a
        br, bi = b
        for pre in (ar + ai, br + bi, br - bi):
            if not fits(pre, 16):
                raise OperandError(f"pre-add wider than 16 bits: {a} x conj({b})")
        k1 = self.mul(br, ar + ai)
        k2 = self.mul(ar, br + bi)
        k3 = self.mul(ai, br - bi)
        return (k1 - k3, k1 - k2)


def conj(z):
    return (z[0], -z[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmap(function, z, *args):
    return (function(z[0], *args), function(z[1], *args))
