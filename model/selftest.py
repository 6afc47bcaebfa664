# =============================================================================
# selftest.py : hand-derived checks of the reference model
# =============================================================================
#
# Run as: python3 -m model.selftest
# Every expected figure below is worked out by hand from the formulas of the
# *VP9 Bitstream and Decoding Process Specification*, sections 8.5.1 and 8.7,
# or from the rules of the vp9_ipr interface document.

import random
import sys
import traceback

import numpy as np

from . import commands, core, encoder, intra, transform
from .commands import Block


def expect(actual, wanted, what):
    if isinstance(actual, np.ndarray):
        actual = actual.tolist()
    if actual != wanted:
        raise AssertionError(f"{what}: got {actual}, expected {wanted}")


# -----------------------------------------------------------------------------
# Transforms
# -----------------------------------------------------------------------------

def check_round2():
    expect(transform.round2(28818, 14), 2, "Round2(28818, 14)")
    expect(transform.round2(-8193, 14), -1, "Round2(-8193, 14)")
    expect(transform.round2(-8192, 14), 0, "Round2(-8192, 14)")
    expect(transform.wrap16(46339), -19197, "wrap of 46339")


def check_adst8_full_precision_sum():
    # x1 = input[0] = 5 meets cos64(30) = 1606, x4 = input[3] = 2 meets
    # sin64(14) = 10394. 8030 + 20788 = 28818, Round2 gives 2. Rounding each
    # product first would give 0 + 1 = 1.
    expect(transform.round_sum(5 * 1606, 2 * 10394), 2, "first ADST8 sum")
    # The rest of the network by hand: stage 1 gives a = (2, -3, 0, 0, -1, -7,
    # 0, 0), stage 2 b = (2, -3, 2, -3, -4, 6, -4, 6), stage 3 rotates (b2, b3)
    # to (-1, 4) and (b6, b7) to (1, -7).
    expect(transform.inverse_1d("adst", 8, [5, 0, 0, 2, 0, 0, 0, 0]),
           [2, 4, 1, 1, 4, 7, 6, 3], "ADST8 of (5, 0, 0, 2, 0, 0, 0, 0)")


def check_dct4_wrap():
    # (32767 + 32767) * 11585 = 759211390, Round2 by 14 is 46339, which
    # wraps to -19197. The odd half is zero.
    expect(transform.inverse_1d("dct", 4, [32767, 0, 32767, 0]),
           [-19197, 0, 0, -19197], "DCT4 of (32767, 0, 32767, 0)")


def check_dc_only():
    # Row pass: Round2(1024 * 11585, 14) = 724 across row 0. Column pass:
    # Round2(724 * 11585, 14) = 512 everywhere. Final shift 4, 5, 6, 6.
    for size, value in ((4, 32), (8, 16), (16, 8), (32, 8)):
        coefs = np.zeros((size, size), dtype=np.int64)
        coefs[0, 0] = 1024
        rows = transform.inverse_rows(coefs, size, False)
        expect(rows[0].tolist(), [724] * size, f"{size}x{size} DC row pass")
        residual = transform.inverse_2d(coefs, size, False, False)
        expect(residual, [[value] * size] * size, f"{size}x{size} DC residual")


def check_constants():
    # cos64 is round(16384 * cos(angle * pi / 64)) (note in section 8.7.1).
    for angle in range(33):
        wanted = round(16384 * np.cos(angle * np.pi / 64))
        expect(transform.cos64(angle), wanted, f"cos64({angle})")
    expect(transform.sin64(14), 10394, "sin64(14)")
    # An impulse of 16384 scales each sine constant by exactly 2^14:
    # Round2(16384 * SINPI_k_9, 14) returns the constant, and output 3 is
    # SINPI_1_9 + SINPI_2_9 = 15212 = SINPI_4_9.
    expect(transform.inverse_1d("adst", 4, [16384, 0, 0, 0]),
           [5283, 9929, 13377, 15212], "ADST4 impulse")
    expect(transform.inverse_1d("adst", 4, [0, 16384, 0, 0]),
           [13377, 13377, 0, -13377], "ADST4 second impulse")


def check_dct_against_cosines():
    # Structural guard: every DCT basis vector within 0.002 of the real one.
    for size in transform.POINTS:
        for k in range(size):
            impulse = [0] * size
            impulse[k] = 4096
            actual = np.array(transform.inverse_1d("dct", size, impulse)) / 4096
            scale = np.sqrt(0.5) if k == 0 else 1.0
            ideal = scale * np.cos(np.pi * (2 * np.arange(size) + 1) * k / (2 * size))
            error = float(np.abs(actual - ideal).max())
            if error > 0.002:
                raise AssertionError(f"DCT{size} basis {k} off by {error:.4f}")


