# =============================================================================
# core.py : vp9_ipr behaviour at its ports, beat by beat
# =============================================================================
#
# Command decoding, beat count errors and frame alignment follow the vp9_ipr
# interface document, reconstruction the *VP9 Bitstream and Decoding Process
# Specification*.

from collections import Counter
from dataclasses import dataclass, field, replace

import numpy as np

from . import commands, intra, layout, transform
from .commands import BEAT_COUNT, COMMAND, FRAME_SIZE, INTER_FRAME

SUBSTITUTE_PIXEL = 128


class StreamError(Exception):
    """The streams would make the block stall or read an undecoded pixel."""


@dataclass
class PixelBeat:
    data: int
    x: int
    y: int
    plane: int
    last: bool

    def word(self):
        return (self.data | self.x << 32 | self.y << 44 | self.plane << 56
                | int(self.last) << 58)


@dataclass
class FrameState:
    geometry: layout.Geometry
    number: int
    planes: list
    lossless: bool = False
    substitute: bool = False    # inter beats replaced by 128 until the frame ends


@dataclass
class PendingBlock:
    fields: commands.BlockFields
    transforms: list
    beats_due: int
    values: list = field(default_factory=list)


@dataclass
class Result:
    pixels: list
    errors: int
    frames: dict       # coef index of a frame-start beat -> first pixel index
    transforms: dict   # (frame, plane, x, y) -> index of the first pixel beat


def _new_planes(geometry):
    shapes = [(64 * geometry.sb_rows, 64 * geometry.sb_cols)]
    shapes += [(32 * geometry.sb_rows, 32 * geometry.sb_cols)] * 2
    return [np.full(shape, -1, dtype=np.int64) for shape in shapes]


class InterSource:
    """Inter beats with the frame alignment of the interface document.

    The beats after a first beat belong to its frame, and are dropped once
    the adder has left that frame or when the first beat itself was not
    taken. A frame that had an inter block command but put no inter block
    into the walk has its number closed when the adder moves on to the next
    frame with blocks. A number is closed once for each such frame, and
    each of its next first beats up to that count is dropped with its
    frame, whatever its distance from the adder's frame. A first beat that
    is taken also opens the 8 numbers behind it.

    Motion compensation sends a frame's first beat no more than LEAD frames
    ahead of the frame at the adder, so until then that beat and the rest
    of the stream behind it have not arrived."""

    LEAD = 7

    def __init__(self, beats, frames=()):
        self.beats = beats
        self.position = 0
        self.adder = None
        self.adder_ordinal = -1
        self.tag = None
        self.tag_live = False
        self.closed = Counter()
        self.closing = Counter()
        self.ordinal = {inter: ordinal for ordinal, (_, inter) in enumerate(frames)
                        if inter is not None}
        self.started = False
        self.number = None
        self.frame_inter = False
        self.frame_inter_walk = False
        self.new_frame = False

    def _arrived(self, position):
        ordinal = self.ordinal.get(position)
        return ordinal is None or ordinal <= self.LEAD or \
            self.adder_ordinal >= ordinal - self.LEAD

    def frame_start(self, number):
        """Every frame-start command, taken or rejected."""
        if self.started and self.frame_inter and not self.frame_inter_walk:
            self.closing[self.number] += 1
        self.started = True
        self.number = number
        self.frame_inter = False
        self.frame_inter_walk = False
        self.new_frame = True

    def inter_command(self):
        """A block command with its inter flag set, taken or dropped."""
        if self.started:
            self.frame_inter = True

    def block_taken(self, inter):
        """A block command that the walk takes."""
        if inter:
            self.frame_inter_walk = True

    def step(self, number, ordinal=-1):
        """A transform block of frame number reaches the adder."""
        self.adder_ordinal = ordinal
        if self.new_frame:
            self.closed.update(self.closing)
            self.closing.clear()
            self.tag_live = False
            self.adder = number
            self.new_frame = False
        self._drop_gone()

    def _drop_gone(self):
        while self.position < len(self.beats):
            first, frame, _ = self.beats[self.position]
            if first and not self._arrived(self.position):
                return
            if first and self.closed[frame] > 0:
                self._drop_closed(frame)
            elif first or self.tag_live:
                return
            self.position += 1

    def _drop_closed(self, frame):
        self.tag = frame
        self.tag_live = False
        self.closed[frame] -= 1

    def take(self, number):
        """The next beat of frame number, or None if a later frame's is at the head."""
        self._drop_gone()
        while self.position < len(self.beats):
            first, frame, data = self.beats[self.position]
            if first and self.closed[frame] > 0:
                self._drop_closed(frame)
                self.position += 1
                self._drop_gone()
                continue
            distance = (number - (frame if first else self.tag)) % 16
            if distance > 8:
                return None
            if first:
                self.tag = frame
                self.tag_live = distance == 0
                if distance == 0:
                    for k in range(1, 9):
                        self.closed[(frame - k) % 16] = 0
            self.position += 1
            if distance == 0:
                return data
            self._drop_gone()
        raise StreamError(f"inter stream ran out in frame {number}")


