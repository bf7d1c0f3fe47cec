# Tile coder and coefficient parser

from . import av1_tables as t
from .binarizer import Symbol, binarize, eob_context
from .cdf_image import (ALL_ZERO, EOB_PT, EOB_EXTRA, COEFF_BASE_EOB, COEFF_BASE,
                        COEFF_BR, DC_SIGN, BYPASS, BYPASS_ICDF, adapt, cdf_location,
                        loaded_image, pack_record, unpack_record)
from .range_coder import RangeDecoder, RangeEncoder


class CdfStage:
    """CDF banks of one lane, held as the 896-word image as loaded.

    Each symbol reads its record, codes with it, adapts it and writes it back,
    so an out-of-range context reads whatever word it addresses.
    """

    def __init__(self, image):
        self.image = loaded_image(image)

    def code(self, symbol, coder):
        if symbol.kind == BYPASS:
            return coder(BYPASS_ICDF, symbol)
        first, words, symbols = cdf_location(symbol)
        icdf, counter = unpack_record(self.image[first:first + words], symbols)
        value = coder(icdf, symbol)
        icdf, counter = adapt(icdf, counter, value)
        self.image[first:first + words] = pack_record(icdf, counter)
        return value


class TileResult:
    def __init__(self, data, image, symbols, runs, carries):
        self.data = data
        self.image = image
        self.symbols = symbols
        self.runs = runs
        self.carries = carries


def encode_tile(blocks, image, encoder=None, clamp=False):
    """Code the blocks of one tile from its initial image; return bytes, final image and symbols.
    With clamp, out-of-range contexts are coded as revision C1 codes them."""
    encoder = encoder or RangeEncoder()
    stage = CdfStage(image)
    symbols = []

    def code(icdf, symbol):
        encoder.encode(icdf, symbol.value)
        return symbol.value

    for block in blocks:
        for symbol in binarize(block, clamp):
            stage.code(symbol, code)
            symbols.append(symbol)
    data = encoder.finish()
    resolver = getattr(encoder, "resolver", None)
    runs = resolver.runs if resolver else []
    carries = resolver.carries if resolver else 0
    return TileResult(data, stage.image, symbols, runs, carries)


