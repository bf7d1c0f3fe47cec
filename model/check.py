# Reference model self-check

import argparse
import os
import random
import sys
import tempfile
import traceback

from . import av1_tables as t
from .binarizer import Block, LevelMap, binarize
from .cases import BUILDERS, extreme_icdf, random_coefficients, random_image
from .cases_c1 import C1_BUILDERS, C1_FOLDER, check_c1_coverage, error_bits
from .cdf_image import (ALL_ZERO, BYPASS, BYPASS_ICDF, COEFF_BASE, COEFF_BASE_EOB, COEFF_BR, DC_SIGN,
                        CONTINUATION_WORDS, EOB_EXTRA, EOB_PT, IMAGE_LAYOUT, ImageMapError, adapt,
                        adaptation_rate, cdf_location, check_image_map, loaded_image, pack_record,
                        record_words, unpack_record)
from .case_files import FILES, check_coverage, decode_case, expect
from .generate_cases import C1_OUTPUT, DEFAULT_OUTPUT, generate, write
from .range_coder import RangeDecoder, RangeEncoder, ReferenceEncoder, interval_bounds
from .tile_coder import decode_tile, encode_tile


# Tables and scans
def test_scan_rule():
    for tx_size, reference in t.REFERENCE_DEFAULT_SCANS.items():
        generated = t.default_scan(t.TX_WIDTH[tx_size], t.TX_HEIGHT[tx_size])
        matched = sum(a == b for a, b in zip(generated, reference))
        print("    default scan %-9s rule %4d of %4d positions match the specification"
              % (t.TX_SIZE_NAMES[tx_size][3:], matched, len(reference)))
        expect(generated == reference, "default scan of %s differs" % t.TX_SIZE_NAMES[tx_size])
    for tx_size, reference in t.REFERENCE_COLUMN_SCANS.items():
        generated = t.column_scan(t.TX_WIDTH[tx_size], t.TX_HEIGHT[tx_size])
        print("    column scan  %-9s rule %4d of %4d positions match the specification"
              % (t.TX_SIZE_NAMES[tx_size][3:], sum(a == b for a, b in zip(generated, reference)),
                 len(reference)))
        expect(generated == reference, "column scan of %s differs" % t.TX_SIZE_NAMES[tx_size])
    for tx_size in range(t.TX_SIZES):
        for tx_class in range(3):
            scan = t.scan_order(tx_size, tx_class)
            expect(sorted(scan) == list(range(len(scan))), "scan %d/%d is no permutation" % (tx_size, tx_class))


def test_size_tables():
    for tx_size in range(t.TX_SIZES):
        context = (t.TX_SIZE_SQR[tx_size] + t.TX_SIZE_SQR_UP[tx_size] + 1) >> 1
        expect(t.TX_SIZE_CONTEXT[tx_size] == context, "txSzCtx of %d" % tx_size)
        multisize = min(t.TX_WIDTH_LOG2[tx_size], 5) + min(t.TX_HEIGHT_LOG2[tx_size], 5) - 4
        expect(t.EOB_MULTISIZE[tx_size] == multisize, "eobMultisize of %d" % tx_size)
    for eob in range(1, 1025):
        eob_pt = t.eob_position_class(eob)
        bits = t.eob_offset_bits(eob)
        rebuilt = eob_pt if eob_pt < 2 else (1 << (eob_pt - 2)) + 1
        rebuilt += sum(bit << (len(bits) - 1 - i) for i, bit in enumerate(bits))
        expect(len(bits) == max(0, eob_pt - 2), "eob %d has %d offset bits" % (eob, len(bits)))
        expect(rebuilt == eob, "eob %d rebuilt as %d" % (eob, rebuilt))
    print("    txSzCtx, eobMultisize and eob classes 1 to 1024 agree with their formulas")


