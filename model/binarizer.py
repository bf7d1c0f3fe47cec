# Block binarizer

from dataclasses import dataclass, field
from typing import NamedTuple

from . import av1_tables as t
from .cdf_image import (ALL_ZERO, EOB_PT, EOB_EXTRA, COEFF_BASE_EOB, COEFF_BASE,
                        COEFF_BR, DC_SIGN, BYPASS)

# Contexts that the descriptor fields own
SKIP_CONTEXTS = 13
DC_SIGN_CONTEXTS = 3


class Symbol(NamedTuple):
    kind: int
    value: int
    ctx: int = 0
    txctx: int = 0
    plane: int = 0
    eob_size: int = 0
    tile_last: int = 0


@dataclass
class Block:
    lane: int
    tx_size: int
    scan_class: int
    plane: int = 0
    skip_ctx: int = 0
    dc_sign_ctx: int = 0
    tile_last: int = 0
    coefficients: list = field(default_factory=list)

    def descriptor(self):
        return (self.lane | self.tx_size << 1 | self.scan_class << 6 | self.plane << 8
                | self.skip_ctx << 9 | self.dc_sign_ctx << 13 | self.tile_last << 15)

    @classmethod
    def from_descriptor(cls, word, coefficients=()):
        return cls(lane=word & 1, tx_size=(word >> 1) & 31, scan_class=(word >> 6) & 3,
                   plane=(word >> 8) & 1, skip_ctx=(word >> 9) & 15,
                   dc_sign_ctx=(word >> 13) & 3, tile_last=(word >> 15) & 1,
                   coefficients=list(coefficients))

    def coded_tx_size(self):
        return self.tx_size if self.tx_size < t.TX_SIZES else t.TX_4X4

    def coded_class(self):
        """Scan class after the substitutions for reserved and unsupported values."""
        tx_size = self.coded_tx_size()
        if self.scan_class not in (t.TX_CLASS_HORIZ, t.TX_CLASS_VERT):
            return t.TX_CLASS_2D
        if t.TX_WIDTH[tx_size] > 16 or t.TX_HEIGHT[tx_size] > 16:
            return t.TX_CLASS_2D
        return self.scan_class

    def coded_skip_ctx(self, clamp=False):
        """skip_ctx as coded: revision C1 limits it to 12, earlier revisions use it as given."""
        return min(self.skip_ctx, SKIP_CONTEXTS - 1) if clamp else self.skip_ctx

    def coded_dc_sign_ctx(self, clamp=False):
        return min(self.dc_sign_ctx, DC_SIGN_CONTEXTS - 1) if clamp else self.dc_sign_ctx

    def context_out_of_range(self):
        return self.skip_ctx >= SKIP_CONTEXTS or self.dc_sign_ctx >= DC_SIGN_CONTEXTS

    def area(self):
        tx_size = self.coded_tx_size()
        return t.CODED_WIDTH[tx_size] * t.CODED_HEIGHT[tx_size]

    def eob(self):
        last = [c for c, value in enumerate(self.coefficients) if value]
        return last[-1] + 1 if last else 0


def eob_context(scan_index, area):
    if scan_index == 0:
        return 0
    if scan_index <= area // 8:
        return 1
    if scan_index <= area // 4:
        return 2
    return 3


