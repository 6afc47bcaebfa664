# =============================================================================
# commands.py : coefficient-stream command and beat packing
# =============================================================================

from dataclasses import dataclass, field

FRAME_START = 1
TILE_START = 2
BLOCK = 3

BEAT_COUNT = 1
COMMAND = 2
FRAME_SIZE = 4
INTER_FRAME = 8


@dataclass
class Block:
    """One block command and the content that goes with it."""
    bsize: int
    inter: bool = False
    skip: bool = False
    tx_size: int = 0
    y_mode: int = 0
    sub_modes: tuple = (0, 0, 0, 0)
    uv_mode: int = 0
    coefs: object = None        # callable(transform block) -> size x size array
    prediction: object = None   # callable(transform block) -> size x size pixels
    beat_error: int = 0         # +1 sends one surplus beat, -1 leaves one out
    tag: object = None          # marks the block for the figure table


# -----------------------------------------------------------------------------
# Command words
# -----------------------------------------------------------------------------

def frame_start(width, height, number, lossless=0):
    return (FRAME_START | (width & 0xFFFF) << 4 | (height & 0xFFFF) << 20
            | (number & 0xF) << 36 | (int(lossless) & 1) << 40)


def tile_start(sb_col_start, sb_col_end, sb_row_start, sb_row_end):
    return (TILE_START | sb_col_start << 4 | sb_col_end << 11
            | sb_row_start << 18 | sb_row_end << 25)


def block_command(block):
    word = BLOCK | block.bsize << 4 | int(block.inter) << 8 | int(block.skip) << 9
    word |= block.tx_size << 10 | block.y_mode << 12 | block.uv_mode << 32
    for index, mode in enumerate(block.sub_modes):
        word |= mode << (16 + 4 * index)
    return word


@dataclass
class BlockFields:
    bsize: int
    inter: bool
    skip: bool
    tx_size: int
    y_mode: int
    sub_modes: tuple
    uv_mode: int


def decode_block(word):
    return BlockFields(
        bsize=(word >> 4) & 0xF,
        inter=bool((word >> 8) & 1),
        skip=bool((word >> 9) & 1),
        tx_size=(word >> 10) & 0x3,
        y_mode=(word >> 12) & 0xF,
        sub_modes=tuple((word >> (16 + 4 * index)) & 0xF for index in range(4)),
        uv_mode=(word >> 32) & 0xF,
    )


# -----------------------------------------------------------------------------
# Data beats
# -----------------------------------------------------------------------------

def pack_coefficients(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFFFF) << (16 * index)
    return word


def unpack_coefficients(word):
    values = []
    for index in range(8):
        value = (word >> (16 * index)) & 0xFFFF
        values.append(value - 65536 if value & 0x8000 else value)
    return values


def pack_pixels(column):
    word = 0
    for index, value in enumerate(column):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def unpack_pixels(word):
    return [(word >> (8 * index)) & 0xFF for index in range(4)]


def column_beats(pixels):
    """Beats of a size x size pixel block: column by column, top to bottom."""
    size = len(pixels)
    for column in range(size):
        for row in range(0, size, 4):
            yield column, row, [pixels[row + k][column] for k in range(4)]


@dataclass
class Beats:
    """Both input streams and the index of every frame in them."""
    coef: list = field(default_factory=list)       # (cmd, data)
    inter: list = field(default_factory=list)      # (first, frame, data)
    frames: list = field(default_factory=list)     # [coef index, inter index]
    transforms: list = field(default_factory=list)  # per sent transform block