def check_adst_orthogonal():
    for size in (4, 8, 16):
        basis = np.array([transform.inverse_1d("adst", size,
                                               [4096 if j == k else 0 for j in range(size)])
                          for k in range(size)]) / 4096
        gram = basis @ basis.T
        error = float(np.abs(gram - np.eye(size) * size / 2).max())
        if error > 0.02:
            raise AssertionError(f"ADST{size} not orthogonal, off by {error:.4f}")


def check_wht_vectors():
    # Shift 2: (16, 2, -3, 1), a = 18, d = -4, e = 11, b = 10, c = 9, a = 8,
    # d = 5.
    expect(transform.iwht4([64, 8, -12, 4], 2), [8, 10, 9, 5], "WHT of (64, 8, -12, 4)")
    # e = 3 >> 1 = 1, but -3 >> 1 = -2 and -5 >> 2 = -2: shifts round down.
    expect(transform.iwht4([3, 0, 0, 0], 0), [2, 1, 1, 1], "WHT of (3, 0, 0, 0)")
    expect(transform.iwht4([-3, 0, 0, 0], 0), [-1, -2, -2, -2], "WHT of (-3, 0, 0, 0)")
    expect(transform.iwht4([-5, 0, 0, 0], 2), [-1, -1, -1, -1], "WHT of (-5, 0, 0, 0) >> 2")
    # a + c = 65534 wraps to -2, then e = -1, b = -1, c = -32768, a = -1,
    # d = -32768.
    expect(transform.iwht4([32767, 32767, 0, 0], 0), [-1, -1, -32768, -32768],
           "WHT of (32767, 32767, 0, 0)")
    # The wrap ahead of the shift is the one that shows at the outputs:
    # a - d = 65535 wraps to -1, so e = b = c = -1, a = 32768 wraps to
    # -32768 and d = -32769 to 32767.
    expect(transform.iwht4([32767, 0, -32768, 0], 0), [-32768, -1, -1, 32767],
           "WHT of (32767, 0, -32768, 0)")


def check_wht_2d():
    # DC 64: row 0 gives (8, 8, 8, 8), every column (4, 4, 4, 4), with no
    # final shift. DC 12: row 0 gives (2, 1, 1, 1), as in check_wht_vectors,
    # then column 0 (1, 1, 1, 1) and the others (1, 0, 0, 0).
    coefs = np.zeros((4, 4), dtype=np.int64)
    coefs[0, 0] = 64
    expect(transform.inverse_wht_2d(coefs), [[4] * 4] * 4, "WHT block of DC 64")
    coefs[0, 0] = 12
    expect(transform.inverse_wht_2d(coefs), [[1, 1, 1, 1]] + [[1, 0, 0, 0]] * 3,
           "WHT block of DC 12")


def check_wht_round_trip():
    # Four times the forward transform is the dequantized coefficient at
    # qindex 0, and the inverse must give the residual back exactly.
    rng = random.Random(4)
    residuals = [np.full((4, 4), 255), np.full((4, 4), -255),
                 255 * (1 - 2 * (np.indices((4, 4)).sum(axis=0) % 2))]
    residuals += [np.array([[rng.randint(-255, 255) for _ in range(4)] for _ in range(4)])
                  for _ in range(5000)]
    for residual in residuals:
        coefs = encoder.LOSSLESS_STEP * transform.forward_wht_2d(residual)
        expect(transform.inverse_wht_2d(coefs), residual.tolist(),
               f"WHT round trip of {residual.tolist()}")


# -----------------------------------------------------------------------------
# Intra prediction
# -----------------------------------------------------------------------------

def _corner_prediction(mode, have_above, have_left):
    plane = np.full((8, 8), 200, dtype=np.int64)
    x = 4 if have_left else 0
    y = 4 if have_above else 0
    above, left, corner = intra.edges(plane, x, y, 4, have_above, have_left,
                                      False, 7, 7)
    return intra.predict(mode, 4, above, left, corner, have_above, have_left)