class LevelMap:
    """Levels of a block by row and column, limited to 15 as the level map holds them."""

    def __init__(self, block):
        tx_size = block.coded_tx_size()
        self.width = t.CODED_WIDTH[tx_size]
        self.height = t.CODED_HEIGHT[tx_size]
        self.levels = [[0] * self.width for _ in range(self.height)]
        scan = t.scan_order(tx_size, block.coded_class())
        for c, value in enumerate(block.coefficients):
            row, col = divmod(scan[c], self.width)
            self.levels[row][col] = min(abs(value), t.CONTEXT_LEVEL_LIMIT)

    def level(self, row, col):
        if row < self.height and col < self.width:
            return self.levels[row][col]
        return 0

    def base_context(self, row, col, tx_size, tx_class):
        magnitude = sum(min(self.level(row + dr, col + dc), 3)
                        for dr, dc in t.SIG_REF_DIFF_OFFSET[tx_class])
        ctx = min((magnitude + 1) >> 1, 4)
        if tx_class == t.TX_CLASS_2D:
            if row == 0 and col == 0:
                return 0
            return ctx + t.COEFF_BASE_CTX_OFFSET[tx_size][min(row, 4)][min(col, 4)]
        line = row if tx_class == t.TX_CLASS_VERT else col
        return ctx + t.COEFF_BASE_POS_CTX_OFFSET[min(line, 2)]

    def range_context(self, row, col, tx_class):
        magnitude = sum(self.level(row + dr, col + dc)
                        for dr, dc in t.MAG_REF_OFFSET_WITH_TX_CLASS[tx_class])
        magnitude = min((magnitude + 1) >> 1, 6)
        if row == 0 and col == 0:
            return magnitude
        if tx_class == t.TX_CLASS_2D:
            near = row < 2 and col < 2
        elif tx_class == t.TX_CLASS_HORIZ:
            near = col == 0
        else:
            near = row == 0
        return magnitude + (7 if near else 14)


def golomb_bits(level):
    """Exp-Golomb code of level - 14: n - 1 zeros, then the n bits of the value."""
    value = level - t.GOLOMB_OFFSET
    length = value.bit_length()
    return [0] * (length - 1) + [(value >> (length - 1 - i)) & 1 for i in range(length)]


def binarize(block, clamp=False):
    """Symbols of one block in coding order; the last carries the block's tile_last.
    With clamp, out-of-range contexts are coded as revision C1 codes them."""
    tx_size = block.coded_tx_size()
    tx_class = block.coded_class()
    txctx = t.TX_SIZE_CONTEXT[tx_size]
    eob_size = t.EOB_MULTISIZE[tx_size]
    width = t.CODED_WIDTH[tx_size]
    area = block.area()
    if len(block.coefficients) != area:
        raise ValueError("block of %s carries %d coefficients, expected %d"
                         % (t.TX_SIZE_NAMES[tx_size], len(block.coefficients), area))
    scan = t.scan_order(tx_size, tx_class)
    eob = block.eob()
    symbols = []

    def put(kind, value, ctx=0, size=0):
        symbols.append(Symbol(kind, value, ctx, txctx, block.plane, size))

    # Skip flag and end of block
    put(ALL_ZERO, int(eob == 0), block.coded_skip_ctx(clamp))
    if eob:
        eob_pt = t.eob_position_class(eob)
        put(EOB_PT, eob_pt - 1, int(tx_class != t.TX_CLASS_2D), eob_size)
        offset_bits = t.eob_offset_bits(eob)
        if offset_bits:
            put(EOB_EXTRA, offset_bits[0], eob_pt - 3)
            for bit in offset_bits[1:]:
                put(BYPASS, bit)

        # Reverse pass
        levels = LevelMap(block)
        for c in range(eob - 1, -1, -1):
            row, col = divmod(scan[c], width)
            level = abs(block.coefficients[c])
            if c == eob - 1:
                put(COEFF_BASE_EOB, min(level, 3) - 1, eob_context(c, area))
            else:
                put(COEFF_BASE, min(level, 3), levels.base_context(row, col, tx_size, tx_class))
            if level > t.NUM_BASE_LEVELS:
                ctx = levels.range_context(row, col, tx_class)
                for k in range(t.COEFF_BASE_RANGE // (t.BR_CDF_SIZE - 1)):
                    value = min(level - 3 - 3 * k, 3)
                    put(COEFF_BR, value, ctx)
                    if value < 3:
                        break

        # Forward pass
        for c in range(eob):
            coefficient = block.coefficients[c]
            if not coefficient:
                continue
            if c == 0:
                put(DC_SIGN, int(coefficient < 0), block.coded_dc_sign_ctx(clamp))
            else:
                put(BYPASS, int(coefficient < 0))
            if abs(coefficient) > t.GOLOMB_OFFSET:
                for bit in golomb_bits(abs(coefficient)):
                    put(BYPASS, bit)

    symbols[-1] = symbols[-1]._replace(tile_last=block.tile_last)
    return symbols
