#!/usr/bin/env python3
# =============================================================================
# recon_vectors.py : test vectors for the predictor and adder testbench
# =============================================================================
#
# Run from the repository root: python3 tb/unit/recon_vectors.py OUTDIR
# Writes one folder per case with tokens.hex, resid.hex, inter.hex and
# pix.hex, from the reference model's superblock walk and intra prediction.

import random
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import casefile, commands, intra, layout  # noqa: E402

GENERATOR = "tb/unit/recon_vectors.py"

# Residual release rules of the testbench, per transform block
FLOW = 0        # residuals follow each other freely
DRAIN = 1       # first residual waits until every earlier pixel has left
AFTER = 2       # first residual waits DELAY cycles after the last earlier one

# Figures the testbench measures, per transform block
TAG_NONE = 0
TAG_CHAIN = 1     # intra block whose edge needs the previous block
TAG_LATENCY = 2   # adder depth from the first residual to the pixel port
TAG_BLOCK32 = 3   # back-to-back inter 32x32 blocks

PARTITION_NONE, PARTITION_HORZ, PARTITION_VERT, PARTITION_SPLIT = range(4)

# bsize codes of the square sizes and of their halves
SQUARE = {8: 3, 16: 6, 32: 9, 64: 12}
HORZ_HALF = {8: 2, 16: 5, 32: 8, 64: 11}
VERT_HALF = {8: 1, 16: 4, 32: 7, 64: 10}

# Predicted pixel of an inter beat that a later frame's beat stands in for
FILL_PIXEL = 128


@dataclass
class InterPlan:
    """How a frame's inter beats reach the inter stream."""
    cut: int = None           # beats sent before the stream moves on to the next frame
    lose_first: bool = False  # first beat lost ahead of a core reset, the rest sent unaligned
    surplus: int = 0          # beats of this frame sent after its last one
    stray: int = None         # frame number of a lone inter_first beat after this frame's beats


# -----------------------------------------------------------------------------
# Frame decoding in the walk's order
# -----------------------------------------------------------------------------