class CoefficientParser:
    """Reads a tile back to coefficients, following the coefficients syntax."""

    def __init__(self, data, image, clamp=False):
        self.decoder = RangeDecoder(data)
        self.stage = CdfStage(image)
        self.clamp = clamp

    def read(self, kind, ctx=0, txctx=0, plane=0, eob_size=0):
        symbol = Symbol(kind, 0, ctx, txctx, plane, eob_size)
        return self.stage.code(symbol, lambda icdf, s: self.decoder.decode(icdf))

    def read_bit(self):
        return self.read(BYPASS)

    def block(self, descriptor):
        tx_size = descriptor.coded_tx_size()
        tx_class = descriptor.coded_class()
        plane = descriptor.plane
        txctx = t.TX_SIZE_CONTEXT[tx_size]
        bwl = t.TX_WIDTH_LOG2[t.ADJUSTED_TX_SIZE[tx_size]]
        height = t.CODED_HEIGHT[tx_size]
        area = height << bwl
        scan = t.scan_order(tx_size, tx_class)
        quant = [0] * area

        if self.read(ALL_ZERO, descriptor.coded_skip_ctx(self.clamp), txctx, plane):
            return [0] * area

        # End of block
        eob_pt = 1 + self.read(EOB_PT, int(tx_class != t.TX_CLASS_2D), txctx, plane,
                               t.EOB_MULTISIZE[tx_size])
        eob = eob_pt if eob_pt < 2 else (1 << (eob_pt - 2)) + 1
        if eob_pt >= 3:
            if self.read(EOB_EXTRA, eob_pt - 3, txctx, plane):
                eob += 1 << (eob_pt - 3)
            for i in range(1, eob_pt - 2):
                if self.read_bit():
                    eob += 1 << (eob_pt - 3 - i)

        # Reverse pass
        for c in range(eob - 1, -1, -1):
            pos = scan[c]
            if c == eob - 1:
                level = 1 + self.read(COEFF_BASE_EOB, eob_context(c, area), txctx, plane)
            else:
                ctx = self.base_context(quant, pos, tx_size, tx_class, bwl, height)
                level = self.read(COEFF_BASE, ctx, txctx, plane)
            if level > t.NUM_BASE_LEVELS:
                ctx = self.range_context(quant, pos, tx_class, bwl, height)
                for _ in range(t.COEFF_BASE_RANGE // (t.BR_CDF_SIZE - 1)):
                    increment = self.read(COEFF_BR, ctx, txctx, plane)
                    level += increment
                    if increment < t.BR_CDF_SIZE - 1:
                        break
            quant[pos] = level

        # Forward pass
        coefficients = [0] * area
        for c in range(eob):
            pos = scan[c]
            if not quant[pos]:
                continue
            if c == 0:
                sign = self.read(DC_SIGN, descriptor.coded_dc_sign_ctx(self.clamp), txctx, plane)
            else:
                sign = self.read_bit()
            level = quant[pos]
            if level > t.GOLOMB_OFFSET:
                length = 1
                while not self.read_bit():
                    length += 1
                    if length > 32:
                        raise ValueError("Golomb prefix longer than 32 bits")
                value = 1
                for _ in range(length - 1):
                    value = (value << 1) | self.read_bit()
                level = value + t.GOLOMB_OFFSET
            coefficients[c] = -level if sign else level
        return coefficients

    @staticmethod
    def base_context(quant, pos, tx_size, tx_class, bwl, height):
        row = pos >> bwl
        col = pos - (row << bwl)
        magnitude = 0
        for ref_row_offset, ref_col_offset in t.SIG_REF_DIFF_OFFSET[tx_class]:
            ref_row = row + ref_row_offset
            ref_col = col + ref_col_offset
            if ref_row < height and ref_col < (1 << bwl):
                magnitude += min(abs(quant[(ref_row << bwl) + ref_col]), 3)
        ctx = min((magnitude + 1) >> 1, 4)
        if tx_class == t.TX_CLASS_2D:
            if row == 0 and col == 0:
                return 0
            return ctx + t.COEFF_BASE_CTX_OFFSET[tx_size][min(row, 4)][min(col, 4)]
        index = row if tx_class == t.TX_CLASS_VERT else col
        return ctx + t.COEFF_BASE_POS_CTX_OFFSET[min(index, 2)]

    @staticmethod
    def range_context(quant, pos, tx_class, bwl, height):
        row = pos >> bwl
        col = pos - (row << bwl)
        magnitude = 0
        for ref_row_offset, ref_col_offset in t.MAG_REF_OFFSET_WITH_TX_CLASS[tx_class]:
            ref_row = row + ref_row_offset
            ref_col = col + ref_col_offset
            if ref_row < height and ref_col < (1 << bwl):
                magnitude += min(quant[(ref_row << bwl) + ref_col], t.CONTEXT_LEVEL_LIMIT)
        magnitude = min((magnitude + 1) >> 1, 6)
        if pos == 0:
            return magnitude
        if tx_class == t.TX_CLASS_2D:
            return magnitude + (7 if row < 2 and col < 2 else 14)
        if tx_class == t.TX_CLASS_HORIZ:
            return magnitude + (7 if col == 0 else 14)
        return magnitude + (7 if row == 0 else 14)


def decode_tile(data, descriptors, image, clamp=False):
    """Coefficients of every block of a tile, the final image and the trailing-bit verdict."""
    parser = CoefficientParser(data, image, clamp)
    blocks = [parser.block(descriptor) for descriptor in descriptors]
    return blocks, parser.stage.image, parser.decoder.check_trailing_bits()