class Core:
    def __init__(self, inter_beats, frames=()):
        self.inter = InterSource(inter_beats, frames)
        self.ordinals = {coef: ordinal for ordinal, (coef, _) in enumerate(frames)}
        self.frame_ordinal = -1
        self.errors = 0
        self.pixels = []
        self.frame_pixels = {}
        self.transform_pixels = {}
        self.frame = None
        self.frame_key = None
        self.walk = None
        self.pending = None
        self.dropping = "frame"

    def run(self, coef_beats):
        for index, (cmd, data) in enumerate(coef_beats):
            if cmd:
                self.command(index, data)
            else:
                self.coefficients(data)
        return Result(self.pixels, self.errors, self._frame_starts(),
                      self.transform_pixels)

    def _frame_starts(self):
        # A frame's first pixel index counts only if the frame sent a pixel.
        keys = sorted(self.frame_pixels)
        ends = [self.frame_pixels[key] for key in keys[1:]] + [len(self.pixels)]
        return {key: (self.frame_pixels[key] if self.frame_pixels[key] < end else None)
                for key, end in zip(keys, ends)}

    # -------------------------------------------------------------------------
    # Coefficient stream
    # -------------------------------------------------------------------------

    def coefficients(self, data):
        if self.pending is not None:
            self.pending.values += commands.unpack_coefficients(data)
            if len(self.pending.values) == 8 * self.pending.beats_due:
                self.finish_block()
        elif self.dropping is None:
            self.errors |= BEAT_COUNT

    def command(self, index, data):
        if self.pending is not None:
            self.errors |= BEAT_COUNT
            self.finish_block()
        if self.dropping == "block":
            self.dropping = None

        opcode = data & 0xF
        if opcode == commands.BLOCK and (data >> 8) & 1:
            self.inter.inter_command()
        if opcode == commands.FRAME_START:
            self.frame_start(index, data)
        elif self.dropping == "frame":
            return
        elif opcode == commands.TILE_START:
            self.tile_start(data)
        elif self.dropping == "tile":
            return
        elif opcode == commands.BLOCK:
            self.block(data)
        else:
            self.errors |= COMMAND
            self.dropping = "block"

    def frame_start(self, index, data):
        width = (data >> 4) & 0xFFFF
        height = (data >> 20) & 0xFFFF
        self.inter.frame_start((data >> 36) & 0xF)
        self.frame_ordinal = self.ordinals.get(index, -1)
        self.frame_pixels[index] = len(self.pixels)
        self.frame_key = index
        self.walk = None
        if not layout.size_is_valid(width, height):
            self.errors |= FRAME_SIZE
            self.frame = None
            self.dropping = "frame"
            return
        geometry = layout.Geometry(width, height)
        self.frame = FrameState(geometry, (data >> 36) & 0xF, _new_planes(geometry),
                                lossless=bool((data >> 40) & 1))
        self.dropping = None

    def tile_start(self, data):
        col_start, col_end = (data >> 4) & 0x7F, (data >> 11) & 0x7F
        row_start, row_end = (data >> 18) & 0x7F, (data >> 25) & 0x7F
        geometry = self.frame.geometry
        columns_ok = col_start < col_end <= geometry.sb_cols
        rows_ok = row_start < row_end <= geometry.sb_rows
        if not (columns_ok and rows_ok):
            self.errors |= COMMAND
            self.walk = None
            self.dropping = "tile"
            return
        self.walk = layout.TileWalk(geometry, col_start, col_end, row_start, row_end)
        self.dropping = None

    def _block_is_bad(self, fields):
        if fields.bsize >= len(layout.BLOCK_SIZES) or self.walk is None:
            return True
        if not layout.luma_transform_fits(fields.bsize, fields.tx_size):
            return True
        return self.walk.next_position() is None

    def _modes_are_bad(self, fields):
        if fields.inter:
            return False
        luma = fields.sub_modes if fields.bsize < layout.BLOCK_8X8 else (fields.y_mode,)
        return any(mode > intra.TM for mode in luma + (fields.uv_mode,))

    def block(self, data):
        fields = commands.decode_block(data)

        # tx_size ignored in a lossless frame, ahead of every check
        if self.frame.lossless:
            fields = replace(fields, tx_size=0)

        if self._block_is_bad(fields):
            self.errors |= COMMAND
            self.dropping = "block"
            return
        if self._modes_are_bad(fields):
            self.errors |= COMMAND
        self.inter.block_taken(fields.inter)
        position = self.walk.place(fields.bsize)
        transforms = layout.transform_blocks(fields, self.frame.geometry, *position)
        beats = 0 if fields.skip else sum(t.beats for t in transforms)
        self.pending = PendingBlock(fields, transforms, beats)
        if beats == 0:
            self.finish_block()

    # -------------------------------------------------------------------------
    # Reconstruction
    # -------------------------------------------------------------------------

    def finish_block(self):
        pending, self.pending = self.pending, None
        values = pending.values + [0] * (8 * pending.beats_due - len(pending.values))
        offset = 0
        for block in pending.transforms:
            coefs = None
            if not pending.fields.skip:
                count = block.size * block.size
                coefs = values[offset:offset + count]
                offset += count
            self.reconstruct(pending.fields, block, coefs)

    def reconstruct(self, fields, block, coefs):
        self.inter.step(self.frame.number, self.frame_ordinal)
        if fields.inter:
            prediction = self.inter_prediction(block)
        else:
            prediction = self.intra_prediction(block)
        residual = 0
        if coefs is not None and self.frame.lossless:
            residual = transform.inverse_wht_2d(coefs)
        elif coefs is not None:
            residual = transform.inverse_2d(coefs, block.size, block.row_adst,
                                            block.col_adst)
        pixels = np.clip(prediction + residual, 0, 255)
        plane = self.frame.planes[block.plane]
        plane[block.y:block.y + block.size, block.x:block.x + block.size] = pixels
        self.emit(block, pixels)

    def inter_prediction(self, block):
        pixels = np.full((block.size, block.size), SUBSTITUTE_PIXEL, dtype=np.int64)
        for column in range(block.size):
            for row in range(0, block.size, 4):
                word = self.inter_beat()
                if word is not None:
                    pixels[row:row + 4, column] = commands.unpack_pixels(word)
        return pixels

    def inter_beat(self):
        # A later frame's beat at the head is left for its own frame, and
        # every inter beat of this frame becomes 128 from then on.
        if self.frame.substitute:
            return None
        word = self.inter.take(self.frame.number)
        if word is None:
            self.errors |= INTER_FRAME
            self.frame.substitute = True
        return word

    def intra_prediction(self, block):
        geometry = self.frame.geometry
        shift = 0 if block.plane == 0 else 1
        have_above = block.y > 0
        have_left = block.x > (self.walk.left_x >> shift)
        try:
            above, left, corner = intra.edges(
                self.frame.planes[block.plane], block.x, block.y, block.size,
                have_above, have_left, block.have_right,
                geometry.decoded_width(block.plane) - 1,
                geometry.decoded_height(block.plane) - 1)
        except intra.UndecodedPixel as error:
            raise StreamError(str(error)) from error
        return intra.predict(block.mode, block.size, above, left, corner,
                             have_above, have_left)

    def emit(self, block, pixels):
        key = (self.frame_key, block.plane, block.x, block.y)
        self.transform_pixels[key] = len(self.pixels)
        for column, row, values in commands.column_beats(pixels):
            last = column == block.size - 1 and row == block.size - 4
            self.pixels.append(PixelBeat(commands.pack_pixels(values),
                                         block.x + column, block.y + row,
                                         block.plane, last))


def run(beats):
    """Expected pixel beats and ERROR register for a pair of input streams."""
    return Core(beats.inter, beats.frames).run(beats.coef)