# CDF image
def test_image_map():
    owner = check_image_map()
    used = sum(1 for word in owner if word is not None)
    multi = [(name, first, count, words) for name, first, count, words, _ in IMAGE_LAYOUT if words > 1]
    for name, first, count, words in multi:
        banks = [sorted((first + i * words + k) % 7 for k in range(words)) for i in range(count)]
        print("    %-12s words %3d..%3d, banks per CDF %s" % (name, first, first + count * words - 1,
                                                           " ".join("".join(map(str, b)) for b in banks)))
    print("    map holds %d CDF words, words %d to 895 spare" % (used, used))

    # A wrong first word must be caught
    for broken_name, broken_first in (("eob_pt_32", 72), ("dc_sign", 880)):
        layout = [(name, broken_first if name == broken_name else first, count, words, symbols)
                  for name, first, count, words, symbols in IMAGE_LAYOUT]
        try:
            check_image_map(layout)
        except ImageMapError as error:
            print("    deliberately wrong map (%s at word %d) rejected: %s" % (broken_name, broken_first, error))
        else:
            raise AssertionError("the map check accepted %s at word %d" % (broken_name, broken_first))


def test_loaded_counters():
    # Later words of the eob_pt CDFs, as the specification lists them
    listed = set(range(66, 105, 2)) | {106, 107, 109, 110, 112, 113, 115, 116}
    expect(CONTINUATION_WORDS == listed, "words without a counter differ from the specification's list: %s"
           % sorted(CONTINUATION_WORDS ^ listed))
    image = [(0x123456789ABCDE00 | index % 64) for index in range(896)]
    loaded = loaded_image(image)
    for index, (before, after) in enumerate(zip(image, loaded)):
        kept = index in listed
        expect(after == (before if kept else before & ~63), "word %d loaded as %x" % (index, after))
    print("    %d words keep bits 5:0 on load, %d are cleared" % (len(listed), 896 - len(listed)))

    # A tile loaded with counters at 32 must code as one loaded with counters at 0
    rng = random.Random(11)
    blocks = []
    for tx_size in (t.TX_32X32, t.TX_16X16, t.TX_8X8, t.TX_4X4):
        block = Block(0, tx_size, 0, coefficients=random_coefficients(rng, Block(0, tx_size, 0).area(), "dense"))
        blocks.append(block)
    blocks[-1].tile_last = 1
    fresh = [word if index in listed else word & ~63 for index, word in enumerate(random_image(rng, {}))]
    aged = [word if index in listed else word | 32 for index, word in enumerate(fresh)]
    expect(aged != fresh, "the aged image equals the fresh one")
    expect(encode_tile(blocks, aged).data == encode_tile(blocks, fresh).data,
           "counters in a loaded image changed the coded bytes")
    print("    a tile loaded with every counter at 32 codes as one loaded at 0")


def test_records():
    # Counter in bits 5:0, icdf[i] from bit 6 + 15 i
    words = pack_record([0x1234, 0x7FFF, 0x0001], 5)
    expect(words == [5 | 0x1234 << 6 | 0x7FFF << 21 | 0x0001 << 36], "4-symbol record %s" % words)
    words = pack_record([0x7FFF] * 10, 32)
    expect(len(words) == 3 and words[2] == (1 << (156 - 128)) - 1, "11-symbol record %s" % words)
    expect(words[0] == (((1 << 64) - 1) & ~63) | 32, "11-symbol record word 0 %x" % words[0])
    rng = random.Random(11)
    for _ in range(3000):
        symbols = rng.randrange(2, 12)
        icdf = sorted((rng.randrange(32768) for _ in range(symbols - 1)), reverse=True)
        counter = rng.randrange(33)
        words = pack_record(icdf, counter)
        expect(len(words) == record_words(symbols), "record of %d symbols" % symbols)
        expect(unpack_record(words, symbols) == (icdf, counter), "round trip of %s" % icdf)
        record = sum(word << (64 * k) for k, word in enumerate(words))
        expect(record >> (6 + 15 * (symbols - 1)) == 0, "unused record bits set")
    print("    3000 records of 2 to 11 symbols pack and unpack, unused bits 0")


