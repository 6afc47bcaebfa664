# =============================================================================
# encoder.py : frames to coefficient and inter-sample beats
# =============================================================================

from dataclasses import dataclass, field, replace

import numpy as np

from . import commands, layout, transform

# Dequantizer step of every coefficient at qindex 0
LOSSLESS_STEP = 4


@dataclass
class TileStart:
    sb_col_start: int
    sb_col_end: int
    sb_row_start: int
    sb_row_end: int


@dataclass
class RawCommand:
    """A command word sent as it is, for the error cases."""
    data: int


@dataclass
class RawCoefficients:
    """Coefficient beats sent outside any block, for the error cases."""
    beats: list


@dataclass
class Frame:
    width: int
    height: int
    number: int
    items: list = field(default_factory=list)
    stray_inter: list = field(default_factory=list)  # inter words of a rejected frame
    surplus_inter: list = field(default_factory=list)  # inter words after the frame's own
    lossless: bool = False
    lose_inter_first: bool = False   # leaves the inter_first beat out of the stream


@dataclass
class SentTransform:
    """Where one transform block's beats went, for the figure table."""
    frame: int          # coef index of the frame-start beat
    block: object
    transform: layout.TransformBlock
    first_coef: object  # coef index of its first coefficient beat, or None


class Encoder:
    def __init__(self):
        self.beats = commands.Beats()
        self._frame = None
        self._walk = None

    def add(self, frame):
        self._frame = [len(self.beats.coef), None]
        self.beats.frames.append(self._frame)
        self._number = frame.number
        self._geometry = layout.Geometry(frame.width, frame.height)
        self._walk = None
        self._lossless = frame.lossless
        self._inter_first = True
        self._lose_inter_first = frame.lose_inter_first
        self._command(commands.frame_start(frame.width, frame.height, frame.number,
                                           frame.lossless))
        for word in frame.stray_inter:
            self._inter(word)
        for item in frame.items:
            self._item(item)
        for word in frame.surplus_inter:
            self._inter(word)

    def _item(self, item):
        if isinstance(item, TileStart):
            self._command(commands.tile_start(item.sb_col_start, item.sb_col_end,
                                              item.sb_row_start, item.sb_row_end))
            self._walk = layout.TileWalk(self._geometry, item.sb_col_start,
                                         item.sb_col_end, item.sb_row_start,
                                         item.sb_row_end)
        elif isinstance(item, commands.Block):
            self._block(item)
        elif isinstance(item, RawCommand):
            self._command(item.data)
        elif isinstance(item, RawCoefficients):
            for values in item.beats:
                self.beats.coef.append((0, commands.pack_coefficients(values)))
        else:
            raise TypeError(f"unknown frame item {item!r}")

    def _command(self, word):
        self.beats.coef.append((1, word))

    def _inter(self, word):
        first, self._inter_first = self._inter_first, False
        if first and self._lose_inter_first:
            return
        if first:
            self._frame[1] = len(self.beats.inter)
        self.beats.inter.append((int(first), self._number, word))

    # -------------------------------------------------------------------------
    # Blocks
    # -------------------------------------------------------------------------

    def _block(self, block):
        self._command(commands.block_command(block))
        position = self._walk.place(block.bsize)
        if position is None:
            raise ValueError("block placed past the end of its tile")
        shape = replace(block, tx_size=0) if self._lossless else block
        transforms = layout.transform_blocks(shape, self._geometry, *position)

        data = []
        for transform in transforms:
            first = None
            if not block.skip:
                first = len(self.beats.coef) + len(data)
                data += self._coefficient_beats(block, transform)
            self.beats.transforms.append(
                SentTransform(self._frame[0], block, transform, first))
        if block.beat_error < 0:
            data = data[:block.beat_error]
        elif block.beat_error > 0:
            data += [[1000 * (k + 1) for k in range(8)]] * block.beat_error
        for values in data:
            self.beats.coef.append((0, commands.pack_coefficients(values)))

        if block.inter:
            for transform in transforms:
                self._inter_beats(block, transform)

    @staticmethod
    def _coefficient_beats(block, transform):
        values = np.asarray(block.coefs(transform), dtype=np.int64).reshape(-1)
        if len(values) != transform.size * transform.size:
            raise ValueError("coefficient count does not match the transform size")
        return [list(values[k:k + 8]) for k in range(0, len(values), 8)]

    def _inter_beats(self, block, transform):
        pixels = np.asarray(block.prediction(transform), dtype=np.int64)
        for _, _, column in commands.column_beats(pixels):
            self._inter(commands.pack_pixels(column))


def lossless_coefs(residual):
    """Coefficients of a lossless frame that rebuild residual(transform block)."""
    def coefs(block):
        return LOSSLESS_STEP * transform.forward_wht_2d(residual(block))
    return coefs


def encode(frames):
    encoder = Encoder()
    for frame in frames:
        encoder.add(frame)
    return encoder.beats