def check_missing_edges():
    four = lambda value: [[value] * 4] * 4
    expect(_corner_prediction(intra.V, False, False), four(127), "V, no above")
    expect(_corner_prediction(intra.H, False, False), four(129), "H, no left")
    expect(_corner_prediction(intra.DC, False, False), four(128), "DC, no edges")
    expect(_corner_prediction(intra.D45, False, True), four(127), "D45, no above")
    # TM with no edges: 129 + 127 - 127. With only the above row, the corner
    # is 129 as well as the left column, so the above row comes through.
    expect(_corner_prediction(intra.TM, False, False), four(129), "TM, no edges")
    expect(_corner_prediction(intra.TM, True, False), four(200), "TM, above only")
    # TM with only the left column: corner 127, so 200 + 127 - 127.
    expect(_corner_prediction(intra.TM, False, True), four(200), "TM, left only")
    # D135 with only the above row: left and corner 129, above 200.
    # Row 0: (129 + 2*129 + 200 + 2) >> 2 = 147, then (129 + 400 + 200 + 2)
    # >> 2 = 182 and 200.
    expect(_corner_prediction(intra.D135, True, False)[0].tolist(),
           [147, 182, 200, 200], "D135 row 0, above only")


def check_above_right():
    plane = np.full((8, 16), -1, dtype=np.int64)
    plane[3, :] = np.arange(16) * 10
    above, _, _ = intra.edges(plane, 4, 4, 4, True, False, True, 15, 7)
    expect(above, [40, 50, 60, 70, 80, 90, 100, 110], "real above-right")
    above, _, _ = intra.edges(plane, 4, 4, 4, True, False, False, 15, 7)
    expect(above, [40, 50, 60, 70, 70, 70, 70, 70], "extended above-right")
    above, _, _ = intra.edges(plane, 4, 4, 4, True, False, True, 9, 7)
    expect(above, [40, 50, 60, 70, 80, 90, 90, 90], "above-right clamped to maxX")


# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------

def _dc_coefs(value):
    def coefs(block):
        result = np.zeros((block.size, block.size), dtype=np.int64)
        result[0, 0] = value if block.plane == 0 else 0
        return result
    return coefs


def _one_block_frame(block, width=8, height=8):
    return encoder.Frame(width, height, 3,
                         [encoder.TileStart(0, 1, 0, 1), block])


def check_stream_dc_block():
    # 8x8 DC block at the frame corner: prediction 128, residual 16 in luma.
    frame = _one_block_frame(Block(bsize=3, tx_size=1, coefs=_dc_coefs(1024)))
    beats = encoder.encode([frame])
    expect(len(beats.coef), 3 + 8 + 2 + 2, "coefficient beats")
    result = core.run(beats)
    expect(result.errors, 0, "ERROR")
    expect(len(result.pixels), 16 + 4 + 4, "pixel beats")
    expect(result.pixels[0].data, 0x90909090, "first luma beat")
    expect(result.pixels[16].data, 0x80808080, "first U beat")
    expect([p.last for p in result.pixels].count(True), 3, "last flags")


def check_tile_left_edge():
    # Second tile's first block in H mode reads 129 although pixels lie left.
    left = Block(bsize=12, skip=True, y_mode=intra.V, uv_mode=intra.V, tx_size=3)
    right = Block(bsize=12, skip=True, y_mode=intra.H, uv_mode=intra.H, tx_size=3)
    frame = encoder.Frame(128, 64, 0, [encoder.TileStart(0, 1, 0, 1), left,
                                       encoder.TileStart(1, 2, 0, 1), right])
    result = core.run(encoder.encode([frame]))
    second = [p for p in result.pixels if p.plane == 0 and p.x >= 64]
    expect({p.data for p in second}, {0x81818181}, "tile left edge pixels")


def check_beat_count_errors():
    # The missing beat is taken as zero and the surplus beat is dropped, so
    # the pixels match the correct stream, whose last luma beat is zero.
    def frame(beat_error):
        first = Block(bsize=3, tx_size=1, coefs=_dc_coefs(1024), beat_error=beat_error)
        frame = _one_block_frame(first, width=16)
        frame.items.append(Block(bsize=3, skip=True))
        return frame
    reference = core.run(encoder.encode([frame(0)]))
    for beat_error in (-1, 1):
        result = core.run(encoder.encode([frame(beat_error)]))
        expect(result.errors, commands.BEAT_COUNT, "ERROR after a count error")
        expect([p.word() for p in result.pixels],
               [p.word() for p in reference.pixels], "pixels after a count error")


def check_rejected_frame():
    bad = encoder.Frame(4097, 8, 5, [encoder.TileStart(0, 1, 0, 1),
                                     Block(bsize=3, inter=True, skip=True,
                                           prediction=lambda b: np.zeros((b.size, b.size)))])
    good = _one_block_frame(Block(bsize=3, skip=True))
    good.number = 6
    result = core.run(encoder.encode([bad, good]))
    expect(result.errors, commands.FRAME_SIZE, "ERROR after width 4097")
    expect(len(result.pixels), 16 + 4 + 4, "pixel beats of the good frame")