class Frame:
    """One frame: its planes, the tokens sent and the expected pixel beats."""

    def __init__(self, width, height, number, case, plan=None):
        self.geometry = layout.Geometry(width, height)
        self.number = number
        self.case = case
        self.plan = plan or InterPlan()
        shapes = [(64 * self.geometry.sb_rows, 64 * self.geometry.sb_cols)]
        shapes += [(32 * self.geometry.sb_rows, 32 * self.geometry.sb_cols)] * 2
        self.planes = [np.full(shape, -1, dtype=np.int64) for shape in shapes]

    def tiles(self, columns):
        """Tile column bounds in superblocks, as even as VP9 makes them."""
        sb_cols = self.geometry.sb_cols
        bounds = [(i * sb_cols) // columns for i in range(columns + 1)]
        return [(bounds[i], bounds[i + 1]) for i in range(columns) if bounds[i] < bounds[i + 1]]

    def run(self, tile_columns, chooser):
        self.case.start_frame(self.number, self.plan)
        for col_start, col_end in self.tiles(tile_columns):
            walk = layout.TileWalk(self.geometry, col_start, col_end, 0, self.geometry.sb_rows)
            for sb_row in range(self.geometry.sb_rows):
                for sb_col in range(col_start, col_end):
                    self.superblock(walk, 8 * sb_col, 8 * sb_row, 64, chooser)
            assert walk.is_complete()
        self.case.end_frame()

    def superblock(self, walk, mi_col, mi_row, size, chooser):
        geometry = self.geometry
        if mi_col >= geometry.mi_cols or mi_row >= geometry.mi_rows:
            return
        half = size // 16
        if size == 8:
            has_rows = has_cols = True
        else:
            has_rows = mi_row + half < geometry.mi_rows
            has_cols = mi_col + half < geometry.mi_cols
        if has_rows and has_cols:
            allowed = (PARTITION_NONE, PARTITION_HORZ, PARTITION_VERT, PARTITION_SPLIT)
        elif has_cols:
            allowed = (PARTITION_HORZ, PARTITION_SPLIT)
        elif has_rows:
            allowed = (PARTITION_VERT, PARTITION_SPLIT)
        else:
            allowed = (PARTITION_SPLIT,)
        partition = chooser.partition(size, mi_col, mi_row, allowed)
        assert partition in allowed

        if size == 8:
            bsize = {PARTITION_NONE: 3, PARTITION_HORZ: 2, PARTITION_VERT: 1,
                     PARTITION_SPLIT: 0}[partition]
            self.block(walk, mi_col, mi_row, bsize, chooser)
        elif partition == PARTITION_NONE:
            self.block(walk, mi_col, mi_row, SQUARE[size], chooser)
        elif partition == PARTITION_HORZ:
            self.block(walk, mi_col, mi_row, HORZ_HALF[size], chooser)
            if has_rows:
                self.block(walk, mi_col, mi_row + half, HORZ_HALF[size], chooser)
        elif partition == PARTITION_VERT:
            self.block(walk, mi_col, mi_row, VERT_HALF[size], chooser)
            if has_cols:
                self.block(walk, mi_col + half, mi_row, VERT_HALF[size], chooser)
        else:
            for dy in (0, half):
                for dx in (0, half):
                    self.superblock(walk, mi_col + dx, mi_row + dy, size // 2, chooser)

    def block(self, walk, mi_col, mi_row, bsize, chooser):
        if mi_col >= self.geometry.mi_cols or mi_row >= self.geometry.mi_rows:
            return
        width, height = layout.BLOCK_SIZES[bsize]
        largest = layout.largest_transform(width, height)
        fields = chooser.block(bsize, largest, mi_col, mi_row)
        position = walk.place(bsize)
        assert position == (mi_col, mi_row), (position, mi_col, mi_row)
        tile_left = walk.left_x
        for transform in layout.transform_blocks(fields, self.geometry, mi_col, mi_row):
            self.transform(fields, transform, tile_left, chooser)

    def transform(self, fields, block, tile_left, chooser):
        geometry = self.geometry
        shift = 0 if block.plane == 0 else 1
        size = block.size
        have_above = block.y > 0
        have_left = block.x > (tile_left >> shift)
        max_x = geometry.decoded_width(block.plane) - 1
        max_y = geometry.decoded_height(block.plane) - 1
        plane = self.planes[block.plane]

        if fields.inter:
            prediction = np.array(chooser.pixels(size), dtype=np.int64)
            self.case.inter_block(prediction)
        else:
            above, left, corner = intra.edges(plane, block.x, block.y, size, have_above,
                                              have_left, block.have_right, max_x, max_y)
            prediction = intra.predict(block.mode, size, above, left, corner,
                                       have_above, have_left)
        residual = None
        if not fields.skip:
            residual = np.array(chooser.residual(size), dtype=np.int64)
        pixels = np.clip(prediction + (0 if residual is None else residual), 0, 255)
        plane[block.y:block.y + size, block.x:block.x + size] = pixels

        token = dict(plane=block.plane, size=size.bit_length() - 3, x=block.x, y=block.y,
                     x_max=max_x, y_max=max_y, inter=int(fields.inter),
                     residual=int(not fields.skip), mode=block.mode if not fields.inter else 0,
                     have_above=int(have_above), have_left=int(have_left),
                     have_right=int(block.have_right), frame=self.number)
        self.case.add(token, block, prediction, residual, pixels, chooser)


# -----------------------------------------------------------------------------
# Case: streams and expected beats
# -----------------------------------------------------------------------------

class Case:
    def __init__(self):
        self.tokens = []
        self.resid = []
        self.inter = []
        self.pix = []
        self.previous = None
        self.number = None
        self.plan = None
        self.count = 0
        self.sent = 0
        self.fills = []
        self.spare = random.Random(1)

    def start_frame(self, number, plan):
        self.number = number
        self.plan = plan
        self.count = 0
        self.sent = 0

    def end_frame(self):
        plan = self.plan
        if plan.cut is not None:
            assert self.sent == plan.cut, "frame has no inter beat past its cut"
        if plan.lose_first:
            assert self.count > 1, "frame has no inter beat after its first"
        for _ in range(plan.surplus):
            self.inter.append(pack_inter(self.spare.getrandbits(32), self.number, False, False))
        if plan.stray is not None:
            self.inter.append(pack_inter(self.spare.getrandbits(32), plan.stray, True, False))

    def inter_block(self, prediction):
        """Sends each beat of an inter transform block or, where the plan
        holds it back, sets its pixels to FILL_PIXEL in place."""
        plan = self.plan
        self.fills = []
        for column, row, values in commands.column_beats(prediction):
            word = commands.pack_pixels(values)
            if plan.lose_first:
                if self.count > 0:
                    self.inter.append(pack_inter(word, self.number, False, False))
                fill = True
            elif plan.cut is not None and self.sent >= plan.cut:
                fill = True
            else:
                self.inter.append(pack_inter(word, self.number, self.sent == 0, True))
                self.sent += 1
                fill = False
            if fill:
                prediction[row:row + 4, column] = FILL_PIXEL
            self.fills.append(fill)
            self.count += 1

    def add(self, token, block, prediction, residual, pixels, chooser):
        dependent = False
        if self.previous is not None and not token["inter"]:
            dependent = touches(self.previous, token)
        flow, delay, tag = chooser.control(token, dependent)
        word = pack_token(token) | flow << 65 | delay << 67 | tag << 75
        self.tokens.append(word)
        self.previous = token

        size = block.size
        fills = self.fills if token["inter"] else [False] * (size * size // 4)
        for index, (column, row, values) in enumerate(commands.column_beats(pixels)):
            last = column == size - 1 and row == size - 4
            word = commands.pack_pixels(values)
            word |= (block.x + column) << 32 | (block.y + row) << 44
            word |= block.plane << 56 | int(last) << 58 | int(fills[index]) << 59
            self.pix.append(word)
            if residual is not None:
                self.resid.append(pack_residuals([residual[row + k][column] for k in range(4)]))

    def write(self, folder):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        casefile.write_words(folder / "tokens.hex", self.tokens, 20, GENERATOR)
        casefile.write_words(folder / "resid.hex", self.resid, 9, GENERATOR)
        casefile.write_words(folder / "inter.hex", self.inter, 10, GENERATOR)
        casefile.write_words(folder / "pix.hex", self.pix, 15, GENERATOR)


def touches(a, b):
    """True when block b's edge (left column, above row with its right part,
    above-left pixel) holds a pixel of block a."""
    if a["plane"] != b["plane"] or a["frame"] != b["frame"]:
        return False
    na, nb = 4 << a["size"], 4 << b["size"]
    above = (a["y"] + na == b["y"] and a["x"] < b["x"] + 2 * nb and a["x"] + na >= b["x"])
    left = (a["x"] + na == b["x"] and a["y"] < b["y"] + nb and a["y"] + na >= b["y"])
    return above or left


def pack_token(t):
    word = t["plane"] | t["size"] << 2 | t["x"] << 4 | t["y"] << 16
    word |= t["x_max"] << 28 | t["y_max"] << 40 | t["inter"] << 52 | t["residual"] << 53
    word |= t["mode"] << 54 | t["have_above"] << 58 | t["have_left"] << 59
    word |= t["have_right"] << 60 | t["frame"] << 61
    return word


def pack_inter(data, frame, first, used):
    """Inter beat with its pins and whether the adder takes it."""
    return data | (frame & 0xF) << 32 | int(first) << 36 | int(used) << 37


def pack_residuals(values):
    word = 0
    for k, value in enumerate(values):
        word |= (int(value) & 0x1FF) << (9 * k)
    return word


# -----------------------------------------------------------------------------
# Choices
# -----------------------------------------------------------------------------

class Random:
    """Random partitions, modes, transform sizes and contents."""

    def __init__(self, seed, inter=0.3, skip=0.2):
        self.rng = random.Random(seed)
        self.inter_share = inter
        self.skip_share = skip

    def partition(self, size, mi_col, mi_row, allowed):
        weights = {PARTITION_NONE: 2, PARTITION_HORZ: 1, PARTITION_VERT: 1, PARTITION_SPLIT: 3}
        return self.rng.choices(allowed, [weights[p] for p in allowed])[0]

    def block(self, bsize, largest, mi_col, mi_row):
        rng = self.rng
        return commands.BlockFields(
            bsize=bsize, inter=rng.random() < self.inter_share,
            skip=rng.random() < self.skip_share, tx_size=rng.randint(0, largest),
            y_mode=rng.randrange(10), sub_modes=tuple(rng.randrange(10) for _ in range(4)),
            uv_mode=rng.randrange(10))

    def pixels(self, size):
        return [[self.rng.randrange(256) for _ in range(size)] for _ in range(size)]

    def residual(self, size):
        rng = self.rng
        spread = rng.choice((3, 12, 40, 255))
        return [[max(-256, min(255, rng.randint(-spread, spread))) for _ in range(size)]
                for _ in range(size)]

    def control(self, token, dependent):
        return FLOW, 0, TAG_CHAIN if dependent else TAG_NONE


class Uniform(Random):
    """Every block the same size, modes cycling through all ten."""

    def __init__(self, seed, block_size, tx_size, inter=0.0, skip=0.25):
        super().__init__(seed, inter, skip)
        self.block_size = block_size
        self.tx_size = tx_size
        self.count = 0

    def partition(self, size, mi_col, mi_row, allowed):
        if size > self.block_size and PARTITION_SPLIT in allowed:
            return PARTITION_SPLIT
        if size == 8 and self.block_size == 4:
            return PARTITION_SPLIT
        return PARTITION_NONE if PARTITION_NONE in allowed else allowed[-1]

    def block(self, bsize, largest, mi_col, mi_row):
        fields = super().block(bsize, largest, mi_col, mi_row)
        modes = tuple((self.count + k) % 10 for k in range(4))
        self.count += 1
        return commands.BlockFields(
            bsize=bsize, inter=fields.inter, skip=fields.skip,
            tx_size=min(self.tx_size, largest), y_mode=modes[0], sub_modes=modes,
            uv_mode=modes[1])


class Scripted(Random):
    """A fixed partition and block function, for the directed cases."""

    def __init__(self, seed, partition, block, control=None, residual=None):
        super().__init__(seed)
        self.partition_rule = partition
        self.block_rule = block
        self.control_rule = control
        self.residual_rule = residual

    def partition(self, size, mi_col, mi_row, allowed):
        choice = self.partition_rule(size, mi_col, mi_row)
        return choice if choice in allowed else allowed[-1]

    def block(self, bsize, largest, mi_col, mi_row):
        return self.block_rule(self, bsize, largest, mi_col, mi_row)

    def residual(self, size):
        if self.residual_rule is None:
            return super().residual(size)
        return self.residual_rule(self, size)

    def control(self, token, dependent):
        if self.control_rule is None:
            return super().control(token, dependent)
        return self.control_rule(self, token, dependent)


def fields(bsize, inter=False, skip=False, tx=0, y_mode=0, sub=(0, 0, 0, 0), uv=0):
    return commands.BlockFields(bsize=bsize, inter=inter, skip=skip, tx_size=tx,
                                y_mode=y_mode, sub_modes=tuple(sub), uv_mode=uv)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_random(seed, frames):
    case = Case()
    rng = random.Random(seed)
    for number in range(frames):
        width = rng.choice((64, 72, 100, 128, 136, 200, 257))
        height = rng.choice((8, 40, 64, 72, 130))
        tiles = rng.choice((1, 1, 2, 4))
        chooser = Random(rng.randrange(1 << 30), inter=rng.choice((0.0, 0.3, 0.6)))
        Frame(width, height, (seed + number) % 16, case).run(tiles, chooser)
    return case


def case_wide(seed):
    """A frame 4,096 pixels wide: the last word of each line SRAM."""
    case = Case()
    Frame(4096, 8, seed % 16, case).run(2, Random(seed, inter=0.3))
    return case


def case_modes(seed):
    """Every mode at every size, with and without each edge, clamped at the
    frame's right and bottom edges."""
    case = Case()
    number = seed % 16
    for block_size, tx in ((4, 0), (8, 0), (8, 1), (16, 2), (32, 3), (64, 3), (16, 0)):
        for width, height in ((72, 72), (136, 40)):
            Frame(width, height, number, case).run(1, Uniform(seed + block_size, block_size, tx))
            number = (number + 1) % 16
    return case


def case_corners(seed):
    """A 16x16 area split into 4x4 blocks in TM and D135, and a whole 64x64
    superblock split into 4x4 blocks, each away from the frame edges."""
    def partition(size, mi_col, mi_row):
        if mi_col >= 8 and mi_row >= 8:
            return PARTITION_SPLIT
        if (mi_col, mi_row) in ((2, 2), (3, 2), (2, 3), (3, 3)) and size == 8:
            return PARTITION_SPLIT
        return PARTITION_SPLIT if size > 16 else PARTITION_NONE

    def block(chooser, bsize, largest, mi_col, mi_row):
        if bsize == 0:
            sub = [chooser.rng.choice((intra.TM, intra.D135, intra.D117, intra.D153))
                   for _ in range(4)]
            if mi_col < 8:
                sub = (intra.TM, intra.D135, intra.D135, intra.TM)
            return fields(0, sub=sub, uv=intra.TM, skip=chooser.rng.random() < 0.3)
        return fields(bsize, tx=chooser.rng.randint(0, largest), y_mode=chooser.rng.randrange(10),
                      uv=chooser.rng.randrange(10))

    case = Case()
    Frame(128, 128, seed % 16, case).run(1, Scripted(seed, partition, block))
    return case


def case_diagonal(seed):
    """D45 and D63 at every 4x4 position of an 8x8 block and at larger sizes."""
    def partition(size, mi_col, mi_row):
        if size > 16:
            return PARTITION_SPLIT
        if size == 16:
            return PARTITION_NONE if (mi_col + mi_row) % 4 == 2 else PARTITION_SPLIT
        return (PARTITION_SPLIT, PARTITION_NONE, PARTITION_HORZ, PARTITION_VERT)[(mi_col + 2 * mi_row) % 4]

    def block(chooser, bsize, largest, mi_col, mi_row):
        mode = (intra.D45, intra.D63)[(mi_col + mi_row) % 2]
        other = intra.D63 if mode == intra.D45 else intra.D45
        return fields(bsize, tx=(mi_col // 2 + mi_row) % (largest + 1), y_mode=mode,
                      sub=(mode, other, other, mode), uv=mode, skip=chooser.rng.random() < 0.5)

    case = Case()
    for width, height in ((64, 64), (100, 72)):
        Frame(width, height, seed % 16, case).run(1, Scripted(seed, partition, block))
    return case


def case_chain(seed):
    """Dependent 4x4 chains: a 64x64 block with 4x4 transforms in modes that
    read the left column and the above row, with residuals always ready."""
    def partition(size, mi_col, mi_row):
        return PARTITION_NONE

    def block(chooser, bsize, largest, mi_col, mi_row):
        return fields(bsize, tx=0, y_mode=chooser.rng.choice((intra.TM, intra.H, intra.DC,
                                                              intra.D153, intra.D207)),
                      uv=intra.TM)

    case = Case()
    Frame(64, 64, seed % 16, case).run(1, Scripted(seed, partition, block))
    return case


def case_chain32(seed):
    """Dependent intra 32x32 blocks in DC and TM, residuals always ready."""
    def partition(size, mi_col, mi_row):
        return PARTITION_SPLIT if size == 64 else PARTITION_NONE

    def block(chooser, bsize, largest, mi_col, mi_row):
        return fields(bsize, tx=3, y_mode=(intra.DC, intra.TM)[(mi_col // 4 + mi_row // 4) % 2],
                      uv=intra.DC)

    case = Case()
    Frame(128, 64, seed % 16, case).run(1, Scripted(seed, partition, block))
    return case


def case_latency(seed):
    """4x4 blocks whose first residual arrives once the adder is idle, and a
    4x4 block three cycles behind the last residual of a 32x32 block."""
    def partition(size, mi_col, mi_row):
        if mi_col < 8:
            return PARTITION_NONE
        return PARTITION_SPLIT

    def block(chooser, bsize, largest, mi_col, mi_row):
        if mi_col < 8:
            return fields(bsize, inter=True, tx=3)
        return fields(bsize, sub=[chooser.rng.randrange(10) for _ in range(4)],
                      uv=chooser.rng.randrange(10))

    def control(chooser, token, dependent):
        if token["size"] != 0 or token["plane"] != 0:
            return FLOW, 0, TAG_NONE
        if token["x"] == 64 and token["y"] == 0:
            return AFTER, 3, TAG_LATENCY
        if token["x"] % 8 == 0 and token["y"] % 8 == 0:
            return DRAIN, 2 + chooser.rng.randrange(4), TAG_LATENCY
        return FLOW, 0, TAG_NONE

    case = Case()
    Frame(128, 64, seed % 16, case).run(1, Scripted(seed, partition, block, control))
    return case


def case_block32(seed):
    """Back-to-back inter 32x32 transform blocks."""
    def partition(size, mi_col, mi_row):
        return PARTITION_NONE

    def block(chooser, bsize, largest, mi_col, mi_row):
        return fields(bsize, inter=True, tx=3)

    def control(chooser, token, dependent):
        return FLOW, 0, TAG_BLOCK32 if token["size"] == 3 else TAG_NONE

    case = Case()
    Frame(128, 64, seed % 16, case).run(1, Scripted(seed, partition, block, control))
    return case


def case_inter_cut(seed):
    """Frame B's inter stream stops partway, so frame C's first beat stands
    at the head while B still needs beats. B's remaining inter beats are
    filled, and C takes its own. Frame A's surplus beats are dropped."""
    case = Case()
    rng = random.Random(seed)
    number = seed % 16
    Frame(128, 64, number, case, InterPlan(surplus=3)).run(
        1, Random(rng.randrange(1 << 30), inter=0.5))
    Frame(136, 72, (number + 1) % 16, case, InterPlan(cut=700)).run(
        2, Random(rng.randrange(1 << 30), inter=0.5))
    Frame(128, 64, (number + 2) % 16, case).run(1, Random(rng.randrange(1 << 30), inter=0.5))
    return case


def case_inter_skew(seed):
    """Reverse skew after a core reset: frame B's first inter beat went
    before the reset, its other beats arrive unaligned and are dropped, and
    frame C's first beat waits at the head while B's inter blocks are filled."""
    case = Case()
    rng = random.Random(seed)
    number = seed % 16
    Frame(128, 64, number, case, InterPlan(lose_first=True)).run(
        1, Random(rng.randrange(1 << 30), inter=0.5))
    Frame(128, 64, (number + 1) % 16, case).run(1, Random(rng.randrange(1 << 30), inter=0.5))
    Frame(72, 40, (number + 2) % 16, case).run(1, Random(rng.randrange(1 << 30), inter=0.5))
    return case


def case_inter_edge(seed):
    """Frame distances at the edges of the rule. A lone first beat 8 frames
    on is dropped as an earlier frame's, and the next frame, 7 on, counts
    as a later one."""
    case = Case()
    rng = random.Random(seed)
    number = seed % 16
    Frame(64, 64, number, case).run(1, Random(rng.randrange(1 << 30), inter=0.5))
    Frame(128, 64, (number + 1) % 16, case, InterPlan(cut=300, stray=(number + 9) % 16)).run(
        1, Random(rng.randrange(1 << 30), inter=0.5))
    Frame(64, 64, (number + 8) % 16, case).run(1, Random(rng.randrange(1 << 30), inter=0.5))
    return case


CASES = {
    "random_a": lambda: case_random(11, 6),
    "random_b": lambda: case_random(23, 6),
    "random_c": lambda: case_random(37, 8),
    "random_d": lambda: case_random(41, 8),
    "random_e": lambda: case_random(53, 8),
    "random_f": lambda: case_random(67, 8),
    "wide": lambda: case_wide(29),
    "modes": lambda: case_modes(5),
    "corners": lambda: case_corners(7),
    "diagonal": lambda: case_diagonal(9),
    "chain": lambda: case_chain(13),
    "latency": lambda: case_latency(17),
    "chain32": lambda: case_chain32(31),
    "block32": lambda: case_block32(19),
    "inter_cut": lambda: case_inter_cut(43),
    "inter_skew": lambda: case_inter_skew(47),
    "inter_edge": lambda: case_inter_edge(59),
}


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: recon_vectors.py OUTDIR [CASE ...]")
    out = Path(sys.argv[1])
    names = sys.argv[2:] or list(CASES)
    for name in names:
        case = CASES[name]()
        case.write(out / name)
        print(f"{name}: {len(case.tokens)} tokens, {len(case.pix)} pixel beats")


if __name__ == "__main__":
    main()
