#!/usr/bin/env python3
# =============================================================================
# xform_vectors.py : coefficient and residual vectors for xform_tb
# =============================================================================
#
# Writes three $readmemh files into the output folder:
#   blocks.hex    one word per block: phase, size, row ADST, column ADST,
#                 lossless, gap
#   coefs.hex     coefficient beats of every block in order, 8 x 16 bits
#   residuals.hex residual beats in pixel order, {last, 4 x 9 bits}
# The expected residuals come from the reference model (model/transform.py).
# Its inverse WHT is checked here against a second, direct implementation.

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
from model import transform  # noqa: E402

# Phases, as xform_tb runs them
LATENCY = 0      # 4x4 blocks on an idle engine
BEHIND = 1       # a larger block, then a 4x4 block once its residuals left
BLOCK32 = 2      # back-to-back inter 32x32 blocks
DEPENDENT = 3    # 4x4 blocks, two beats every 8 cycles
LUMA_CHROMA = 4  # Y 32x32, U 16x16, V 16x16 back to back
RANDOM = 5       # every size and type, stalls on both links
LIMITS = 6       # 4x4 blocks at the saturation and wrap limits, back to back

SIZES = (4, 8, 16, 32)


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def wht_1d(t, shift):
    a, c, d, b = (wrap16(v) >> shift for v in t)
    a = wrap16(a + c)
    d = wrap16(d - b)
    e = wrap16(a - d) >> 1
    b = wrap16(e - b)
    c = wrap16(e - c)
    a = wrap16(a - b)
    d = wrap16(d + c)
    return [a, b, c, d]


def wht_2d(coefs):
    rows = [wht_1d(coefs[4 * i:4 * i + 4], 2) for i in range(4)]
    columns = [wht_1d([rows[i][j] for i in range(4)], 0) for j in range(4)]
    return np.array([[columns[j][i] for j in range(4)] for i in range(4)], dtype=np.int64)


def lossless_coefficients(rnd, limit):
    # Coefficients of a lossless encoder for residuals up to limit
    residual = [rnd.randint(-limit, limit) for _ in range(16)]
    return [int(v) for v in 4 * transform.forward_wht_2d(residual).reshape(16)]