def test_adaptation():
    expect(adapt([24576, 16384, 8192], 0, 1) == ([24832, 15872, 7936], 1), "4-symbol update")
    expect(adapt([16384], 31, 0) == ([16384 - 512], 32), "counter 31 update")
    expect(adapt([16384], 32, 1) == ([16384 + 256], 32), "counter stays at 32")
    expect([adaptation_rate(c, n) for c, n in ((0, 2), (16, 3), (32, 4), (15, 11))] == [4, 5, 7, 5],
           "adaptation rates")
    rng = random.Random(12)
    for _ in range(500):
        symbols = rng.randrange(2, 12)
        icdf = extreme_icdf(rng, symbols) if rng.random() < 0.5 else \
            sorted((rng.randrange(32768) for _ in range(symbols - 1)), reverse=True)
        counter = rng.randrange(33)
        for _ in range(60):
            icdf, counter = adapt(icdf, counter, rng.randrange(symbols))
            expect(all(0 <= v < 32768 for v in icdf), "icdf left 15 bits")
            expect(icdf == sorted(icdf, reverse=True), "icdf lost monotonicity")
            expect(counter <= 32, "counter beyond 32")
    print("    hand-worked updates match; 30000 random updates stay monotone in 15 bits")


# Range coder
def random_stream(rng, length):
    stream = []
    for _ in range(length):
        symbols = rng.choice([2, 2, 3, 4, 4, 5, 9, 11])
        if rng.random() < 0.3:
            icdf = extreme_icdf(rng, symbols)
        else:
            icdf = sorted((rng.randrange(32768) for _ in range(symbols - 1)), reverse=True)
        stream.append((icdf, rng.randrange(symbols)))
    return stream


def shaped_stream(rng):
    """A stream whose bypass bits keep a boundary inside the interval, so that the
    coder emits a long 0xFF run, ended by a carry, by settling below, or by the flush."""
    encoder = ReferenceEncoder()
    stream = []

    def code(icdf, value):
        stream.append((icdf, value))
        shift = encoder.shift
        encoder.encode(icdf, value)
        return encoder.shift - shift

    for icdf, value in random_stream(rng, rng.randrange(0, 40)):
        code(icdf, value)
    boundary = encoder.low + encoder.range // 3
    for _ in range(rng.randrange(16, 200)):
        split = encoder.low + encoder.range - interval_bounds(encoder.range, BYPASS_ICDF, 1)[0]
        boundary <<= code(BYPASS_ICDF, int(boundary >= split))
    ending = rng.randrange(3)
    if ending < 2:
        while (encoder.low < boundary) if ending else (encoder.low + encoder.range > boundary):
            boundary <<= code(BYPASS_ICDF, ending)
        for icdf, value in random_stream(rng, rng.randrange(0, 40)):
            code(icdf, value)
    return stream


def test_encoder_against_reference():
    rng = random.Random(13)
    streams = [random_stream(rng, rng.randrange(0, 300)) for _ in range(2000)]
    streams += [shaped_stream(rng) for _ in range(1000)]
    carries = carried_runs = kept_runs = 0
    for stream in streams:
        hardware, reference = RangeEncoder(), ReferenceEncoder()
        for icdf, value in stream:
            hardware.encode(icdf, value)
            reference.encode(icdf, value)
        expect(hardware.finish() == reference.finish(), "carry resolution differs from the unbounded low register")
        carries += hardware.resolver.carries
        carried_runs += sum(1 for _, length, carried in hardware.resolver.runs if carried and length >= 8)
        kept_runs += sum(1 for _, length, carried in hardware.resolver.runs if not carried and length >= 8)
    print("    %d streams byte-exact with the unbounded reference: %d carries, 0xFF runs of 8 or more"
          " %d carried and %d kept" % (len(streams), carries, carried_runs, kept_runs))
    expect(carried_runs > 100 and kept_runs > 100, "too few long runs to exercise carry resolution")