def check_stream_lossless():
    # 8x8 DC block at the frame corner with tx_size 3, which is ignored:
    # four luma and two chroma 4x4 blocks, each with residual 10 * row - column
    # on a prediction of 128. Column 0 is 128, 138, 148 and 158.
    ramp = np.array([[10 * row - column for column in range(4)] for row in range(4)])
    block = Block(bsize=3, tx_size=3, coefs=encoder.lossless_coefs(lambda t: ramp))
    frame = _one_block_frame(block)
    frame.lossless = True
    beats = encoder.encode([frame])
    expect(beats.coef[0][1] >> 40, 1, "lossless bit")
    expect(len(beats.coef), 3 + 6 * 2, "coefficient beats")
    result = core.run(beats)
    expect(result.errors, 0, "ERROR")
    expect(len(result.pixels), 6 * 4, "pixel beats")
    expect(result.pixels[0].data, 0x9E948A80, "first luma beat")
    expect(result.pixels[3].data, 0x9B91877D, "last beat of the first 4x4")
    expect([p.last for p in result.pixels].count(True), 6, "last flags")


def _inter_frame(number, value, lose=False):
    block = Block(bsize=3, inter=True, skip=True,
                  prediction=lambda t: np.full((t.size, t.size), value))
    frame = _one_block_frame(block)
    frame.number = number
    frame.lose_inter_first = lose
    return frame


def check_inter_frame():
    # Frame 4 loses its inter_first beat, so its 23 other beats count as
    # frame 3's and are dropped. Frame 5's first beat then heads the stream,
    # and frame 4 is predicted from 128.
    frames = [_inter_frame(3, 50), _inter_frame(4, 60, lose=True), _inter_frame(5, 70)]
    beats = encoder.encode(frames)
    expect(len(beats.inter), 3 * 24 - 1, "inter beats")
    result = core.run(beats)
    expect(result.errors, commands.INTER_FRAME, "ERROR")
    expect([p.data for p in result.pixels],
           [0x32323232] * 24 + [0x80808080] * 24 + [0x46464646] * 24, "pixels")


def check_rejected_frame_inter():
    # Frame 2 (width 4097) is rejected with its 24 inter beats of 40 in the
    # stream. After 9 or 15 frames without inter blocks, the frame of 50
    # (number 12 or 2) still takes its own beats, not frame 2's, and only
    # FRAME_SIZE is set.
    for between in (9, 15):
        rejected = _inter_frame(2, 40)
        rejected.width = 4097
        frames = [rejected]
        for offset in range(1, between + 1):
            frame = _one_block_frame(Block(bsize=3, skip=True))
            frame.number = (2 + offset) % 16
            frames.append(frame)
        frames.append(_inter_frame((3 + between) % 16, 50))
        beats = encoder.encode(frames)
        expect(len(beats.inter), 2 * 24, "inter beats")
        result = core.run(beats)
        expect(result.errors, commands.FRAME_SIZE, "ERROR")
        expect([p.data for p in result.pixels[-24:]], [0x32323232] * 24, "pixels of the last frame")


def check_surplus_inter():
    # Frame 6 sends 7 surplus beats of 90 after its own 24. With 9 or 15
    # frames without inter blocks after it, the frame of 50 (number 0 or 6)
    # takes its own beats, not the surplus, and no error bit is set.
    for between in (9, 15):
        surplus = _inter_frame(6, 40)
        surplus.surplus_inter = [0x5A5A5A5A] * 7
        frames = [surplus]
        for offset in range(1, between + 1):
            frame = _one_block_frame(Block(bsize=3, skip=True))
            frame.number = (6 + offset) % 16
            frames.append(frame)
        frames.append(_inter_frame((7 + between) % 16, 50))
        beats = encoder.encode(frames)
        expect(len(beats.inter), 2 * 24 + 7, "inter beats")
        result = core.run(beats)
        expect(result.errors, 0, "ERROR")
        expect([p.data for p in result.pixels[-24:]], [0x32323232] * 24, "pixels of the last frame")


CHECKS = [
    check_round2,
    check_adst8_full_precision_sum,
    check_dct4_wrap,
    check_dc_only,
    check_constants,
    check_dct_against_cosines,
    check_adst_orthogonal,
    check_wht_vectors,
    check_wht_2d,
    check_wht_round_trip,
    check_missing_edges,
    check_above_right,
    check_stream_dc_block,
    check_tile_left_edge,
    check_beat_count_errors,
    check_rejected_frame,
    check_stream_lossless,
    check_inter_frame,
    check_rejected_frame_inter,
    check_surplus_inter,
]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
        except Exception:
            failed += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc(limit=2)
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
