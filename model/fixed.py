# Fixed-point operators and the reciprocal unit of Ussela-PNT


def rnd(x, s):
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    if s == 0:
        return x
    return x << -s


def sat(x, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return min(max(x, low), high)


def usat(x, w):
    return min(max(x, 0), (1 << w) - 1)


def seed_table():
    return [((1 << 24) + 129 + 2 * i) // (2 * (129 + 2 * i)) for i in range(64)]


SEED_TABLE = seed_table()


def reciprocal(d):
    """Return (y, e) with 1/d close to y * 2^(-16-e), y unsigned Q1.16."""
    assert 0 <= d < (1 << 32)
    if d == 0:
        d = 1

    e = d.bit_length() - 1
    if e <= 23:
        u = d << (23 - e)
    else:
        u = d >> (e - 23)

    y0 = SEED_TABLE[(u >> 17) & 63]

    t = rnd(u * y0, 23)
    y1 = rnd(y0 * ((1 << 17) - t), 16)
    y = min(usat(y1, 17), 65536)
    return y, e


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])
