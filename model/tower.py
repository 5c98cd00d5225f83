# Binary tower field T(7) = GF(2^128)
#
# T(k+1) = T(k)[X(k)] / (X(k)^2 + X(k-1)·X(k) + 1) with X(-1) = 1. Bit i of an
# element is the coefficient of X(0)^i0 ... X(6)^i6, so a = a0 + a1·X(k) keeps
# a0 in the low half. Addition is XOR.

WIDTH = 128
LEVELS = 7

# bits whose index has bit k set
_HIGH = [sum(1 << i for i in range(WIDTH) if i >> k & 1) for k in range(LEVELS)]


def times_variable(a, k):
    """a·X(k) for any a in T(7)."""
    # X(k)·(d0 + d1·X(k)) = d1 + (d0 + d1·X(k-1))·X(k) in every 2^(k+1)-bit block,
    # and d1·X(k-1) is the same step one level down on the high halves.
    result = 0
    for level in range(k, -1, -1):
        high = a & _HIGH[level]
        shift = 1 << level
        result ^= (high >> shift) | ((a ^ high) << shift)
        a = high
    return result ^ a


def mul_schoolbook(a, b):
    """Reference product: b times every monomial of a, summed."""
    partial = [b]
    for i in range(1, a.bit_length()):
        top = i.bit_length() - 1
        partial.append(times_variable(partial[i - (1 << top)], top))
    result = 0
    for i, value in enumerate(partial):
        if a >> i & 1:
            result ^= value
    return result


def times_x(a, width):
    """a·X(k-1) for a in T(k) of the given width, as the multiplier's XOR network."""
    if width == 1:
        return a
    half = width >> 1
    a0, a1 = a & ((1 << half) - 1), a >> half
    return a1 | (a0 ^ times_x(a1, half)) << half


def mul_karatsuba(a, b, leaf=8, width=WIDTH):
    """Product as the lane's multiplier forms it, with a direct product at the leaves."""
    # Towards FPGA Acceleration of CKKS in Microsoft SEAL, section 3.2, over the tower
    if width <= leaf:
        return mul_schoolbook(a, b)
    half = width >> 1
    mask = (1 << half) - 1
    a0, a1 = a & mask, a >> half
    b0, b1 = b & mask, b >> half

    m0 = mul_karatsuba(a0, b0, leaf, half)
    m1 = mul_karatsuba(a1, b1, leaf, half)
    m2 = mul_karatsuba(a0 ^ a1, b0 ^ b1, leaf, half)

    lo = m0 ^ m1
    hi = m2 ^ m0 ^ m1 ^ times_x(m1, half)
    return lo | hi << half


# Fast product: the same recursion, unrolled per level on 8-bit leaf products and
# on tables of m1·X(k-1) for 8-bit and 16-bit m1. Every table is linear in its
# index, so it is filled from its values at single bits.
def _linear_table(bits, function):
    basis = [function(1 << i) for i in range(bits)]
    table = [0] * (1 << bits)
    for index in range(1, 1 << bits):
        low = index & -index
        table[index] = table[index ^ low] ^ basis[low.bit_length() - 1]
    return table


_LEAF = [product for a in range(256)
         for product in _linear_table(8, lambda b, a=a: mul_schoolbook(a, b))]
_TIMES_X8 = _linear_table(8, lambda b: times_variable(b, 2))
_TIMES_X16 = _linear_table(16, lambda b: times_variable(b, 3))


def _mul16(a, b):
    a0, a1 = a & 0xFF, a >> 8
    b0, b1 = b & 0xFF, b >> 8
    m1 = _LEAF[a1 << 8 | b1]
    lo = _LEAF[a0 << 8 | b0] ^ m1
    return lo | (_LEAF[(a0 ^ a1) << 8 | b0 ^ b1] ^ lo ^ _TIMES_X8[m1]) << 8


def _mul32(a, b):
    a0, a1 = a & 0xFFFF, a >> 16
    b0, b1 = b & 0xFFFF, b >> 16
    m1 = _mul16(a1, b1)
    lo = _mul16(a0, b0) ^ m1
    return lo | (_mul16(a0 ^ a1, b0 ^ b1) ^ lo ^ _TIMES_X16[m1]) << 16


def _times_x32(m):
    m0, m1 = m & 0xFFFF, m >> 16
    return m1 | (m0 ^ _TIMES_X16[m1]) << 16


def _mul64(a, b):
    a0, a1 = a & 0xFFFFFFFF, a >> 32
    b0, b1 = b & 0xFFFFFFFF, b >> 32
    m1 = _mul32(a1, b1)
    lo = _mul32(a0, b0) ^ m1
    return lo | (_mul32(a0 ^ a1, b0 ^ b1) ^ lo ^ _times_x32(m1)) << 32


def _times_x64(m):
    m0, m1 = m & 0xFFFFFFFF, m >> 32
    return m1 | (m0 ^ _times_x32(m1)) << 32


def mul(a, b):
    """Fast product, equal to mul_karatsuba(a, b, 8)."""
    a0, a1 = a & 0xFFFFFFFFFFFFFFFF, a >> 64
    b0, b1 = b & 0xFFFFFFFFFFFFFFFF, b >> 64
    m1 = _mul64(a1, b1)
    lo = _mul64(a0, b0) ^ m1
    return lo | (_mul64(a0 ^ a1, b0 ^ b1) ^ lo ^ _times_x64(m1)) << 64


def power(a, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = mul(result, a)
        a = mul(a, a)
        exponent >>= 1
    return result


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in T(7)")
    return power(a, (1 << WIDTH) - 2)
