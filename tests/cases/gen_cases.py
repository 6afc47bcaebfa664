#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : writes the vp9_ipr test case folders
# =============================================================================
#
# Run from anywhere: python3 tests/cases/gen_cases.py [case ...]
# Every case has its own fixed seed, so the folders are reproducible.

import itertools
import random
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1]))

from model import casefile, commands, core, encoder, intra, layout, transform  # noqa: E402
from model.commands import Block  # noqa: E402
from model.encoder import (Frame, RawCoefficients, RawCommand, TileStart,  # noqa: E402
                           lossless_coefs)

GENERATOR = "tests/cases/gen_cases.py"

NONE, HORZ, VERT, SPLIT = range(4)
SQUARE = {64: 12, 32: 9, 16: 6, 8: 3}
WIDE = {64: 11, 32: 8, 16: 5, 8: 2}
TALL = {64: 10, 32: 7, 16: 4, 8: 1}
SUB8X8 = {NONE: 3, HORZ: 2, VERT: 1, SPLIT: 0}


# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

def partition(geometry, mi_col, mi_row, size, choose):
    """Blocks (bsize, mi_col, mi_row) of one partition node in decode order.

    Follows the partition rules of the VP9 decoding process: a node that
    crosses the bottom or right frame edge can only be split, or halved
    across that edge, and a half outside the frame is not decoded.
    """
    if mi_col >= geometry.mi_cols or mi_row >= geometry.mi_rows:
        return []
    half = size // 16
    has_rows = mi_row + half < geometry.mi_rows
    has_cols = mi_col + half < geometry.mi_cols
    if size == 8 or (has_rows and has_cols):
        allowed = (NONE, HORZ, VERT, SPLIT)
    elif has_cols:
        allowed = (HORZ, SPLIT)
    elif has_rows:
        allowed = (VERT, SPLIT)
    else:
        allowed = (SPLIT,)
    kind = choose(size, mi_col, mi_row, allowed)
    if kind not in allowed:
        raise ValueError(f"partition {kind} not allowed at {size} ({mi_col}, {mi_row})")

    if size == 8:
        return [(SUB8X8[kind], mi_col, mi_row)]
    if kind == NONE:
        return [(SQUARE[size], mi_col, mi_row)]
    if kind == HORZ:
        second = [(WIDE[size], mi_col, mi_row + half)] if has_rows else []
        return [(WIDE[size], mi_col, mi_row)] + second
    if kind == VERT:
        second = [(TALL[size], mi_col + half, mi_row)] if has_cols else []
        return [(TALL[size], mi_col, mi_row)] + second
    blocks = []
    for dy, dx in ((0, 0), (0, 1), (1, 0), (1, 1)):
        blocks += partition(geometry, mi_col + dx * half, mi_row + dy * half,
                            size // 2, choose)
    return blocks


def uniform(target, small=NONE):
    """Splits down to target-sized blocks, with small as the 8x8 partition."""
    def choose(size, mi_col, mi_row, allowed):
        if size > target:
            return SPLIT
        return small if size == 8 else (NONE if NONE in allowed else SPLIT)
    return choose


def random_partition(rng, split_bias=0.55):
    def choose(size, mi_col, mi_row, allowed):
        if size > 8 and SPLIT in allowed and rng.random() < split_bias:
            return SPLIT
        return rng.choice(allowed)
    return choose


def build_frame(width, height, number, make_block, choose, tile_cols=None,
                tile_rows=None):
    """A frame of tiles whose blocks come from make_block(bsize, col, row)."""
    geometry = layout.Geometry(width, height)
    col_bounds = tile_cols or [0, geometry.sb_cols]
    row_bounds = tile_rows or [0, geometry.sb_rows]
    items = []
    for row_start, row_end in zip(row_bounds, row_bounds[1:]):
        for col_start, col_end in zip(col_bounds, col_bounds[1:]):
            items.append(TileStart(col_start, col_end, row_start, row_end))
            walk = layout.TileWalk(geometry, col_start, col_end, row_start, row_end)
            for sb_row in range(row_start, row_end):
                for sb_col in range(col_start, col_end):
                    for bsize, mi_col, mi_row in partition(geometry, 8 * sb_col,
                                                           8 * sb_row, 64, choose):
                        # The Z-order walk must land where the partition put it.
                        if walk.place(bsize) != (mi_col, mi_row):
                            raise AssertionError("walk and partition disagree")
                        items.append(make_block(bsize, mi_col, mi_row))
            if not walk.is_complete():
                raise AssertionError("tile left incomplete")
    return Frame(width, height, number, items)


# -----------------------------------------------------------------------------
# Block content
# -----------------------------------------------------------------------------

def natural_coefs(rng, scale=48, density=0.4):
    """Sparse coefficients falling off with frequency."""
    def coefs(block):
        size = block.size
        values = np.zeros((size, size), dtype=np.int64)
        for row in range(size):
            for column in range(size):
                distance = 1 + row + column
                if rng.random() < density / distance ** 0.5:
                    limit = max(1, scale * size // distance)
                    values[row, column] = rng.randint(-limit, limit)
        return values
    return coefs


def extreme_coefs(rng):
    """Coefficients at and near the 16-bit limits."""
    def coefs(block):
        size = block.size
        values = np.zeros((size, size), dtype=np.int64)
        style = rng.randrange(3)
        for row in range(size):
            for column in range(size):
                pick = rng.random()
                if style == 0 and pick < 0.5:
                    values[row, column] = rng.choice((32767, -32768))
                elif style == 1 and pick < 0.25:
                    values[row, column] = rng.randint(-32768, 32767)
                elif style == 2 and (row < 2 or column < 2) and pick < 0.6:
                    values[row, column] = rng.choice((32767, -32768, 16384, -16384))
        return values
    return coefs


def fixed_coefs(rows, planes=(0,)):
    def coefs(block):
        values = np.zeros((block.size, block.size), dtype=np.int64)
        if block.plane in planes:
            pattern = np.asarray(rows, dtype=np.int64)
            values[:pattern.shape[0], :pattern.shape[1]] = pattern
        return values
    return coefs


def random_prediction(rng):
    """Inter predictions: a gradient with noise."""
    def prediction(block):
        size = block.size
        base = rng.randint(30, 225)
        slope_x, slope_y = rng.uniform(-2, 2), rng.uniform(-2, 2)
        rows = []
        for row in range(size):
            rows.append([base + slope_x * column + slope_y * row + rng.randint(-12, 12)
                         for column in range(size)])
        return np.clip(np.rint(rows), 0, 255).astype(np.int64)
    return prediction


def sub_modes_for(bsize, modes):
    """Sub-block modes as a conforming stream repeats them for 4x8 and 8x4."""
    if bsize == 1:
        return (modes[0], modes[1], modes[0], modes[1])
    if bsize == 2:
        return (modes[0], modes[0], modes[2], modes[2])
    return tuple(modes)


def intra_block(rng, bsize, mode=None, tx_size=None, skip=None, coefs=None,
                uv_mode=None):
    width, height = layout.BLOCK_SIZES[bsize]
    mode = rng.randrange(10) if mode is None else mode
    modes = (mode,) + tuple(rng.randrange(10) for _ in range(3))
    if tx_size is None:
        tx_size = rng.randint(0, layout.largest_transform(width, height))
    skip = rng.random() < 0.2 if skip is None else skip
    return Block(bsize=bsize, tx_size=tx_size, y_mode=mode,
                 sub_modes=sub_modes_for(bsize, modes),
                 uv_mode=rng.randrange(10) if uv_mode is None else uv_mode,
                 skip=skip, coefs=coefs or natural_coefs(rng))


def inter_block(rng, bsize, tx_size=None, skip=None, coefs=None):
    width, height = layout.BLOCK_SIZES[bsize]
    if tx_size is None:
        tx_size = rng.randint(0, layout.largest_transform(width, height))
    skip = rng.random() < 0.2 if skip is None else skip
    return Block(bsize=bsize, inter=True, tx_size=tx_size, skip=skip,
                 coefs=coefs or natural_coefs(rng),
                 prediction=random_prediction(rng))


def random_block(rng, inter_share=0.35):
    def make(bsize, mi_col, mi_row):
        if rng.random() < inter_share:
            return inter_block(rng, bsize)
        return intra_block(rng, bsize)
    return make


def random_frame(rng, width, height, number, inter_share=0.35, **tiles):
    return build_frame(width, height, number, random_block(rng, inter_share),
                       random_partition(rng), **tiles)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_transforms(rng):
    # Superblock columns hold 8x8 (and sub-8x8), 16x16, 32x32 and 64x64
    # blocks. Row 0 is intra and row 1 inter, both with natural
    # coefficients. Row 2 alternates intra and inter with extreme ones and
    # starts with the 4x4 DCT row (32767, 0, 32767, 0). The mode cycle gives
    # the four transform types in turn.
    sizes = (8, 16, 32, 64)
    cycle = (intra.DC, intra.V, intra.H, intra.TM, intra.D45, intra.D117,
             intra.D153, intra.D135, intra.D207, intra.D63)
    counter = itertools.count()
    intra_counter = itertools.count()

    def make(bsize, mi_col, mi_row):
        index = next(counter)
        width, height = layout.BLOCK_SIZES[bsize]
        tx_size = max(0, layout.largest_transform(width, height) - (index // 2) % 2)
        sb_row = mi_row // 8
        coefs = natural_coefs(rng) if sb_row < 2 else extreme_coefs(rng)
        if (mi_col, mi_row) == (0, 16):
            coefs = fixed_coefs([[32767, 0, 32767, 0]])
            tx_size = 0
        if sb_row == 1 or (sb_row == 2 and index % 2):
            return inter_block(rng, bsize, tx_size=tx_size, skip=False, coefs=coefs)
        return intra_block(rng, bsize, mode=cycle[next(intra_counter) % 10],
                           tx_size=tx_size, skip=False, coefs=coefs)

    def choose(size, mi_col, mi_row, allowed):
        target = sizes[mi_col // 8]
        if size > target:
            return SPLIT
        if size == 8:
            return (mi_col + mi_row) % 4
        return NONE

    def make_extreme(bsize, mi_col, mi_row):
        tx_size = 1 if mi_col < 8 else 2
        return intra_block(rng, bsize, mode=cycle[next(intra_counter) % 10],
                           tx_size=tx_size, skip=False, coefs=extreme_coefs(rng))

    def choose_extreme(size, mi_col, mi_row, allowed):
        target = 8 if mi_col < 8 else 16
        return SPLIT if size > target else NONE

    return [build_frame(256, 192, 1, make, choose),
            build_frame(128, 32, 2, make_extreme, choose_extreme)]


def mode_frames(rng, block_size, tx_size, first_number):
    """Ten frames in which every edge case meets every mode once.

    Two tiles: superblock column 0, and one block column after it. The
    blocks cover the frame corner, the top row, the left column, the tile's
    left column and the interior.
    """
    frames = []
    width = 64 + block_size
    height = 2 * block_size
    for rotation in range(10):
        counter = itertools.count()

        def make(bsize, mi_col, mi_row, rotation=rotation, counter=counter):
            mode = (rotation + next(counter)) % 10
            return intra_block(rng, bsize, mode=mode, uv_mode=mode,
                               tx_size=tx_size, skip=rotation % 2 == 0)

        frames.append(build_frame(width, height, (first_number + rotation) % 16,
                                  make, uniform(block_size), tile_cols=[0, 1, 2]))
    return frames


def case_intra_modes(rng):
    frames = mode_frames(rng, 8, 0, 0)
    frames += mode_frames(rng, 8, 1, 10)
    frames += mode_frames(rng, 16, 2, 4)
    # Sizes off the 8-pixel grid: edge pixels come from the decoded area.
    for width, height in ((70, 45), (33, 17), (57, 63), (9, 30)):
        frames.append(random_frame(rng, width, height, len(frames) % 16, inter_share=0.2))
    return frames


def case_intra_modes_32(rng):
    return mode_frames(rng, 32, 3, 0)


def case_split_4x4(rng):
    # The bottom-right 16x16 of every 32x32 is split into sixteen 4x4 blocks
    # in TM and D135 with all its neighbours decoded. Then a superblock split
    # into 4x4 blocks at the frame corner, and one inside a frame whose
    # other superblocks hold 32x32 skip blocks.
    pair = (intra.TM, intra.D135)

    def target(mi_col, mi_row):
        return mi_col % 4 >= 2 and mi_row % 4 >= 2

    def pair_block(bsize, mi_col, mi_row):
        modes = tuple(pair[(mi_col + mi_row + k) % 2] for k in range(4))
        return Block(bsize=0, sub_modes=modes, uv_mode=pair[mi_col % 2],
                     skip=(mi_col + mi_row) % 5 == 0, coefs=natural_coefs(rng))

    def split_16(bsize, mi_col, mi_row):
        if bsize == 0:
            return pair_block(bsize, mi_col, mi_row)
        return intra_block(rng, bsize, skip=False)

    def choose_16(size, mi_col, mi_row, allowed):
        if size > 16:
            return SPLIT
        return SPLIT if target(mi_col, mi_row) else NONE

    def inner(bsize, mi_col, mi_row):
        if mi_col >= 8 and mi_row >= 8:
            return pair_block(bsize, mi_col, mi_row)
        if rng.random() < 0.3:
            return inter_block(rng, bsize, tx_size=3, skip=True)
        return intra_block(rng, bsize, tx_size=3, skip=True)

    def choose_inner(size, mi_col, mi_row, allowed):
        if mi_col >= 8 and mi_row >= 8:
            return SPLIT
        return SPLIT if size > 32 else NONE

    return [
        build_frame(128, 64, 0, split_16, choose_16),
        build_frame(64, 64, 1, pair_block, uniform(8, SPLIT)),
        build_frame(128, 128, 2, inner, choose_inner),
    ]


def case_above_right(rng):
    # Superblock row 0 holds inter 32x32 skip blocks, whose predictions give
    # a textured above row. Superblock (0, 1) holds D45 and D63 in every
    # sub-8x8 shape and in 8x8 blocks with 4x4 transforms, (1, 1) 16x16
    # blocks, (0, 2) 32x32 blocks with every transform size and (1, 2) a
    # random mix.
    diagonal = (intra.D45, intra.D63)
    shapes = (SPLIT, VERT, HORZ, NONE)

    def make(bsize, mi_col, mi_row):
        if mi_row < 8:
            return inter_block(rng, bsize, tx_size=3, skip=True)
        mode = diagonal[(mi_col + mi_row) % 2]
        other = diagonal[(mi_col + mi_row + 1) % 2]
        skip = (mi_col + 2 * mi_row) % 3 == 0
        if bsize < layout.BLOCK_8X8:
            modes = sub_modes_for(bsize, (mode, other, other, mode))
            return Block(bsize=bsize, sub_modes=modes, uv_mode=mode, skip=skip,
                         coefs=natural_coefs(rng))
        width, height = layout.BLOCK_SIZES[bsize]
        largest = layout.largest_transform(width, height)
        tx_size = 0 if bsize == 3 else (mi_col // 2 + mi_row // 2) % (largest + 1)
        return intra_block(rng, bsize, mode=mode, uv_mode=other, tx_size=tx_size,
                           skip=skip)

    def choose(size, mi_col, mi_row, allowed):
        sb = (mi_col // 8, mi_row // 8)
        if sb[1] == 0:
            return SPLIT if size > 32 else NONE
        if sb == (1, 2):
            return random_partition(rng)(size, mi_col, mi_row, allowed)
        if sb == (0, 1):
            return SPLIT if size > 8 else shapes[(mi_col + 3 * mi_row) % 4]
        if sb == (1, 1):
            return SPLIT if size > 16 else NONE
        return SPLIT if size > 32 else NONE

    return [build_frame(128, 192, 0, make, choose)]


def case_tiles(rng):
    # Four tile columns of four superblocks and two tile rows, the smallest
    # frame on which VP9 allows four tile columns. Blocks at tile left edges
    # favour the modes that read the left column.
    left_modes = (intra.H, intra.TM, intra.D153, intra.D207, intra.DC, intra.D135,
                  intra.D117)

    def make(bsize, mi_col, mi_row):
        if mi_col % 32 == 0 and rng.random() < 0.8:
            return intra_block(rng, bsize, mode=rng.choice(left_modes),
                               uv_mode=rng.choice(left_modes))
        return random_block(rng, 0.3)(bsize, mi_col, mi_row)

    return [build_frame(1024, 72, 7, make, random_partition(rng),
                        tile_cols=[0, 4, 8, 12, 16], tile_rows=[0, 1, 2])]


def case_frame_sizes(rng):
    sizes = ((40, 24), (100, 70), (8, 8), (1, 1), (200, 16), (17, 130), (64, 64))
    return [random_frame(rng, width, height, number + 9)
            for number, (width, height) in enumerate(sizes)]


def case_frame_reject(rng):
    # Good frame 2, rejected frames 3 (width 4097) and 4 (height 0) with
    # commands, coefficients and inter beats of their own, good frame 5.
    def rejected(width, height, number):
        stray = [commands.pack_pixels([rng.randrange(256) for _ in range(4)])
                 for _ in range(40)]
        items = [RawCommand(commands.tile_start(0, 1, 0, 1)),
                 RawCommand(commands.block_command(Block(bsize=12, inter=True,
                                                         tx_size=3))),
                 RawCoefficients([[rng.randint(-500, 500) for _ in range(8)]
                                  for _ in range(20)]),
                 RawCommand(7)]
        return Frame(width, height, number, items, stray_inter=stray)

    return [
        random_frame(rng, 64, 64, 2, inter_share=0.5),
        rejected(4097, 64, 3),
        rejected(64, 0, 4),
        random_frame(rng, 64, 64, 5, inter_share=0.5),
    ]


def case_beat_count(rng):
    # One block with a surplus beat, one a beat short, one ten beats short,
    # a stray beat after a skip block and one before the first block.
    frame = build_frame(64, 64, 1, random_block(rng, 0.4), random_partition(rng))
    blocks = [item for item in frame.items if isinstance(item, Block)]
    candidates = [block for block in blocks if not block.skip]
    candidates[2].beat_error = 1
    candidates[5].beat_error = -1
    next(block for block in candidates[8:] if block.bsize >= 6).beat_error = -10
    skip_index = next(index for index, item in enumerate(frame.items)
                      if isinstance(item, Block) and item.skip)
    frame.items.insert(skip_index + 1, RawCoefficients([[5] * 8]))
    frame.items.insert(1, RawCoefficients([[7] * 8]))
    return [frame, random_frame(rng, 64, 64, 2)]


def case_commands(rng):
    # Every command error of the interface, then a clean frame.
    bad_tile = commands.tile_start(2, 1, 0, 1)
    late_tile = commands.tile_start(0, 3, 0, 1)
    items = [
        RawCommand(commands.block_command(Block(bsize=3))),
        RawCoefficients([[100] * 8] * 12),
        RawCommand(5),
        RawCommand(bad_tile),
        RawCommand(commands.block_command(Block(bsize=3))),
        RawCoefficients([[100] * 8] * 12),
        RawCommand(late_tile),
        RawCoefficients([[100] * 8] * 3),
    ]
    frame = build_frame(64, 64, 3, random_block(rng, 0.3), random_partition(rng))
    body = frame.items
    blocks = [index for index, item in enumerate(body) if isinstance(item, Block)]
    intra_blocks = [body[index] for index in blocks if not body[index].inter]
    # Bad mode on an intra block of 8x8 or larger: decoded as DC.
    next(block for block in intra_blocks if block.bsize >= 3).y_mode = 12
    block = next(block for block in intra_blocks if block.bsize < 3)
    block.sub_modes = (block.sub_modes[0], 15, block.sub_modes[2], 15)
    block.uv_mode = 11
    insert_at = blocks[3]
    body[insert_at:insert_at] = [
        RawCommand(commands.block_command(Block(bsize=13))),
        RawCoefficients([[9] * 8] * 4),
        RawCommand(commands.block_command(Block(bsize=4, tx_size=2))),
        RawCoefficients([[9] * 8] * 48),
        RawCommand(0),
    ]
    body += [RawCommand(commands.block_command(Block(bsize=3, skip=True))),
             RawCommand(15)]
    frame.items = items + body
    return [frame, random_frame(rng, 64, 64, 4)]


def case_back_to_back(rng):
    # An inter 32x32 then at once 4x4 intra blocks, and a 64x64 inter block
    # then 4x4 blocks in the next superblock, in the first frame, which can
    # be played alone. Then 64x32 and 32x64 halves in a second frame. Every
    # block has coefficients, so both streams run back to back.
    plans = (("inter32", NONE, "split"), (HORZ, VERT))

    def make(bsize, mi_col, mi_row):
        if bsize >= 9:
            return inter_block(rng, bsize, tx_size=3 if bsize != 11 else 2, skip=False)
        if bsize == 0:
            return Block(bsize=0, sub_modes=tuple(rng.randrange(10) for _ in range(4)),
                         uv_mode=rng.randrange(10), coefs=natural_coefs(rng))
        return random_block(rng, 0.5)(bsize, mi_col, mi_row)

    def chooser(plan):
        def choose(size, mi_col, mi_row, allowed):
            style = plan[mi_col // 8]
            if size == 64:
                return style if style in (NONE, HORZ, VERT) else SPLIT
            quadrant = ((mi_col % 8) // 4, (mi_row % 8) // 4)
            if style == "inter32" and quadrant == (0, 0):
                return NONE
            if (style, quadrant) in (("inter32", (1, 0)), ("split", (0, 0))):
                return SPLIT
            return random_partition(rng)(size, mi_col, mi_row, allowed)
        return choose

    return [build_frame(64 * len(plan), 64, 6 + number, make, chooser(plan))
            for number, plan in enumerate(plans)]


def case_workload(rng):
    # Five frames, one per measured run (see the README for figures.hex).
    def inter_64(tag):
        def make(bsize, mi_col, mi_row):
            block = inter_block(rng, bsize, tx_size=3, skip=False)
            block.tag = tag
            return block
        return make

    def mix(bsize, mi_col, mi_row):
        block = inter_block(rng, bsize, tx_size=3, skip=False)
        block.tag = ("mix", 0)
        return block

    def chain_4x4(bsize, mi_col, mi_row):
        if mi_col < 8:
            return inter_block(rng, bsize, tx_size=3, skip=False)
        block = intra_block(rng, bsize, mode=intra.TM, uv_mode=intra.TM, tx_size=0,
                            skip=False, coefs=natural_coefs(rng, scale=24))
        block.tag = lambda t: ("intra4", t.y // 4) if t.plane == 0 else None
        return block

    def chain_32(bsize, mi_col, mi_row):
        block = intra_block(rng, bsize, mode=intra.H, uv_mode=intra.H, tx_size=3,
                            skip=False)
        pair = 2 * (mi_col // 8)
        block.tag = lambda t: ("intra32", pair + t.y // 32) if t.plane == 0 else None
        return block

    def latency(bsize, mi_col, mi_row):
        if bsize >= 9:
            return inter_block(rng, bsize, tx_size=3, skip=False)
        block = Block(bsize=0, sub_modes=(intra.H, intra.TM, intra.DC, intra.V),
                      uv_mode=intra.DC, coefs=natural_coefs(rng))
        if (mi_col, mi_row) in ((8, 0), (20, 0)):
            block.tag = ("latency4", mi_col // 8 - 1)
        return block

    def choose_latency(size, mi_col, mi_row, allowed):
        # Superblock 0: one 64x64 inter block. 1: 4x4 blocks throughout.
        # 2: an inter 32x32, then a 32x32 of 4x4 blocks, then two more 32x32.
        sb = mi_col // 8
        if sb == 0:
            return NONE
        if sb == 2 and size == 32 and (mi_col % 8, mi_row % 8) != (4, 0):
            return NONE
        return SPLIT

    # The last frame draws from its own generator, so the frames before it
    # stay as they were.
    own = random.Random(2011)

    def intra_32(bsize, mi_col, mi_row):
        return intra_block(own, bsize, mode=intra.DC, uv_mode=intra.DC, tx_size=3,
                           skip=False, coefs=natural_coefs(own))

    return [
        build_frame(256, 64, 0, inter_64(("block32", 0)), uniform(64)),
        build_frame(128, 64, 1, mix, uniform(32)),
        build_frame(128, 64, 2, chain_4x4, uniform(64)),
        build_frame(128, 64, 3, chain_32, uniform(64)),
        build_frame(192, 64, 4, latency, choose_latency),
        build_frame(64, 64, 5, intra_32, uniform(64)),
    ]


def case_width4096(rng):
    # The last superblock holds small random blocks, mostly D45, D63 and V
    # at the right frame edge. The 63 before it hold 32x16 skip blocks,
    # which leave near one beat a cycle.
    def make(bsize, mi_col, mi_row):
        if mi_col >= 504:
            if rng.random() < 0.7:
                return intra_block(rng, bsize, mode=rng.choice((intra.D45, intra.D63, intra.V)))
            return random_block(rng, 0.3)(bsize, mi_col, mi_row)
        if rng.random() < 0.3:
            return inter_block(rng, bsize, tx_size=2, skip=True)
        return intra_block(rng, bsize, tx_size=2, skip=True)

    def choose(size, mi_col, mi_row, allowed):
        if mi_col >= 504:
            return random_partition(rng, 0.4)(size, mi_col, mi_row, allowed)
        return SPLIT if size > 32 else HORZ

    return [build_frame(4096, 16, 11, make, choose)]


def case_height2160(rng):
    # 72 pixels wide. The last superblock row (48 lines) holds a 64x64 inter
    # block with 16x16 transforms, whose bottom transform row lies below the
    # frame, and intra blocks in the 8-pixel column next to it. The rows
    # above hold skip blocks of 64x64 and 8x8, which leave near one beat a
    # cycle.
    last_row = 8 * 33

    def make(bsize, mi_col, mi_row):
        width, height = layout.BLOCK_SIZES[bsize]
        largest = layout.largest_transform(width, height)
        if mi_row >= last_row and bsize == 12:
            return inter_block(rng, bsize, tx_size=2, skip=False)
        if mi_row >= last_row:
            return intra_block(rng, bsize, mode=rng.choice((intra.H, intra.TM, intra.D207)),
                               tx_size=largest, skip=False)
        if rng.random() < 0.5:
            return inter_block(rng, bsize, tx_size=largest, skip=True)
        return intra_block(rng, bsize, tx_size=largest, skip=True)

    def choose(size, mi_col, mi_row, allowed):
        if mi_row >= last_row and mi_col < 8:
            return NONE
        if mi_row >= last_row:
            return VERT if size > 8 and VERT in allowed else (NONE if size == 8 else SPLIT)
        if mi_col >= 8:
            return SPLIT if size > 8 else NONE
        return NONE

    return [build_frame(72, 2160, 12, make, choose)]


def case_resets(rng):
    # Frame numbers wrap from 15 to 0. Frames 14, 0 and 2 start with an
    # inter block, frame 1 has no inter block at all.
    frames = []
    for number in (14, 15, 0, 1, 2, 3):
        share = 0.0 if number == 1 else 0.5
        frame = random_frame(rng, 64, 64, number, inter_share=share)
        if number in (14, 0, 2):
            first = next(index for index, item in enumerate(frame.items)
                         if isinstance(item, Block))
            block = frame.items[first]
            frame.items[first] = inter_block(rng, block.bsize, skip=False)
        frames.append(frame)
    return frames


def case_lossless(rng):
    # Lossless frames of 96x64 and 64x64 around a normal frame of small
    # blocks. The block commands of the lossless frames carry tx_size 1 to 3,
    # or 0 in some sub-8x8 blocks, and some of them a size larger than the
    # block. The residuals go up to 255 in magnitude.
    def residual(block):
        limit = rng.choice((2, 10, 60, 255))
        return np.array([[rng.randint(-limit, limit) for _ in range(4)] for _ in range(4)])

    def make(bsize, mi_col, mi_row):
        width, height = layout.BLOCK_SIZES[bsize]
        largest = layout.largest_transform(width, height)
        if largest == 0:
            tx_size = rng.randint(0, 3)
        elif largest < 3 and rng.random() < 0.15:
            tx_size = rng.randint(largest + 1, 3)
        else:
            tx_size = rng.randint(1, largest)
        coefs = lossless_coefs(residual)
        if rng.random() < 0.35:
            return inter_block(rng, bsize, tx_size=tx_size, coefs=coefs)
        return intra_block(rng, bsize, tx_size=tx_size, coefs=coefs)

    def choose_mixed(size, mi_col, mi_row, allowed):
        # 32x32, two 32x16, a random quadrant and 16x16 blocks
        quadrant = ((mi_col % 8) // 4, (mi_row % 8) // 4)
        if size == 64:
            return SPLIT
        if quadrant == (0, 1):
            return random_partition(rng, 0.7)(size, mi_col, mi_row, allowed)
        if size == 32:
            return {(0, 0): NONE, (1, 0): HORZ, (1, 1): SPLIT}[quadrant]
        return NONE

    frames = [build_frame(96, 64, 8, make, random_partition(rng, 0.7)),
              build_frame(64, 64, 9, random_block(rng), random_partition(rng, 0.7)),
              build_frame(64, 64, 10, make, choose_mixed)]
    frames[0].lossless = frames[2].lossless = True
    return frames


def case_inter_lost(rng):
    # Frame 6 loses its inter_first beat, so its other inter beats count as
    # frame 5's and are dropped. Frame 7's first inter beat then reaches the
    # head and sets INTER_FRAME, and frame 6's inter blocks take 128.
    frames = [random_frame(rng, 64, 64, number, inter_share=0.5) for number in (5, 6, 7)]
    frames[1].lose_inter_first = True
    return frames


def case_stall_chain(rng):
    # Frame 0: one intra 64x64 TM block of 4x4 transforms. Frame 1, of
    # 64x32: an inter 32x32 block of 4x4 transforms, then an intra 32x32 TM
    # block of 4x4 transforms. Every transform block has coefficients.
    def chain(bsize, mi_col, mi_row):
        if bsize == 9 and (mi_col, mi_row) == (0, 0):
            return inter_block(rng, bsize, tx_size=0, skip=False)
        return intra_block(rng, bsize, mode=intra.TM, uv_mode=intra.TM, tx_size=0,
                           skip=False, coefs=natural_coefs(rng, scale=24))

    return [build_frame(64, 64, 0, chain, uniform(64)),
            build_frame(64, 32, 1, chain, uniform(32))]


def rejected_16(rng, number):
    """A 16x16 inter frame rejected for width 0 that still sends its 96
    inter beats."""
    items = [RawCommand(commands.tile_start(0, 1, 0, 1)),
             RawCommand(commands.block_command(Block(bsize=6, inter=True, tx_size=2))),
             RawCoefficients([[rng.randint(-300, 300) for _ in range(8)]
                              for _ in range(48)])]
    prediction = random_prediction(rng)
    stray = []
    for transform in layout.transform_blocks(Block(bsize=6, inter=True, tx_size=2),
                                             layout.Geometry(16, 16), 0, 0):
        pixels = prediction(transform)
        stray += [commands.pack_pixels(column)
                  for _, _, column in commands.column_beats(pixels)]
    return Frame(0, 16, number, items, stray_inter=stray)


def dropped_tile(rng, geometry, sb_col):
    """A tile start of column sb_col to sb_col (COMMAND), the dropped
    commands and coefficients of inter blocks over that superblock, and the
    inter beats that those blocks would have taken."""
    items = [RawCommand(commands.tile_start(sb_col, sb_col, 0, 1))]
    prediction = random_prediction(rng)
    beats = []
    for bsize, mi_col, mi_row in partition(geometry, 8 * sb_col, 0, 64, random_partition(rng)):
        block = inter_block(rng, bsize, skip=False)
        items.append(RawCommand(commands.block_command(block)))
        data = []
        for piece in layout.transform_blocks(block, geometry, mi_col, mi_row):
            values = np.asarray(block.coefs(piece)).reshape(-1)
            data += [list(values[k:k + 8]) for k in range(0, len(values), 8)]
            beats += [commands.pack_pixels(column)
                      for _, _, column in commands.column_beats(prediction(piece))]
        items.append(RawCoefficients(data))
    return items, beats


def case_inter_stale(rng):
    # Three rounds of a rejected 16x16 frame A (width 0) that sends its 96
    # inter beats, 9, 12 or 15 frames of 8x8 without inter blocks, and a
    # 16x16 inter frame B. B's number lies 10, 13 and 16 on from A's.
    def inter_16(bsize, mi_col, mi_row):
        return inter_block(rng, bsize, tx_size=2, skip=False)

    frames = []
    number = 9
    for between in (9, 12, 15):
        frames.append(rejected_16(rng, number))
        for offset in range(1, between + 1):
            frames.append(random_frame(rng, 8, 8, (number + offset) % 16, inter_share=0.0))
        frames.append(build_frame(16, 16, (number + between + 1) % 16, inter_16, uniform(16)))
        number = (number + between + 2) % 16
    return frames


def case_inter_surplus(rng):
    # Two rounds of a 16x16 inter frame A that sends 7 surplus inter beats
    # after its own, then 9 or 15 frames of 8x8 without inter blocks, and a
    # 16x16 inter frame B, whose number lies 10 and 16 on from A's.
    def inter_16(bsize, mi_col, mi_row):
        return inter_block(rng, bsize, tx_size=2, skip=False)

    frames = []
    number = 3
    for between in (9, 15):
        frame = build_frame(16, 16, number, inter_16, uniform(16))
        frame.surplus_inter = [commands.pack_pixels([rng.randint(0, 255) for _ in range(4)])
                               for _ in range(7)]
        frames.append(frame)
        for offset in range(1, between + 1):
            frames.append(random_frame(rng, 8, 8, (number + offset) % 16, inter_share=0.0))
        number = (number + between + 1) % 16
    frames.append(build_frame(16, 16, number, inter_16, uniform(16)))
    return frames


def case_inter_unused(rng):
    # Rounds of a 128x64 frame X whose first superblock is decoded from
    # intra 32x32 blocks, followed by a tile start of column 1 to 1
    # (COMMAND) and the dropped commands and coefficients of inter blocks
    # over the second. X still sends the 1,536 inter beats of those blocks.
    # Then frames X+1 to X+k-1 of 8x8 without inter blocks, and a 16x16
    # inter frame Y = X+k that must be built from its own 96 beats, with
    # k = 9, 12, 16 and 8. The 32x32 transforms keep X short.
    geometry = layout.Geometry(128, 64)

    def decoded(number):
        items = [TileStart(0, 1, 0, 1)]
        for bsize, _, _ in partition(geometry, 0, 0, 64, uniform(32)):
            items.append(intra_block(rng, bsize, tx_size=3, skip=False))
        dropped, stray = dropped_tile(rng, geometry, 1)
        items += dropped
        if len(stray) != 1536:
            raise AssertionError(f"inter_unused: X sends {len(stray)} inter beats")
        return Frame(128, 64, number, items, stray_inter=stray)

    def inter_16(bsize, mi_col, mi_row):
        return inter_block(rng, bsize, tx_size=2, skip=False)

    frames = []
    number = 5
    for between in (9, 12, 16, 8):
        frames.append(decoded(number))
        for offset in range(1, between):
            frames.append(random_frame(rng, 8, 8, (number + offset) % 16, inter_share=0.0))
        frames.append(build_frame(16, 16, (number + between) % 16, inter_16, uniform(16)))
        number = (number + between + 1) % 16
    return frames


IDLE_ROUNDS = (("rejected", 9), ("rejected", 12), ("rejected", 15), ("rejected", 16),
               ("intra", 12), ("inter", 16))


def case_inter_idle(rng):
    # Rounds of a frame X that sends inter beats it never consumes, frames
    # X+1 to X+k-1 of 8x8 with a tile start and no block, and a 16x16 inter
    # frame Y = X+k. X is a 16x16 frame rejected for width 0 ("rejected"),
    # or a 128x64 frame whose first superblock is decoded and whose second
    # tile is dropped while the 1,536 inter beats of its blocks are still
    # sent after the frame's own. The first superblock holds intra 32x32
    # blocks ("intra") or inter 32x32 blocks with beats of their own
    # ("inter").
    geometry = layout.Geometry(128, 64)

    def decoded(number, inter):
        items = [TileStart(0, 1, 0, 1)]
        for bsize, _, _ in partition(geometry, 0, 0, 64, uniform(32)):
            if inter:
                items.append(inter_block(rng, bsize, tx_size=3, skip=False))
            else:
                items.append(intra_block(rng, bsize, tx_size=3, skip=False))
        dropped, unused = dropped_tile(rng, geometry, 1)
        items += dropped
        if len(unused) != 1536:
            raise AssertionError(f"inter_idle: X leaves {len(unused)} inter beats")
        return Frame(128, 64, number, items, surplus_inter=unused)

    def inter_16(bsize, mi_col, mi_row):
        return inter_block(rng, bsize, tx_size=2, skip=False)

    frames = []
    number = 2
    for form, distance in IDLE_ROUNDS:
        if form == "rejected":
            frames.append(rejected_16(rng, number))
        else:
            frames.append(decoded(number, form == "inter"))
        for offset in range(1, distance):
            frames.append(Frame(8, 8, (number + offset) % 16, [TileStart(0, 1, 0, 1)]))
        frames.append(build_frame(16, 16, (number + distance) % 16, inter_16, uniform(16)))
        number = (number + distance + 1) % 16
    return frames


AHEAD_ROUNDS = ((5, 11), (11, 11), (8, 9), (15, 15), (9, 12), (10, 16))
QUEUED_DISTANCE = 11


def skip_8x8(rng, inter):
    if inter:
        return inter_block(rng, 3, tx_size=1, skip=True)
    return intra_block(rng, 3, tx_size=1, skip=True)


def rejected_8(rng, number):
    """An 8x8 frame rejected for width 0 whose inter block command still
    sends its 24 inter beats."""
    block = Block(bsize=3, inter=True, skip=True, tx_size=1)
    prediction = random_prediction(rng)
    beats = [commands.pack_pixels(column)
             for piece in layout.transform_blocks(block, layout.Geometry(8, 8), 0, 0)
             for _, _, column in commands.column_beats(prediction(piece))]
    items = [RawCommand(commands.tile_start(0, 1, 0, 1)),
             RawCommand(commands.block_command(block))]
    return Frame(0, 8, number, items, stray_inter=beats)


def case_inter_ahead(rng):
    # Rounds of an 8x8 inter frame A, frames of 8x8 with a tile start and
    # no block up to a frame C rejected for width 0, more of them up to a
    # 16x8 frame Y of an intra and an inter 8x8 skip block. C lies the
    # first distance of AHEAD_ROUNDS after A and Y the second after C.
    # holds.hex keeps A's beats back until C+1's frame start is taken, so
    # that C is closed while A is still at the adder, and C's beats until
    # Y's first pixel beat has left.
    frames = []
    number = 12
    for to_rejected, to_inter in AHEAD_ROUNDS:
        frames.append(Frame(8, 8, number, [TileStart(0, 1, 0, 1), skip_8x8(rng, True)]))
        for offset in range(1, to_rejected + to_inter):
            if offset == to_rejected:
                frames.append(rejected_8(rng, (number + offset) % 16))
            else:
                frames.append(Frame(8, 8, (number + offset) % 16, [TileStart(0, 1, 0, 1)]))
        frames.append(Frame(16, 8, (number + to_rejected + to_inter) % 16,
                            [TileStart(0, 1, 0, 1), skip_8x8(rng, False), skip_8x8(rng, True)]))
        number = (number + to_rejected + to_inter + 1) % 16

    # Queued round: a 64x64 inter frame A, an 8x8 intra frame B, C = A+2
    # rejected, 8x8 frames of a tile start and no block, and an 8x8 inter
    # frame Z whose beats follow C's.
    # The encoder draws the predictions while it encodes, so the round has a
    # generator of its own to leave the earlier rounds unchanged.
    queued = random.Random("inter_ahead queued")

    # A's 32x32 chroma blocks hold the adder for 512 cycles after B's walk
    # has ended, and Z's block is taken in that time while B still waits. An
    # 8x8 A held for its inter beats does not work, because its transform
    # blocks and B's fill the token register and the predictor and adder
    # queues before B's walk ends.
    frames.append(Frame(64, 64, number,
                        [TileStart(0, 1, 0, 1), inter_block(queued, 12, tx_size=3, skip=True)]))
    frames.append(Frame(8, 8, (number + 1) % 16,
                        [TileStart(0, 1, 0, 1), skip_8x8(queued, False)]))
    frames.append(rejected_8(queued, (number + 2) % 16))
    for offset in range(3, QUEUED_DISTANCE + 2):
        frames.append(Frame(8, 8, (number + offset) % 16, [TileStart(0, 1, 0, 1)]))
    frames.append(Frame(8, 8, (number + QUEUED_DISTANCE + 2) % 16,
                        [TileStart(0, 1, 0, 1), skip_8x8(queued, True)]))
    return frames


# Each round of inter_alias gives the number of rejected frames that share
# one number, the frames from the last of them to S, whether S has an intra
# block ahead of its inter block, and whether holds.hex keeps the rejected
# frames' beats back past their closes.
ALIAS_ROUNDS = ((2, 10, False, False), (2, 16, True, False), (2, 12, False, False),
                (3, 11, False, False), (2, 13, True, True))


def case_inter_alias(rng):
    # Rounds of an 8x8 intra frame P, rejected 8x8 frames X, X+16 and so on
    # that each send the 24 inter beats of an inter 8x8 skip block, 8x8
    # frames of a tile start and no block around them, and a decoded frame
    # S of an inter 8x8 skip block, which a 16x8 S has behind an intra one.
    # Every rejected frame of a round closes the same number before S's
    # block reaches the adder.
    frames = []
    number = 13
    for rejected, distance, intra_ahead, _ in ALIAS_ROUNDS:
        frames.append(Frame(8, 8, number, [TileStart(0, 1, 0, 1), skip_8x8(rng, False)]))
        span = 1 + 16 * (rejected - 1) + distance
        offsets = {1 + 16 * k for k in range(rejected)}
        for offset in range(1, span):
            if offset in offsets:
                frames.append(rejected_8(rng, (number + offset) % 16))
            else:
                frames.append(Frame(8, 8, (number + offset) % 16, [TileStart(0, 1, 0, 1)]))
        items = [TileStart(0, 1, 0, 1)]
        if intra_ahead:
            items.append(skip_8x8(rng, False))
        items.append(skip_8x8(rng, True))
        frames.append(Frame(16 if intra_ahead else 8, 8, (number + span) % 16, items))
        number = (number + span + 1) % 16
    return frames


# -----------------------------------------------------------------------------
# Checks independent of the model's inter source
# -----------------------------------------------------------------------------

def frame_size(beats, coef_index):
    word = beats.coef[coef_index][1]
    return (word >> 4) & 0xFFFF, (word >> 20) & 0xFFFF


def check_own_beats(name, beats, result, coef_index, inter_index):
    """A frame of one 16x16 inter block equals its own inter beats plus its
    residual."""
    geometry = layout.Geometry(16, 16)
    number = (beats.coef[coef_index][1] >> 36) & 0xF
    fields = commands.decode_block(beats.coef[coef_index + 2][1])
    if inter_index is None or beats.inter[inter_index][:2] != (1, number):
        raise AssertionError(f"{name}: frame {number} has no first beat of its own")
    coefs = (value for _, data in beats.coef[coef_index + 3:]
             for value in commands.unpack_coefficients(data))
    inter = (commands.unpack_pixels(data) for _, _, data in beats.inter[inter_index:])

    expected = []
    for piece in layout.transform_blocks(fields, geometry, 0, 0):
        size = piece.size
        if piece.row_adst or piece.col_adst:
            raise AssertionError(f"{name}: inter blocks take the DCT")
        prediction = np.zeros((size, size), dtype=np.int64)
        for column in range(size):
            for row in range(0, size, 4):
                prediction[row:row + 4, column] = next(inter)
        residual = transform.inverse_2d([next(coefs) for _ in range(size * size)],
                                        size, False, False)
        pixels = np.clip(prediction + residual, 0, 255)
        for column, row, values in commands.column_beats(pixels):
            last = column == size - 1 and row == size - 4
            expected.append(core.PixelBeat(commands.pack_pixels(values),
                                           piece.x + column, piece.y + row,
                                           piece.plane, last))

    first = result.frames[coef_index]
    if result.pixels[first:first + len(expected)] != expected:
        raise AssertionError(f"{name}: frame {number} differs from its own beats")


def check_inter_unused(beats, result):
    """Every 16x16 frame equals its own inter beats plus its residual."""
    checked = 0
    for coef_index, inter_index in beats.frames:
        if frame_size(beats, coef_index)[0] == 16:
            check_own_beats("inter_unused", beats, result, coef_index, inter_index)
            checked += 1
    if checked != 4:
        raise AssertionError(f"inter_unused: {checked} frames of 16x16 checked")


def check_inter_idle(beats, result):
    """Every frame Y equals its own inter beats plus its residual, and each
    round played alone ends with the error bit of its frame X only."""
    starts = [index for index, (coef_index, _) in enumerate(beats.frames)
              if frame_size(beats, coef_index)[0] in (0, 128)]
    if len(starts) != len(IDLE_ROUNDS):
        raise AssertionError(f"inter_idle: {len(starts)} rounds found")

    ends = starts[1:] + [len(beats.frames)]
    for (form, distance), first, last in zip(IDLE_ROUNDS, starts, ends):
        coef_index, inter_index = beats.frames[last - 1]
        if last - first != distance + 1 or frame_size(beats, coef_index) != (16, 16):
            raise AssertionError(f"inter_idle: round {form} {distance} ends in no 16x16 frame")
        check_own_beats("inter_idle", beats, result, coef_index, inter_index)

        coef_base, inter_base = beats.frames[first]
        coef_end, inter_end = (beats.frames[last] if last < len(beats.frames)
                               else (len(beats.coef), len(beats.inter)))
        alone = commands.Beats(
            coef=beats.coef[coef_base:coef_end], inter=beats.inter[inter_base:inter_end],
            frames=[[coef - coef_base, None if inter is None else inter - inter_base]
                    for coef, inter in beats.frames[first:last]])
        errors = core.run(alone).errors
        expected = commands.FRAME_SIZE if form == "rejected" else commands.COMMAND
        if errors != expected:
            raise AssertionError(f"inter_idle: round {form} {distance} ends with "
                                 f"ERROR {errors}, expected {expected}")


def ahead_rounds():
    """Frame indexes of A, C and Y in every round of inter_ahead."""
    first = 0
    for to_rejected, to_inter in AHEAD_ROUNDS:
        yield first, first + to_rejected, first + to_rejected + to_inter
        first += to_rejected + to_inter + 1


def queued_round():
    """Frame indexes of A, B, C and Z in the queued round of inter_ahead."""
    first = sum(to_rejected + to_inter + 1 for to_rejected, to_inter in AHEAD_ROUNDS)
    return first, first + 1, first + 2, first + 2 + QUEUED_DISTANCE


def skip_beats(fields, geometry, mi_col, words):
    """Pixel beats of an inter skip block at superblock row 0, from its own
    inter words."""
    own = iter(words)
    expected = []
    for piece in layout.transform_blocks(fields, geometry, mi_col, 0):
        for column in range(piece.size):
            for row in range(0, piece.size, 4):
                last = column == piece.size - 1 and row == piece.size - 4
                expected.append(core.PixelBeat(next(own), piece.x + column,
                                               piece.y + row, piece.plane, last))
    return expected


def own_words(name, beats, frame):
    coef_index, inter_index = beats.frames[frame]
    number = (beats.coef[coef_index][1] >> 36) & 0xF
    if inter_index is None or beats.inter[inter_index][:2] != (1, number):
        raise AssertionError(f"{name}: frame {number} has no first beat of its own")
    return number, [data for _, _, data in beats.inter[inter_index:]]


def alone_errors(beats, first, last):
    """ERROR after frames first to last are played on their own."""
    def inter_from(frame):
        return next((inter for _, inter in beats.frames[frame:] if inter is not None),
                    len(beats.inter))

    coef_base = beats.frames[first][0]
    coef_end = beats.frames[last + 1][0] if last + 1 < len(beats.frames) else len(beats.coef)
    inter_base, inter_end = inter_from(first), inter_from(last + 1)
    alone = commands.Beats(
        coef=beats.coef[coef_base:coef_end], inter=beats.inter[inter_base:inter_end],
        frames=[[coef - coef_base, None if inter is None else inter - inter_base]
                for coef, inter in beats.frames[first:last + 1]])
    return core.run(alone).errors


def check_inter_ahead(beats, result):
    """The inter block of every frame Y and of Z equals its own inter beats,
    and each round played alone ends with FRAME_SIZE only."""
    rounds = list(ahead_rounds())
    if queued_round()[-1] + 1 != len(beats.frames):
        raise AssertionError(f"inter_ahead: {len(beats.frames)} frames in {len(rounds) + 1} rounds")

    geometry = layout.Geometry(16, 8)
    for index, (first, rejected, last) in enumerate(rounds):
        shapes = [frame_size(beats, beats.frames[f][0]) for f in (first, rejected, last)]
        if shapes != [(8, 8), (0, 8), (16, 8)]:
            raise AssertionError(f"inter_ahead: round {index} has frames of {shapes}")

        # Y: frame start, tile start, intra block, inter block, all skip
        coef_index = beats.frames[last][0]
        number, own = own_words("inter_ahead", beats, last)
        intra_fields = commands.decode_block(beats.coef[coef_index + 2][1])
        inter_fields = commands.decode_block(beats.coef[coef_index + 3][1])
        if intra_fields.inter or not inter_fields.inter or not inter_fields.skip:
            raise AssertionError(f"inter_ahead: frame {number} is no intra and inter block")
        expected = skip_beats(inter_fields, geometry, 1, own)
        start = result.frames[coef_index] + sum(
            piece.pixel_beats for piece in layout.transform_blocks(intra_fields, geometry, 0, 0))
        if result.pixels[start:start + len(expected)] != expected:
            raise AssertionError(f"inter_ahead: round {index}, frame {number} differs "
                                 f"from its own beats")

        errors = alone_errors(beats, first, last)
        if errors != commands.FRAME_SIZE:
            raise AssertionError(f"inter_ahead: round {index} ends with ERROR {errors}, "
                                 f"expected {commands.FRAME_SIZE}")

    # Queued round: B sends no inter beats, and Z's follow C's
    index = len(rounds)
    first, intra_frame, rejected, last = queued_round()
    shapes = [frame_size(beats, beats.frames[f][0])
              for f in (first, intra_frame, rejected, last)]
    if shapes != [(64, 64), (8, 8), (0, 8), (8, 8)]:
        raise AssertionError(f"inter_ahead: round {index} has frames of {shapes}")
    starts = [beats.frames[f][1] for f in (first, intra_frame, rejected, last)]
    if None in (starts[0], starts[2]) or starts[1] is not None \
            or starts[0] + 1536 != starts[2] or starts[2] + 24 != starts[3]:
        raise AssertionError(f"inter_ahead: round {index} has first inter beats at {starts}")
    if commands.decode_block(beats.coef[beats.frames[intra_frame][0] + 2][1]).inter:
        raise AssertionError(f"inter_ahead: round {index} has no intra frame B")

    coef_index = beats.frames[last][0]
    number, own = own_words("inter_ahead", beats, last)
    fields = commands.decode_block(beats.coef[coef_index + 2][1])
    if not fields.inter or not fields.skip:
        raise AssertionError(f"inter_ahead: frame {number} is no inter skip block")
    expected = skip_beats(fields, layout.Geometry(8, 8), 0, own)
    start = result.frames[coef_index]
    if result.pixels[start:] != expected:
        raise AssertionError(f"inter_ahead: round {index}, frame {number} differs "
                             f"from its own beats")

    errors = alone_errors(beats, first, last)
    if errors != commands.FRAME_SIZE:
        raise AssertionError(f"inter_ahead: round {index} ends with ERROR {errors}, "
                             f"expected {commands.FRAME_SIZE}")


def alias_rounds():
    """Frame indexes of P, of the rejected frames and of S in every round of
    inter_alias."""
    first = 0
    for rejected, distance, _, _ in ALIAS_ROUNDS:
        frames = [first + 1 + 16 * k for k in range(rejected)]
        yield first, frames, frames[-1] + distance
        first = frames[-1] + distance + 1


def check_inter_alias(beats, result):
    """The inter block of every frame S equals its own inter beats, and each
    round played alone ends with FRAME_SIZE only."""
    rounds = list(alias_rounds())
    if rounds[-1][2] + 1 != len(beats.frames):
        raise AssertionError(f"inter_alias: {len(beats.frames)} frames in {len(rounds)} rounds")

    for index, ((first, rejected, last), (_, distance, intra_ahead, _)) in \
            enumerate(zip(rounds, ALIAS_ROUNDS)):
        width = 16 if intra_ahead else 8
        shapes = [frame_size(beats, beats.frames[f][0]) for f in [first] + rejected + [last]]
        if shapes != [(8, 8)] + [(0, 8)] * len(rejected) + [(width, 8)]:
            raise AssertionError(f"inter_alias: round {index} has frames of {shapes}")
        numbers = [(beats.coef[beats.frames[f][0]][1] >> 36) & 0xF for f in rejected]
        if len(set(numbers)) != 1 or any(beats.frames[f][1] is None for f in rejected):
            raise AssertionError(f"inter_alias: round {index} has rejected frames of "
                                 f"numbers {numbers} or without inter beats")

        # S: frame start, tile start, the intra block if any, the inter block
        coef_index = beats.frames[last][0]
        number, own = own_words("inter_alias", beats, last)
        if (number - numbers[0]) % 16 != distance % 16:
            raise AssertionError(f"inter_alias: round {index}, frame {number} is not "
                                 f"{distance} frames after frame {numbers[0]}")
        geometry = layout.Geometry(width, 8)
        start = result.frames[coef_index]
        if intra_ahead:
            intra_fields = commands.decode_block(beats.coef[coef_index + 2][1])
            if intra_fields.inter:
                raise AssertionError(f"inter_alias: frame {number} has no intra block ahead")
            start += sum(piece.pixel_beats
                         for piece in layout.transform_blocks(intra_fields, geometry, 0, 0))
        fields = commands.decode_block(beats.coef[coef_index + 2 + int(intra_ahead)][1])
        if not fields.inter or not fields.skip:
            raise AssertionError(f"inter_alias: frame {number} is no inter skip block")
        expected = skip_beats(fields, geometry, int(intra_ahead), own)
        if result.pixels[start:start + len(expected)] != expected:
            raise AssertionError(f"inter_alias: round {index}, frame {number} differs "
                                 f"from its own beats")

        errors = alone_errors(beats, first, last)
        if errors != commands.FRAME_SIZE:
            raise AssertionError(f"inter_alias: round {index} ends with ERROR {errors}, "
                                 f"expected {commands.FRAME_SIZE}")


# -----------------------------------------------------------------------------
# Inter holds
# -----------------------------------------------------------------------------

HOLD_DIGITS = 11
HOLD_COEF = 0
HOLD_PIXEL = 1


def holds_inter_ahead(beats, result):
    """A's first beat waits for C+1's frame start, C's for Y's first pixel."""
    words = []
    for first, rejected, last in ahead_rounds():
        release = beats.frames[rejected + 1][0]
        words.append(HOLD_COEF << 40 | release << 20 | beats.frames[first][1])
        release = result.frames[beats.frames[last][0]]
        words.append(HOLD_PIXEL << 40 | release << 20 | beats.frames[rejected][1])
    return words


def lead_pixel(beats, result, frame):
    """The pixel beat whose departure lets the first inter beat of frame go
    by the lead rule: the first of frames frame-7 to frame-1, else the first
    of frame or a later frame. A pixel beat of frame or later leaves only
    after frame's own frame start has been accepted, so it meets both
    conditions of the rule."""
    window = range(max(0, frame - core.InterSource.LEAD), frame)
    for candidate in itertools.chain(window, range(frame, len(beats.frames))):
        pixel = result.frames.get(beats.frames[candidate][0])
        if pixel is not None:
            return pixel
    raise AssertionError(f"frame {frame} is followed by no pixel beat")


def release_frame(beats, result, kind, release):
    """The frame of a hold's releasing beat."""
    if kind == HOLD_COEF:
        starts = [coef for coef, _ in beats.frames]
    else:
        starts = [result.frames.get(coef) for coef, _ in beats.frames]
    return max(frame for frame, start in enumerate(starts)
               if start is not None and start <= release)


def holds_inter_alias(beats, result):
    """X's first beat waits for P's first pixel beat. In the held round it
    waits for the last command of X+15 instead, and the first beats of the
    later rejected frames for S's first pixel beat."""
    words = []
    for (first, rejected, last), (_, _, _, held) in zip(alias_rounds(), ALIAS_ROUNDS):
        if held:
            holds = [(rejected[0], HOLD_COEF, beats.frames[rejected[0] + 16][0] - 1)]
            holds += [(frame, HOLD_PIXEL, result.frames[beats.frames[last][0]])
                      for frame in rejected[1:]]
        else:
            holds = [(rejected[0], HOLD_PIXEL, result.frames[beats.frames[first][0]])]

        # The bench paces only frames after the first 8 of a case by the lead
        # rule, so a hold on an earlier frame must keep the rule itself. No
        # hold of frame F may wait for a command after the frame start of
        # F + 17, nor for a pixel beat of F + 17 or later, since the core may
        # keep that frame start until F's first beat has been dropped.
        for frame, kind, release in holds:
            paced = frame > core.InterSource.LEAD
            if not paced and (kind != HOLD_PIXEL or release < lead_pixel(beats, result, frame)):
                raise AssertionError(f"inter_alias: the hold of frame {frame} breaks the lead rule")
            after = release_frame(beats, result, kind, release) - frame
            late_command = (kind == HOLD_COEF and after >= 17
                            and release > beats.frames[frame + 17][0])
            if late_command or after > 17 or (kind == HOLD_PIXEL and after == 17):
                raise AssertionError(f"inter_alias: the hold of frame {frame} waits past "
                                     f"the frame start of frame {frame} + 17")
            words.append(kind << 40 | release << 20 | beats.frames[frame][1])
    return words


HOLDS = {"inter_ahead": holds_inter_ahead, "inter_alias": holds_inter_alias}


CASES = {
    "transforms": (case_transforms, 0),
    "intra_modes": (case_intra_modes, 0),
    "intra_modes_32": (case_intra_modes_32, 0),
    "split_4x4": (case_split_4x4, 0),
    "above_right": (case_above_right, 0),
    "tiles": (case_tiles, 0),
    "frame_sizes": (case_frame_sizes, 0),
    "frame_reject": (case_frame_reject, commands.FRAME_SIZE),
    "beat_count": (case_beat_count, commands.BEAT_COUNT),
    "commands": (case_commands, commands.COMMAND),
    "back_to_back": (case_back_to_back, 0),
    "workload": (case_workload, 0),
    "width4096": (case_width4096, 0),
    "height2160": (case_height2160, 0),
    "resets": (case_resets, 0),
    "lossless": (case_lossless, 0),
    "inter_lost": (case_inter_lost, commands.INTER_FRAME),
    "stall_chain": (case_stall_chain, 0),
    "inter_stale": (case_inter_stale, commands.FRAME_SIZE),
    "inter_surplus": (case_inter_surplus, 0),
    "inter_unused": (case_inter_unused, commands.COMMAND, check_inter_unused),
    "inter_idle": (case_inter_idle, commands.FRAME_SIZE | commands.COMMAND, check_inter_idle),
    "inter_ahead": (case_inter_ahead, commands.FRAME_SIZE, check_inter_ahead),
    "inter_alias": (case_inter_alias, commands.FRAME_SIZE, check_inter_alias),
}


def generate(name, seed, folder):
    build, errors, *checks = CASES[name]
    frames = build(random.Random(1000 + seed))
    beats = encoder.encode(frames)
    result = core.run(beats)
    # The case's own checks go first, since they name the frame that fails.
    for check in checks:
        check(beats, result)
    if result.errors != errors:
        raise AssertionError(f"{name}: ERROR {result.errors}, expected {errors}")
    casefile.write_case(folder / name, beats, result, GENERATOR,
                        figures=name == "workload")
    if name in HOLDS:
        casefile.write_words(folder / name / "holds.hex", HOLDS[name](beats, result),
                             HOLD_DIGITS, GENERATOR)
    print(f"{name:16s} frames {len(frames):3d}  coef {len(beats.coef):6d}  "
          f"inter {len(beats.inter):6d}  pix {len(result.pixels):6d}  "
          f"error {result.errors}")


def differences(name, fresh):
    """Files of a case that differ from a fresh generation."""
    found = []
    for path in sorted((fresh / name).iterdir()):
        committed = HERE / name / path.name
        if not committed.is_file() or committed.read_bytes() != path.read_bytes():
            found.append(committed)
    return found


def main(arguments):
    # --check regenerates under build/ and compares with the committed folders.
    check = "--check" in arguments
    names = [name for name in arguments if name != "--check"]
    unknown = set(names) - set(CASES)
    if unknown:
        raise SystemExit(f"unknown case {sorted(unknown)}")
    folder = HERE.parents[1] / "build" / "model" / "cases" if check else HERE
    stale = []
    for seed, name in enumerate(CASES):
        if not names or name in names:
            generate(name, seed, folder)
            if check:
                stale += differences(name, folder)
    for path in stale:
        print(f"stale: {path.relative_to(HERE.parents[1])}")
    if check:
        print(f"{len(CASES) if not names else len(names)} cases checked, "
              f"{len(stale)} stale files")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