def coefficients(rnd, n, style):
    if style == "lossless":
        return lossless_coefficients(rnd, 300)
    if style == "full":
        c = [rnd.randint(-32768, 32767) for _ in range(n * n)]
    elif style == "extreme":
        c = [rnd.choice((-32768, 32767, 0, -1, 1, 32767, -32768)) for _ in range(n * n)]
    elif style == "dc":
        c = [0] * (n * n)
        c[0] = rnd.randint(-8192, 8191)
    else:
        # Dequantized coefficients of a coded block: few and mostly small
        c = [0] * (n * n)
        for _ in range(rnd.randint(1, max(2, n * n // 6))):
            c[rnd.randrange(n * n)] = int(rnd.gauss(0, 600))
        c = [max(-32768, min(32767, v)) for v in c]
    return c


def residual_beats(coefs, n, row_adst, col_adst, lossless):
    if lossless:
        res = transform.inverse_wht_2d(coefs)
        if not np.array_equal(res, wht_2d(coefs)):
            sys.exit("xform_vectors.py: inverse WHT of the model differs for %s" % coefs)
    else:
        res = transform.inverse_2d(coefs, n, row_adst, col_adst)
    res = np.clip(res, -256, 255)
    beats = []
    for col in range(n):
        for top in range(0, n, 4):
            word = 0
            for k in range(4):
                word |= (int(res[top + k, col]) & 0x1FF) << (9 * k)
            beats.append(word)
    beats[-1] |= 1 << 36
    return beats


def block(rnd, phase, n, row_adst, col_adst, style, gap=0, lossless=False, coefs=None):
    c = coefficients(rnd, n, style) if coefs is None else coefs
    beats = []
    for b in range(0, n * n, 8):
        word = 0
        for k in range(8):
            word |= (c[b + k] & 0xFFFF) << (16 * k)
        beats.append(word)
    size = SIZES.index(n)
    head = (phase | size << 4 | int(row_adst) << 8 | int(col_adst) << 9 | int(lossless) << 10
            | gap << 16)
    return head, beats, residual_beats(c, n, row_adst, col_adst, lossless)


def lossless_block(rnd, phase, style, gap=0):
    return block(rnd, phase, 4, False, False, style, gap, lossless=True)


def limit_blocks(rnd):
    # DCT and ADST blocks whose column values before Round2 land on each edge
    # of the residual range or in the window where x + 8 wraps, found by
    # search, then lossless blocks with residuals planted on the same edges
    # and blocks whose WHT wraps.
    out = []
    targets = [(32760, 32767), (4072, 4087), (4088, 4103), (-4104, -4089), (-4120, -4105)]
    for low, high in targets:
        for row_adst in (False, True):
            for col_adst in (False, True):
                for _ in range(200000):
                    c = coefficients(rnd, 4, rnd.choice(("full", "extreme", "mixed")))
                    rows = transform.inverse_rows(c, 4, row_adst)
                    columns = transform.inverse_columns(rows, 4, col_adst)
                    if ((columns >= low) & (columns <= high)).any():
                        out.append(block(rnd, LIMITS, 4, row_adst, col_adst, "", coefs=c))
                        break
                else:
                    sys.exit("xform_vectors.py: no 4x4 block found for %d to %d" % (low, high))
    edges = (-258, -257, -256, -255, 254, 255, 256, 257)
    for _ in range(8):
        residual = [rnd.choice(edges + (0, 1, -1)) for _ in range(16)]
        c = [int(v) for v in 4 * transform.forward_wht_2d(residual).reshape(16)]
        out.append(block(rnd, LIMITS, 4, False, False, "", lossless=True, coefs=c))
    # Blocks that give the column values before saturation new values of
    # their top byte. Every value must come up for DCT and ADST blocks. For
    # lossless blocks the search asks only for -12288 to 12287, since values
    # further out are rare from 16-bit coefficients.
    for lossless in (False, True):
        seen = set()
        need = set(range(256)) if not lossless else set(range(48)) | set(range(208, 256))
        for _ in range(4000):
            row_adst, col_adst = (False, False) if lossless else types(rnd, 4)
            c = coefficients(rnd, 4, rnd.choice(("full", "extreme")))
            if lossless:
                columns = transform.inverse_wht_2d(c)
            else:
                columns = transform.inverse_columns(transform.inverse_rows(c, 4, row_adst), 4,
                                                    col_adst) + 8
            top = set(int(v) & 0xFF for v in (columns.reshape(16) & 0xFFFF) >> 8)
            if top - seen:
                seen |= top
                out.append(block(rnd, LIMITS, 4, row_adst, col_adst, "", lossless=lossless,
                                 coefs=c))
        if need - seen:
            sys.exit("xform_vectors.py: top bytes %s of %s 4x4 columns not reached" % (
                sorted(need - seen), "lossless" if lossless else "DCT and ADST"))
    return out


def types(rnd, n):
    if n == 32:
        return False, False
    return rnd.random() < 0.5, rnd.random() < 0.5


def plan(rnd, blocks):
    out = []
    # Latency on an idle engine, every type
    for r in (False, True):
        for c in (False, True):
            out.append(block(rnd, LATENCY, 4, r, c, "mixed"))
    out.append(lossless_block(rnd, LATENCY, "lossless"))
    out.append(lossless_block(rnd, LATENCY, "full"))
    # A 4x4 block right behind each larger size
    for n in (8, 16, 32):
        out.append(block(rnd, BEHIND, n, *types(rnd, n), "mixed"))
        out.append(block(rnd, BEHIND, 4, True, True, "mixed"))
    # Back-to-back 32x32
    for _ in range(10):
        out.append(block(rnd, BLOCK32, 32, False, False, "mixed"))
    # Dependent 4x4 blocks
    for k in range(16):
        if k % 3 == 1:
            out.append(lossless_block(rnd, DEPENDENT, "lossless"))
        else:
            out.append(block(rnd, DEPENDENT, 4, *types(rnd, 4), "mixed"))
    # Luma and chroma of four superblocks
    for _ in range(4):
        out.append(block(rnd, LUMA_CHROMA, 32, False, False, "mixed"))
        out.append(block(rnd, LUMA_CHROMA, 16, False, False, "mixed"))
        out.append(block(rnd, LUMA_CHROMA, 16, False, False, "mixed"))
    # Residuals at the limits
    out.extend(limit_blocks(rnd))
    # Everything, with stalls
    for _ in range(blocks):
        n = rnd.choice((4, 4, 4, 8, 8, 16, 16, 32))
        gap = rnd.choice((0, 0, 0, 1, 5))
        if n == 4 and rnd.random() < 0.4:
            style = rnd.choice(("lossless", "lossless", "full", "extreme", "dc"))
            out.append(lossless_block(rnd, RANDOM, style, gap))
        else:
            style = rnd.choice(("mixed", "mixed", "full", "extreme", "dc"))
            out.append(block(rnd, RANDOM, n, *types(rnd, n), style, gap=gap))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=120)
    args = parser.parse_args()

    rnd = random.Random(args.seed)
    blocks = plan(rnd, args.blocks)
    os.makedirs(args.out, exist_ok=True)
    header = "// generated by tb/unit/xform_vectors.py, seed %d\n" % args.seed
    with open(os.path.join(args.out, "blocks.hex"), "w") as f:
        f.write(header)
        f.write("%016x\n" % len(blocks))
        for head, _, _ in blocks:
            f.write("%016x\n" % head)
    with open(os.path.join(args.out, "coefs.hex"), "w") as f:
        f.write(header)
        for _, beats, _ in blocks:
            for word in beats:
                f.write("%032x\n" % word)
    with open(os.path.join(args.out, "residuals.hex"), "w") as f:
        f.write(header)
        for _, _, beats in blocks:
            for word in beats:
                f.write("%010x\n" % word)
    print("%d blocks (%d lossless), %d coefficient beats, %d residual beats" % (
        len(blocks), sum((h >> 10) & 1 for h, _, _ in blocks),
        sum(len(b) for _, b, _ in blocks), sum(len(r) for _, _, r in blocks)))


if __name__ == "__main__":
    main()
