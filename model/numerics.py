import math

POINTS = 256
SUBCARRIERS = 139
HALF_INVERSE = 70          # 2^-1 mod 139
FULL_SCALE = 32767
SUM_LIMIT = 2**32 - 1
LANE_LIMIT = 2**16         # 17-bit signed values


# ROUNDING

def rha(x):
    magnitude = math.floor(abs(x) + 0.5)
    return -magnitude if x < 0 else magnitude


def rnd15(v):
    return (v + 2**14) >> 15


def half(v):
    return (v + 1) >> 1


def sat16(v):
    return max(-32768, min(32767, v))


def sat32(v):
    return min(v, SUM_LIMIT)


def bitrev8(n):
    return int(f"{n:08b}"[::-1], 2)


# TABLES

def _phasor_table():
    table = [None] * SUBCARRIERS
    for m in range(70):
        angle = 2 * math.pi * m / SUBCARRIERS
        table[m] = (rha(FULL_SCALE * math.cos(angle)), rha(-FULL_SCALE * math.sin(angle)))
    for m in range(1, 70):
        table[SUBCARRIERS - m] = conj(table[m])
    return tuple(table)


def _twiddle_table():
    table = [None] * POINTS
    for m in range(65):
        angle = 2 * math.pi * m / POINTS
        table[m] = (rha(FULL_SCALE * math.cos(angle)), rha(FULL_SCALE * math.sin(angle)))
    for m in range(64):
        table[128 - m] = (-table[m][0], table[m][1])
    for m in range(1, 128):
        table[POINTS - m] = conj(table[m])
    return tuple(table)


def conj(a):
    return (a[0], -a[1])


E = _phasor_table()
T = _twiddle_table()
W = tuple(conj(t) for t in T)


# ROOT SPECTRUM

def inverse139(value):
    if value % SUBCARRIERS == 0:
        raise ValueError("zero has no inverse modulo 139")
    return pow(value, SUBCARRIERS - 2, SUBCARRIERS)


def root_index(u, k):
    v = inverse139(u)
    return HALF_INVERSE * (v * k * k + k) % SUBCARRIERS


def lane_reference(u):
    """C_u(k) for k = 0..138, the value the lane multiplies by."""
    return [E[root_index(u, k)] for k in range(SUBCARRIERS)]


def root_spectrum(u):
    """X_u(k) = conj(C_u(k))."""
    return [conj(c) for c in lane_reference(u)]


# COMPLEX ARITHMETIC

def cmul(a, b):
    return (rnd15(a[0] * b[0] - a[1] * b[1]),
            rnd15(a[0] * b[1] + a[1] * b[0]))


def cmul_conj(a, b):
    """a * conj(b)."""
    return (rnd15(a[0] * b[0] + a[1] * b[1]),
            rnd15(a[1] * b[0] - a[0] * b[1]))


def lane_multiply(residual, reference):
    """Z(k) for k = 0..255 from R(k) and C_u(k), k = 0..138."""
    z = [cmul(residual[k], reference[k]) for k in range(SUBCARRIERS)]
    return z + [(0, 0)] * (POINTS - SUBCARRIERS)


# INVERSE FFT

def _check(value):
    assert -LANE_LIMIT <= value[0] < LANE_LIMIT and -LANE_LIMIT <= value[1] < LANE_LIMIT, value
    return value


def _add(a, b):
    return (half(a[0] + b[0]), half(a[1] + b[1]))


def _sub(a, b):
    return (half(a[0] - b[0]), half(a[1] - b[1]))


def ifft(z):
    """Radix-2^2 transform of Z(k), k = 0..255, returning the 256 delay bins."""
    a = [_check(tuple(z[bitrev8(n)])) for n in range(POINTS)]
    for p in range(4):
        h = 4**p
        for b in range(0, POINTS, 4 * h):
            for j in range(h):
                m = j * 64 // h
                x0 = a[b + j]
                x1 = a[b + j + h]
                x2 = a[b + j + 2 * h]
                x3 = a[b + j + 3 * h]

                if p >= 1:
                    x1 = _check(cmul(x1, T[2 * m]))
                    x2 = _check(cmul(x2, T[m]))
                    x3 = _check(cmul(x3, T[3 * m]))

                y0 = _check(_add(x0, x1))
                y1 = _check(_sub(x0, x1))
                y2 = _check(_add(x2, x3))
                y3 = _check(_sub(x2, x3))
                y3 = (-y3[1], y3[0])

                a[b + j] = _check(_add(y0, y2))
                a[b + j + h] = _check(_add(y1, y3))
                a[b + j + 2 * h] = _check(_sub(y0, y2))
                a[b + j + 3 * h] = _check(_sub(y1, y3))
    return a


def power(value):
    return value[0] * value[0] + value[1] * value[1]


def lane(residual, reference):
    """Powers P(n), n = 0..255, of one antenna against one root."""
    return [power(v) for v in ifft(lane_multiply(residual, reference))]


def lane_stream(residual, reference):
    """The lane's inputs in stream order, position n carrying subcarrier bitrev8(n)."""
    stream = []
    for n in range(POINTS):
        k = bitrev8(n)
        if k < SUBCARRIERS:
            stream.append((residual[k], reference[k]))
        else:
            stream.append(((0, 0), (0, 0)))
    return stream