def test_single_product_range():
    # The range loop forms u - v from one product of r8 and the bound difference
    rng = random.Random(16)
    for _ in range(200000):
        range_value = rng.randrange(32768, 65536)
        symbols = rng.randrange(2, 12)
        icdf = sorted((rng.randrange(32768) for _ in range(symbols - 1)), reverse=True)
        value = rng.randrange(1, symbols)
        u, v = interval_bounds(range_value, icdf, value)
        r8 = range_value >> 8
        high6 = (icdf[value] if value < symbols - 1 else 0) >> 6
        low6 = icdf[value - 1] >> 6
        correction = int((r8 * low6) % 2 == 0 and (r8 * high6) % 2 == 1)
        expect(u - v == ((r8 * (low6 - high6)) >> 1) + correction + 4, "single-product range at %d" % range_value)
    print("    200000 random updates: u - v = ((r8 (fl6 - fh6)) >> 1) + c + 4 with the one-bit correction")


def test_decoder():
    rng = random.Random(14)
    for _ in range(1000):
        stream = random_stream(rng, rng.randrange(0, 300))
        encoder = RangeEncoder()
        for icdf, value in stream:
            encoder.encode(icdf, value)
        decoder = RangeDecoder(encoder.finish())
        for icdf, value in stream:
            expect(decoder.decode(icdf) == value, "decoded symbol differs")
        verdict = decoder.check_trailing_bits()
        expect(verdict is None, verdict)
    print("    1000 streams decode back, and every tile ends with the trailing 1 and zero padding")


# Binarizer
def test_symbol_order():
    # Levels 20 at scan 0 and 1 at scan 4 (row 1, column 1) of a 4x4 block
    block = Block(0, t.TX_4X4, t.TX_CLASS_2D, plane=1, skip_ctx=7, dc_sign_ctx=2, tile_last=1,
                  coefficients=[-20, 0, 0, 0, 1] + [0] * 11)
    symbols = [(s.kind, s.value, s.ctx) for s in binarize(block)]
    expected = [(ALL_ZERO, 0, 7), (EOB_PT, 3, 0), (EOB_EXTRA, 0, 1), (BYPASS, 0, 0),
                (COEFF_BASE_EOB, 0, 2), (COEFF_BASE, 0, 6), (COEFF_BASE, 0, 2), (COEFF_BASE, 0, 2),
                (COEFF_BASE, 3, 0)] + [(COEFF_BR, 3, 1)] * 4
    expected += [(DC_SIGN, 1, 2)] + [(BYPASS, bit, 0) for bit in (0, 0, 1, 1, 0)] + [(BYPASS, 0, 0)]
    expect(symbols == expected, "symbols %s, expected %s" % (symbols, expected))
    expect(binarize(block)[-1].tile_last == 1, "tile_last on the last symbol")
    zero = Block(1, t.TX_8X8, t.TX_CLASS_2D, skip_ctx=12, coefficients=[0] * 64)
    expect([tuple(s) for s in binarize(zero)] == [(ALL_ZERO, 1, 12, 1, 0, 0, 0)], "all-zero block")
    print("    hand-worked 4x4 block (eob 5, level 20, Golomb 00110) and all-zero block match")


def test_four_line_window():
    # Vertical class: the base context at (0,2) reaches rows 3 and 4 below it
    for tx_class, placed, target in ((t.TX_CLASS_VERT, [(3, 2, 2), (4, 2, 3)], (0, 2)),
                                     (t.TX_CLASS_HORIZ, [(2, 3, 2), (2, 4, 3)], (2, 0))):
        block = Block(0, t.TX_8X8, tx_class, coefficients=[0] * 64)
        scan = t.scan_order(t.TX_8X8, tx_class)
        for row, col, level in placed:
            block.coefficients[scan.index(row * 8 + col)] = level
        ctx = LevelMap(block).base_context(target[0], target[1], t.TX_8X8, tx_class)
        expect(ctx == 26 + 3, "class %d context at %s is %d, expected 29" % (tx_class, target, ctx))
    print("    1-D classes: levels three and four lines away reach the base context (ctx 29)")


