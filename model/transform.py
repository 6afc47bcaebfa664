# =============================================================================
# transform.py : VP9 inverse DCT, ADST and WHT, bit-exact
# =============================================================================
#
# Follows the *VP9 Bitstream and Decoding Process Specification*, sections
# 8.7.1 and 8.7.2. Every function takes Python integers or numpy int64
# arrays alike, so that one call transforms all rows of a block.

import numpy as np

COS64_LOOKUP = (
    16384, 16364, 16305, 16207, 16069, 15893, 15679, 15426,
    15137, 14811, 14449, 14053, 13623, 13160, 12665, 12140,
    11585, 11003, 10394, 9760, 9102, 8423, 7723, 7005,
    6270, 5520, 4756, 3981, 3196, 2404, 1606, 804,
    0,
)

SINPI_1_9 = 5283
SINPI_2_9 = 9929
SINPI_3_9 = 13377
SINPI_4_9 = 15212

POINTS = (4, 8, 16, 32)
FINAL_SHIFT = {4: 4, 8: 5, 16: 6, 32: 6}


# -----------------------------------------------------------------------------
# Arithmetic primitives
# -----------------------------------------------------------------------------

def round2(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def cos64(angle):
    angle2 = angle & 127
    if angle2 <= 32:
        return COS64_LOOKUP[angle2]
    if angle2 <= 64:
        return -COS64_LOOKUP[64 - angle2]
    if angle2 <= 96:
        return -COS64_LOOKUP[angle2 - 64]
    return COS64_LOOKUP[128 - angle2]


def sin64(angle):
    return cos64(angle - 32)


def rotate_full(a, b, angle):
    x = a * cos64(angle) - b * sin64(angle)
    y = a * sin64(angle) + b * cos64(angle)
    return x, y


def rotate(a, b, angle):
    x, y = rotate_full(a, b, angle)
    return wrap16(round2(x, 14)), wrap16(round2(y, 14))


def round_sum(p, q):
    return wrap16(round2(p + q, 14))


def round_difference(p, q):
    return wrap16(round2(p - q, 14))


def add(a, b):
    return wrap16(a + b)


def sub(a, b):
    return wrap16(a - b)


def neg(a):
    return wrap16(-a)


# -----------------------------------------------------------------------------
# Inverse DCT
# -----------------------------------------------------------------------------

def idct4(v):
    s1, s0 = rotate(v[0], v[2], 16)
    s2, s3 = rotate(v[1], v[3], 24)
    return [add(s0, s3), add(s1, s2), sub(s1, s2), sub(s0, s3)]


def idct8_odd(c):
    in1, in3, in5, in7 = c

    s4, s7 = rotate(in1, in7, 28)
    s5, s6 = rotate(in5, in3, 12)

    t4 = add(s4, s5)
    t5 = sub(s4, s5)
    t6 = sub(s7, s6)
    t7 = add(s6, s7)

    u5, u6 = rotate(t6, t5, 16)
    return [t7, u6, u5, t4]


def idct16_odd(c):
    in1, in3, in5, in7, in9, in11, in13, in15 = c

    s8, s15 = rotate(in1, in15, 30)
    s9, s14 = rotate(in9, in7, 14)
    s10, s13 = rotate(in5, in11, 22)
    s11, s12 = rotate(in13, in3, 6)

    t8 = add(s8, s9)
    t9 = sub(s8, s9)
    t10 = sub(s11, s10)
    t11 = add(s10, s11)
    t12 = add(s12, s13)
    t13 = sub(s12, s13)
    t14 = sub(s15, s14)
    t15 = add(s14, s15)

    u9, u14 = rotate(t14, t9, 24)
    u10, u13 = rotate(t13, t10, 56)

    v8 = add(t8, t11)
    v9 = add(u9, u10)
    v10 = sub(u9, u10)
    v11 = sub(t8, t11)
    v12 = sub(t15, t12)
    v13 = sub(u14, u13)
    v14 = add(u13, u14)
    v15 = add(t12, t15)

    w10, w13 = rotate(v13, v10, 16)
    w11, w12 = rotate(v12, v11, 16)
    return [v15, v14, w13, w12, w11, w10, v9, v8]


def idct32_odd(c):
    (in1, in3, in5, in7, in9, in11, in13, in15,
     in17, in19, in21, in23, in25, in27, in29, in31) = c

    s16, s31 = rotate(in1, in31, 31)
    s17, s30 = rotate(in17, in15, 15)
    s18, s29 = rotate(in9, in23, 23)
    s19, s28 = rotate(in25, in7, 7)
    s20, s27 = rotate(in5, in27, 27)
    s21, s26 = rotate(in21, in11, 11)
    s22, s25 = rotate(in13, in19, 19)
    s23, s24 = rotate(in29, in3, 3)

    t16 = add(s16, s17)
    t17 = sub(s16, s17)
    t18 = sub(s19, s18)
    t19 = add(s18, s19)
    t20 = add(s20, s21)
    t21 = sub(s20, s21)
    t22 = sub(s23, s22)
    t23 = add(s22, s23)
    t24 = add(s24, s25)
    t25 = sub(s24, s25)
    t26 = sub(s27, s26)
    t27 = add(s26, s27)
    t28 = add(s28, s29)
    t29 = sub(s28, s29)
    t30 = sub(s31, s30)
    t31 = add(s30, s31)

    u17, u30 = rotate(t30, t17, 28)
    u18, u29 = rotate(t29, t18, 60)
    u21, u26 = rotate(t26, t21, 12)
    u22, u25 = rotate(t25, t22, 44)

    v16 = add(t16, t19)
    v17 = add(u17, u18)
    v18 = sub(u17, u18)
    v19 = sub(t16, t19)
    v20 = sub(t23, t20)
    v21 = sub(u22, u21)
    v22 = add(u21, u22)
    v23 = add(t20, t23)
    v24 = add(t24, t27)
    v25 = add(u25, u26)
    v26 = sub(u25, u26)
    v27 = sub(t24, t27)
    v28 = sub(t31, t28)
    v29 = sub(u30, u29)
    v30 = add(u29, u30)
    v31 = add(t28, t31)

    w18, w29 = rotate(v29, v18, 24)
    w19, w28 = rotate(v28, v19, 24)
    w20, w27 = rotate(v27, v20, 56)
    w21, w26 = rotate(v26, v21, 56)

    x16 = add(v16, v23)
    x17 = add(v17, v22)
    x18 = add(w18, w21)
    x19 = add(w19, w20)
    x20 = sub(w19, w20)
    x21 = sub(w18, w21)
    x22 = sub(v17, v22)
    x23 = sub(v16, v23)
    x24 = sub(v31, v24)
    x25 = sub(v30, v25)
    x26 = sub(w29, w26)
    x27 = sub(w28, w27)
    x28 = add(w27, w28)
    x29 = add(w26, w29)
    x30 = add(v25, v30)
    x31 = add(v24, v31)

    y20, y27 = rotate(x27, x20, 16)
    y21, y26 = rotate(x26, x21, 16)
    y22, y25 = rotate(x25, x22, 16)
    y23, y24 = rotate(x24, x23, 16)
    return [x31, x30, x29, x28, y27, y26, y25, y24,
            y23, y22, y21, y20, x19, x18, x17, x16]


ODD_HALF = {8: idct8_odd, 16: idct16_odd, 32: idct32_odd}


def idct(v):
    # An N-point inverse DCT is the N/2-point one on the even coefficients
    # joined to an odd half by one final stage of butterflies.
    n = len(v)
    if n == 4:
        return idct4(v)
    even = idct(v[0::2])
    odd = ODD_HALF[n](v[1::2])
    head = [add(even[i], odd[i]) for i in range(n // 2)]
    tail = [sub(even[i], odd[i]) for i in reversed(range(n // 2))]
    return head + tail


# -----------------------------------------------------------------------------
# Inverse ADST
# -----------------------------------------------------------------------------

def iadst4(v):
    x0, x1, x2, x3 = v

    s0 = SINPI_1_9 * x0 + SINPI_4_9 * x2 + SINPI_2_9 * x3
    s1 = SINPI_2_9 * x0 - SINPI_1_9 * x2 - SINPI_4_9 * x3
    s2 = SINPI_3_9 * x1

    # The input sum is a stored value, so it wraps like any other.
    s3 = SINPI_3_9 * wrap16(x0 - x2 + x3)

    return [
        wrap16(round2(s0 + s2, 14)),
        wrap16(round2(s1 + s2, 14)),
        wrap16(round2(s3, 14)),
        wrap16(round2(s0 + s1 - s2, 14)),
    ]


def adst_input_order(v):
    n = len(v)
    return [v[n - 1 - i] if i % 2 == 0 else v[i - 1] for i in range(n)]


def iadst8(v):
    # The two products that meet in each add or subtract are summed exactly
    # and only the sum is rounded (rotate_full, then round_sum).
    x = adst_input_order(v)

    # stage 1
    p1, p0 = rotate_full(x[0], x[1], 30)
    p3, p2 = rotate_full(x[2], x[3], 22)
    p5, p4 = rotate_full(x[4], x[5], 14)
    p7, p6 = rotate_full(x[6], x[7], 6)
    a0 = round_sum(p0, p4)
    a1 = round_sum(p1, p5)
    a2 = round_sum(p2, p6)
    a3 = round_sum(p3, p7)
    a4 = round_difference(p0, p4)
    a5 = round_difference(p1, p5)
    a6 = round_difference(p2, p6)
    a7 = round_difference(p3, p7)

    # stage 2
    q5, q4 = rotate_full(a4, a5, 24)
    q6, q7 = rotate_full(a7, a6, 8)
    b0 = add(a0, a2)
    b1 = add(a1, a3)
    b2 = sub(a0, a2)
    b3 = sub(a1, a3)
    b4 = round_sum(q4, q6)
    b5 = round_sum(q5, q7)
    b6 = round_difference(q4, q6)
    b7 = round_difference(q5, q7)

    # stage 3
    c3, c2 = rotate(b2, b3, 16)
    c7, c6 = rotate(b6, b7, 16)

    return [b0, neg(b4), c6, neg(c2), c3, neg(c7), b5, neg(b1)]


def iadst16(v):
    x = adst_input_order(v)

    # stage 1
    p = [0] * 16
    for k in range(8):
        p[2 * k + 1], p[2 * k] = rotate_full(x[2 * k], x[2 * k + 1], 31 - 4 * k)
    a = [round_sum(p[k], p[k + 8]) for k in range(8)]
    a += [round_difference(p[k], p[k + 8]) for k in range(8)]

    # stage 2
    q9, q8 = rotate_full(a[8], a[9], 28)
    q11, q10 = rotate_full(a[10], a[11], 12)
    q12, q13 = rotate_full(a[13], a[12], 4)
    q14, q15 = rotate_full(a[15], a[14], 20)
    b = [add(a[k], a[k + 4]) for k in range(4)]
    b += [sub(a[k], a[k + 4]) for k in range(4)]
    b += [round_sum(q8, q12), round_sum(q9, q13),
          round_sum(q10, q14), round_sum(q11, q15)]
    b += [round_difference(q8, q12), round_difference(q9, q13),
          round_difference(q10, q14), round_difference(q11, q15)]

    # stage 3
    r5, r4 = rotate_full(b[4], b[5], 24)
    r6, r7 = rotate_full(b[7], b[6], 8)
    r13, r12 = rotate_full(b[12], b[13], 24)
    r14, r15 = rotate_full(b[15], b[14], 8)
    c0 = add(b[0], b[2])
    c1 = add(b[1], b[3])
    c2 = sub(b[0], b[2])
    c3 = sub(b[1], b[3])
    c4 = round_sum(r4, r6)
    c5 = round_sum(r5, r7)
    c6 = round_difference(r4, r6)
    c7 = round_difference(r5, r7)
    c8 = add(b[8], b[10])
    c9 = add(b[9], b[11])
    c10 = sub(b[8], b[10])
    c11 = sub(b[9], b[11])
    c12 = round_sum(r12, r14)
    c13 = round_sum(r13, r15)
    c14 = round_difference(r12, r14)
    c15 = round_difference(r13, r15)

    # stage 4
    d2, d3 = rotate(c2, c3, 48)
    d7, d6 = rotate(c7, c6, 16)
    d11, d10 = rotate(c11, c10, 16)
    d14, d15 = rotate(c14, c15, 48)

    return [c0, neg(c8), c12, neg(c4), d6, d14, d10, d2,
            d3, d11, d15, d7, c5, neg(c13), c9, neg(c1)]


ADST = {4: iadst4, 8: iadst8, 16: iadst16}


# -----------------------------------------------------------------------------
# Walsh-Hadamard transform of lossless frames
# -----------------------------------------------------------------------------

WHT_ROW_SHIFT = 2


def iwht4(v, shift):
    a, c, d, b = (value >> shift for value in v)
    a = add(a, c)
    d = sub(d, b)
    e = sub(a, d) >> 1
    b = sub(e, b)
    c = sub(e, c)
    a = sub(a, b)
    d = add(d, c)
    return [a, b, c, d]


def fwht4(v):
    # The encoder's side (libvpx vp9_fwht4x4 without its factor of 4). The
    # inputs are residuals, so nothing here can leave 16 bits.
    a, b, c, d = v
    a = a + b
    d = d - c
    e = (a - d) >> 1
    b = e - b
    c = e - c
    a = a - c
    d = d + b
    return [a, c, d, b]


def inverse_wht_2d(coefs):
    """Residual of one lossless 4x4 block, coefs in raster order."""
    # The column outputs are the residual. There is no final Round2.
    block = np.asarray(coefs, dtype=np.int64).reshape(4, 4)
    rows = np.stack(iwht4([block[:, k] for k in range(4)], WHT_ROW_SHIFT), axis=1)
    return np.stack(iwht4([rows[k, :] for k in range(4)], 0), axis=0)


def forward_wht_2d(residual):
    """Columns, then rows. Four times the result gives the coefficients."""
    block = np.asarray(residual, dtype=np.int64).reshape(4, 4)
    columns = np.stack(fwht4([block[k, :] for k in range(4)]), axis=0)
    return np.stack(fwht4([columns[:, k] for k in range(4)]), axis=1)


# -----------------------------------------------------------------------------
# Public interface
# -----------------------------------------------------------------------------

def inverse_1d(kind, n, values):
    """One n-point inverse transform of kind 'dct' or 'adst'."""
    if n not in POINTS or len(values) != n:
        raise ValueError(f"bad transform length {n}")
    if kind == "dct":
        return idct(list(values))
    if kind == "adst" and n in ADST:
        return ADST[n](list(values))
    raise ValueError(f"no {kind} of {n} points")


def _pass(block, n, use_adst):
    # Transform every row of block at once, one numpy vector per position.
    kind = "adst" if use_adst else "dct"
    columns = [block[:, k] for k in range(n)]
    result = inverse_1d(kind, n, columns)
    return np.stack(result, axis=1)


def inverse_rows(coefs, size, row_adst):
    """Row pass: the 16-bit intermediates, rows of the result in raster order."""
    block = np.asarray(coefs, dtype=np.int64).reshape(size, size)
    return _pass(block, size, row_adst)


def inverse_columns(intermediate, size, col_adst):
    """Column pass on row-pass results, before the final rounding."""
    block = np.asarray(intermediate, dtype=np.int64).reshape(size, size)
    return _pass(block.T, size, col_adst).T


def inverse_2d(coefs, size, row_adst, col_adst):
    """Residual of one size x size transform block, coefs in raster order."""
    if size == 32 and (row_adst or col_adst):
        raise ValueError("32x32 transforms are DCT only")
    rows = inverse_rows(coefs, size, row_adst)
    columns = inverse_columns(rows, size, col_adst)
    return round2(columns, FINAL_SHIFT[size])