def test_block_round_trips():
    rng = random.Random(15)
    blocks = []
    for tx_size in range(t.TX_SIZES):
        for tx_class in range(4):
            for density in ("zero", "single", "sparse", "mid", "dense", "full"):
                block = Block(rng.randrange(2), tx_size, tx_class, plane=rng.randrange(2),
                              skip_ctx=rng.randrange(13), dc_sign_ctx=rng.randrange(3))
                block.coefficients = random_coefficients(rng, block.area(), density)
                blocks.append(block)
    for tx_size in (19, 24, 31):
        block = Block(0, tx_size, rng.randrange(4), coefficients=random_coefficients(rng, 16, "dense"))
        blocks.append(block)
    rng.shuffle(blocks)
    symbols = 0
    for start in range(0, len(blocks), 40):
        tile = blocks[start:start + 40]
        for block in tile:
            block.tile_last = 0
        tile[-1].tile_last = 1
        image = random_image(rng, {"extreme": 0.3})
        result = encode_tile(tile, image)
        decoded, final, verdict = decode_tile(result.data, tile, image)
        for block, coefficients in zip(tile, decoded):
            expect(coefficients == block.coefficients, "%s class %d did not decode back"
                   % (t.TX_SIZE_NAMES[block.coded_tx_size()], block.scan_class))
        expect(final == result.image, "decoder CDFs differ from the encoder's")
        expect(verdict is None, verdict)
        symbols += len(result.symbols)
    print("    %d blocks of every size, class and density (%d symbols) decode back" % (len(blocks), symbols))


# Folders of tests/cases that hold layout test inputs, not bench cases
LAYOUT_FOLDERS = ("c1_bridge",)


def test_cases(cases_folder):
    problems = []
    with tempfile.TemporaryDirectory(prefix="esker_cases_") as scratch:
        write(scratch, generate(list(BUILDERS), report=lambda line: print("    " + line)))
        expected = sorted(os.listdir(scratch))
        present = sorted(name for name in os.listdir(cases_folder) if name not in (C1_FOLDER,) + LAYOUT_FOLDERS) \
            if os.path.isdir(cases_folder) else []
        expect(present == expected, "%s holds %s, the generator writes %s" % (cases_folder, present, expected))
        for name in expected:
            files = sorted(os.listdir(os.path.join(cases_folder, name)))
            expect(files == sorted(FILES), "%s holds %s" % (name, files))
            stale = []
            for file_name in FILES:
                with open(os.path.join(scratch, name, file_name), "rb") as handle:
                    fresh = handle.read()
                with open(os.path.join(cases_folder, name, file_name), "rb") as handle:
                    stored = handle.read()
                if fresh != stored:
                    stale.append(file_name)
            if stale:
                problems.append("%s: %s differ from a fresh generation" % (name, ", ".join(stale)))
            print("    %-10s %s" % (name, "DIFFERS in " + ", ".join(stale) if stale
                                     else "files identical to a fresh generation"))

    # Decode every case from its own files
    for name in expected:
        try:
            blocks, lane_files, symbols = decode_case(os.path.join(cases_folder, name))
            detail = check_coverage(name, blocks, symbols, lane_files)
        except Exception as error:
            problems.append("%s: %s" % (name, error))
            print("    %-10s DOES NOT DECODE: %s" % (name, error))
        else:
            print("    %-10s decoded from its files, symbols %d + %d; %s" % (name, symbols[0], symbols[1], detail))
    expect(not problems, "; ".join(problems))


# Revision C1 switch
def test_contexts_as_given():
    block = Block(0, t.TX_8X8, 0, plane=1, skip_ctx=15, dc_sign_ctx=3, coefficients=[5] + [0] * 63)
    given = [(s.kind, s.ctx) for s in binarize(block) if s.kind in (ALL_ZERO, DC_SIGN)]
    clamped = [(s.kind, s.ctx) for s in binarize(block, clamp=True) if s.kind in (ALL_ZERO, DC_SIGN)]
    expect(given == [(ALL_ZERO, 15), (DC_SIGN, 3)], "contexts without the switch %s" % given)
    expect(clamped == [(ALL_ZERO, 12), (DC_SIGN, 2)], "contexts with the switch %s" % clamped)

    # Without the switch the index formula reaches the next size's all-zero CDFs and chroma's DC sign
    words = {}
    for clamp in (False, True):
        for symbol in binarize(block, clamp):
            if symbol.kind in (ALL_ZERO, DC_SIGN):
                words[(symbol.kind, clamp)] = cdf_location(symbol)[0]
    expect(words == {(ALL_ZERO, False): 28, (DC_SIGN, False): 883, (ALL_ZERO, True): 25, (DC_SIGN, True): 882},
           "CDF words %s" % words)
    print("    TX_8X8 chroma, skip_ctx 15 and dc_sign_ctx 3: words 28 and 883 as given, 25 and 882 clamped")

    # A reserved size takes TX_4X4's contexts
    reserved = Block(0, 25, 0, skip_ctx=14, coefficients=[0] * 16)
    symbol = binarize(reserved, clamp=True)[0]
    expect((symbol.ctx, symbol.txctx, cdf_location(symbol)[0]) == (12, 0, 12), "reserved size %s" % (symbol,))
    expect(error_bits(reserved) == 9 and error_bits(block) == 8, "ERRORS bits %d and %d"
           % (error_bits(reserved), error_bits(block)))
    print("    tx_size 25 with skip_ctx 14 codes all_zero context 12 of TX_4X4 (word 12), ERRORS bits 0 and 3")


def test_switch_in_range():
    rng = random.Random(17)
    tiles = 0
    for _ in range(40):
        blocks = []
        for _ in range(rng.randrange(1, 6)):
            tx_size = rng.randrange(t.TX_SIZES + 3)
            block = Block(rng.randrange(2), tx_size, rng.randrange(4), plane=rng.randrange(2),
                          skip_ctx=rng.randrange(13), dc_sign_ctx=rng.randrange(3))
            block.coefficients = random_coefficients(rng, block.area(), rng.choice(["zero", "sparse", "dense"]))
            blocks.append(block)
        blocks[-1].tile_last = 1
        image = random_image(rng, {"extreme": 0.3})
        given, clamped = encode_tile(blocks, image), encode_tile(blocks, image, clamp=True)
        expect(given.data == clamped.data and given.image == clamped.image,
               "the switch changed a tile whose contexts are in range")
        tiles += 1
    print("    %d tiles with every context in range code and save alike with and without the switch" % tiles)


def test_switch_out_of_range():
    rng = random.Random(18)
    changed = decoded = 0
    for skip_ctx, dc_sign_ctx in ((13, 0), (14, 1), (15, 2), (0, 3), (15, 3)):
        for tx_size in (t.TX_4X4, t.TX_8X8, t.TX_32X32, t.TX_64X64, 27):
            block = Block(rng.randrange(2), tx_size, 0, plane=rng.randrange(2), skip_ctx=skip_ctx,
                          dc_sign_ctx=dc_sign_ctx, tile_last=1)
            block.coefficients = random_coefficients(rng, block.area(), "mid")
            block.coefficients[0] = block.coefficients[0] or 7
            image = random_image(rng, {})
            given, clamped = encode_tile([block], image), encode_tile([block], image, clamp=True)
            changed += int(given.data != clamped.data)

            # The clamped coding decodes back only with the switch
            coefficients, final, verdict = decode_tile(clamped.data, [block], image, clamp=True)
            expect(coefficients == [block.coefficients] and final == clamped.image and verdict is None,
                   "clamped tile did not decode back")
            decoded += 1

            # As given, only the indexed words change outside the block's other CDFs
            moved = {i for i, (a, b) in enumerate(zip(given.image, clamped.image)) if a != b}
            expect(moved <= set(range(0, 68)) | {877 + k for k in range(9)},
                   "the switch moved words %s" % sorted(moved))
    expect(changed >= 20, "only %d of 25 tiles code differently with the switch" % changed)
    print("    %d of 25 one-block tiles with out-of-range contexts code differently, %d decode back clamped"
          % (changed, decoded))


def test_c1_cases(cases_folder):
    problems = []
    with tempfile.TemporaryDirectory(prefix="esker_cases_c1_") as scratch:
        write(scratch, generate(list(C1_BUILDERS), report=lambda line: None, builders=C1_BUILDERS))
        expected = sorted(os.listdir(scratch))
        present = sorted(os.listdir(cases_folder)) if os.path.isdir(cases_folder) else []
        expect(present == expected, "%s holds %s, the generator writes %s" % (cases_folder, present, expected))
        for name in expected:
            stale = [file_name for file_name in FILES
                     if open(os.path.join(scratch, name, file_name), "rb").read()
                     != open(os.path.join(cases_folder, name, file_name), "rb").read()]
            if stale:
                problems.append("%s: %s differ from a fresh generation" % (name, ", ".join(stale)))
            print("    %-10s %s" % (name, "DIFFERS in " + ", ".join(stale) if stale
                                     else "files identical to a fresh generation"))
    for name in expected:
        try:
            blocks, _lanes, symbols = decode_case(os.path.join(cases_folder, name), clamp=True)
            detail = check_c1_coverage(name, blocks)
        except Exception as error:
            problems.append("%s: %s" % (name, error))
            print("    %-10s DOES NOT DECODE: %s" % (name, error))
        else:
            print("    %-10s decoded clamped, symbols %d + %d; %s" % (name, symbols[0], symbols[1], detail))
    expect(not problems, "; ".join(problems))


C1_TESTS = [
    ("out-of-range contexts with and without the switch", test_contexts_as_given),
    ("switch with every context in range", test_switch_in_range),
    ("switch with out-of-range contexts", test_switch_out_of_range),
]


TESTS = [
    ("scan rule against the specification's scans", test_scan_rule),
    ("transform size and eob tables", test_size_tables),
    ("CDF image map and bank check", test_image_map),
    ("CDF counters cleared on load", test_loaded_counters),
    ("CDF record pack and unpack", test_records),
    ("CDF adaptation", test_adaptation),
    ("encoder against the unbounded reference", test_encoder_against_reference),
    ("single-product range update", test_single_product_range),
    ("decoder round trip", test_decoder),
    ("binarizer symbol order", test_symbol_order),
    ("four-line window of 1-D classes", test_four_line_window),
    ("block round trips of every size and class", test_block_round_trips),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Self-check of the reference model (python3 -m model.check).")
    parser.add_argument("--c1", action="store_true",
                        help="check the switch of revision C1 and its cases in tests/cases/c1 instead")
    parser.add_argument("--cases", help="case folder to compare, tests/cases (or tests/cases/c1) by default")
    options = parser.parse_args(argv)
    if options.c1:
        folder = options.cases or C1_OUTPUT
        tests = C1_TESTS + [("C1 test cases in %s" % os.path.relpath(folder), lambda: test_c1_cases(folder))]
    else:
        folder = options.cases or DEFAULT_OUTPUT
        tests = TESTS + [("test cases in %s" % os.path.relpath(folder), lambda: test_cases(folder))]

    passed = failed = 0
    for number, (title, test) in enumerate(tests, 1):
        print("[%d/%d] %s" % (number, len(tests), title), flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            detail = "".join(traceback.format_exception_only(type(error), error)).strip()
            print("  FAIL %s: %s" % (title, detail), flush=True)
        else:
            passed += 1
            print("  pass", flush=True)
    print("%s: %d passed, %d failed" % ("PASS" if not failed else "FAIL", passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
