# Revision C1 test cases

import random

from . import av1_tables as t
from .binarizer import DC_SIGN_CONTEXTS, SKIP_CONTEXTS, Block, Symbol
from .cases import Case, alternate, images_for, random_coefficients, signed, random_level
from .cdf_image import ALL_ZERO, DC_SIGN, cdf_location, loaded_image
from .tile_coder import encode_tile

C1_FOLDER = "c1"
RESERVED_SIZES = range(t.TX_SIZES, 32)


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# Blocks
def make_block(rng, lane, tx_size, scan_class=t.TX_CLASS_2D, plane=0, skip=None, dc=None, density="mid"):
    block = Block(lane, tx_size, scan_class, plane=plane,
                  skip_ctx=rng.randrange(SKIP_CONTEXTS) if skip is None else skip,
                  dc_sign_ctx=rng.randrange(DC_SIGN_CONTEXTS) if dc is None else dc)
    area = block.area()
    if density == "zero":
        block.coefficients = [0] * area
    elif density == "dc":
        block.coefficients = [signed(rng, random_level(rng, large=False))] + [0] * (area - 1)
    else:
        block.coefficients = random_coefficients(rng, area, density, large=False)
    return block


def with_dc(rng, block):
    """Give the block a nonzero DC coefficient, so that its DC sign is coded."""
    if not block.coefficients[0]:
        block.coefficients[0] = signed(rng, random_level(rng, large=False))
    return block


def skip_word(block, clamp):
    symbol = Symbol(ALL_ZERO, 0, block.coded_skip_ctx(clamp), t.TX_SIZE_CONTEXT[block.coded_tx_size()], block.plane)
    return cdf_location(symbol)[0]


def dc_sign_word(block, clamp):
    symbol = Symbol(DC_SIGN, 0, block.coded_dc_sign_ctx(clamp), 0, block.plane)
    return cdf_location(symbol)[0]


def context_words(block):
    """Pairs of (word used by C1, word indexed as given) for each out-of-range context that is coded."""
    pairs = []
    if block.skip_ctx >= SKIP_CONTEXTS:
        pairs.append((skip_word(block, True), skip_word(block, False)))
    if block.dc_sign_ctx >= DC_SIGN_CONTEXTS and block.coefficients[0]:
        pairs.append((dc_sign_word(block, True), dc_sign_word(block, False)))
    return pairs


def tiles_of(blocks, lane):
    tiles, current = [], []
    for block in blocks:
        if block.lane == lane:
            current.append(block)
            if block.tile_last:
                tiles.append(current)
                current = []
    return tiles


def both_codings(case):
    """For every tile: (tile blocks, clamped result, as-given result, loaded image)."""
    for lane in (0, 1):
        for blocks, image in zip(tiles_of(case.blocks, lane), case.images[lane]):
            yield lane, blocks, encode_tile(blocks, image, clamp=True), encode_tile(blocks, image), image


def expect_coded_apart(case):
    """Every tile with an out-of-range context must code other bytes when its contexts are used as given."""
    for lane, blocks, clamped, given, _image in both_codings(case):
        if any(block.context_out_of_range() for block in blocks):
            expect(clamped.data != given.data, "%s: a lane %d tile codes alike with its contexts as given" % (case.name, lane))


def expect_coded_alike(case):
    """Every tile must code the same bytes either way, and its saved images may differ only at the
    words of the mirrored contexts, so that only the saved image and ERRORS tell the revisions apart."""
    for lane, blocks, clamped, given, _image in both_codings(case):
        expect(clamped.data == given.data, "%s: a lane %d tile codes differently with its contexts as given"
               % (case.name, lane))
        words = {word for block in blocks for pair in context_words(block) for word in pair if pair[0] != pair[1]}
        differ = {index for index, (a, b) in enumerate(zip(clamped.image, given.image)) if a != b}
        expect(differ == words, "%s: lane %d saves differ at words %s, expected %s"
               % (case.name, lane, sorted(differ), sorted(words)))


def mirror(case):
    """Copy the CDF of each clamped context into the word that the out-of-range value indexes as given."""
    for lane in (0, 1):
        for blocks, image in zip(tiles_of(case.blocks, lane), case.images[lane]):
            for block in blocks:
                for target, guard in context_words(block):
                    image[guard] = image[target]


def finish_tiles(lanes):
    for blocks in lanes:
        blocks[-1].tile_last = 1


# Out-of-range context in a tile's first or last block
# Each tile also codes the clamped context itself before or after, so that
# the adaptation of the shared CDF shows in the bytes.
EDGE_PLAN = {
    "first": [(0, "skip_ctx", 13, t.TX_8X8, 0), (0, "dc_sign_ctx", 3, t.TX_16X16, 0),
              (1, "dc_sign_ctx", 3, t.TX_4X8, 1), (1, "skip_ctx", 15, t.TX_64X64, 1)],
    "last": [(0, "dc_sign_ctx", 3, t.TX_32X32, 1), (0, "skip_ctx", 14, t.TX_4X4, 0),
             (1, "skip_ctx", 13, t.TX_16X8, 0), (1, "dc_sign_ctx", 3, t.TX_8X8, 0)],
}


def edge_tile(rng, lane, field, value, tx_size, plane, position):
    odd = make_block(rng, lane, tx_size, plane=plane)
    setattr(odd, field, value)
    if field == "dc_sign_ctx":
        with_dc(rng, odd)
    clamped = make_block(rng, lane, tx_size, plane=plane, density="dense")
    setattr(clamped, field, SKIP_CONTEXTS - 1 if field == "skip_ctx" else DC_SIGN_CONTEXTS - 1)
    with_dc(rng, clamped)
    others = [make_block(rng, lane, rng.choice([t.TX_4X4, t.TX_8X8, t.TX_8X4]), plane=rng.randrange(2))
              for _ in range(2)]
    if position == "first":
        return [odd] + others[:1] + [clamped] + others[1:]
    return others[:1] + [clamped] + others[1:] + [odd]


def build_edges(name, seed):
    rng = random.Random(seed)
    lanes = [[], []]
    for lane, field, value, tx_size, plane in EDGE_PLAN[name]:
        tile = edge_tile(rng, lane, field, value, tx_size, plane, name)
        tile[-1].tile_last = 1
        lanes[lane] += tile
    blocks = alternate(lanes)
    case = Case(name, blocks, images_for(rng, blocks, {"extreme": 0.05}), clamp=True)
    expect_coded_apart(case)
    return case


# A run of one repeated context
# All-zero blocks code their skip flag alone, so a lane's run of them codes
# the clamped all-zero context back to back; blocks with a DC coefficient
# alone do the same for the DC sign a few symbols apart.
RUN_PLAN = [(0, t.TX_4X4, 0, [12, 13, 14, 15, 15, 13, 12, 14], [2, 3, 3, 2, 3]),
            (1, t.TX_16X16, 1, [13, 12, 15, 14, 13, 13, 15, 12], [3, 2, 3, 3, 2])]


def build_run():
    rng = random.Random(9301)
    lanes = [[], []]
    runs = [[], []]
    for lane, tx_size, plane, skips, dcs in RUN_PLAN:
        lanes[lane].append(make_block(rng, lane, t.TX_8X8, plane=plane, density="dense"))
        runs[lane].append([make_block(rng, lane, tx_size, plane=plane, skip=skip, density="zero") for skip in skips])
        runs[lane].append([make_block(rng, lane, t.TX_8X4, plane=plane, dc=dc, density="dc") for dc in dcs])
        runs[lane].append([make_block(rng, lane, t.TX_8X8, plane=1 - plane)])

    # Send each lane's runs without the other lane's blocks between them
    blocks = [lanes[0][0], lanes[1][0]]
    for part in range(3):
        for lane in (0, 1):
            lanes[lane] += runs[lane][part]
            blocks += runs[lane][part]
    finish_tiles(lanes)
    case = Case("run", blocks, images_for(rng, blocks, {"extreme": 0.05}), clamp=True)
    expect_coded_apart(case)
    return case


# Out-of-range contexts beside reserved descriptor values
def build_reserved():
    rng = random.Random(9401)
    lanes = [[
        make_block(rng, 0, 19, skip=4, dc=1),
        make_block(rng, 0, t.TX_4X4, skip=14, dc=0),
        with_dc(rng, make_block(rng, 0, 25, skip=15, dc=3)),
        with_dc(rng, make_block(rng, 0, t.TX_8X8, scan_class=3, skip=6, dc=3)),
        make_block(rng, 0, t.TX_16X64, scan_class=t.TX_CLASS_HORIZ, skip=13),
        with_dc(rng, make_block(rng, 0, t.TX_4X4, skip=12, dc=2, density="dense")),
        make_block(rng, 0, t.TX_8X8, skip=9, dc=0),
    ], [
        with_dc(rng, make_block(rng, 1, t.TX_8X8, plane=1, skip=15, dc=3)),
        make_block(rng, 1, 31, scan_class=t.TX_CLASS_VERT, plane=1, skip=2, dc=2),
        make_block(rng, 1, t.TX_32X8, scan_class=t.TX_CLASS_VERT, plane=1, skip=14),
        with_dc(rng, make_block(rng, 1, 20, plane=1, skip=13, dc=3)),
        with_dc(rng, make_block(rng, 1, t.TX_4X4, plane=1, skip=12, dc=2, density="dense")),
        make_block(rng, 1, t.TX_8X8, plane=0, skip=3, dc=1),
    ]]
    finish_tiles(lanes)
    blocks = alternate(lanes)
    case = Case("reserved", blocks, images_for(rng, blocks, {"extreme": 0.05}), clamp=True)
    expect_coded_apart(case)
    return case


# Saved image only
# The word that an out-of-range context indexes as given holds the same CDF
# as the clamped context, and no other block of the tile uses either word.
# Both revisions then code the same bytes, and only the saved image shows
# which word was adapted.
def build_image():
    rng = random.Random(9501)
    lanes = [[
        with_dc(rng, make_block(rng, 0, t.TX_8X8, plane=0, skip=13, dc=3)),
        make_block(rng, 0, t.TX_4X4, plane=1, skip=5, dc=1),
        with_dc(rng, make_block(rng, 0, t.TX_8X8, plane=0, skip=13, dc=3, density="dense")),
        make_block(rng, 0, t.TX_16X16, plane=0, skip=5, dc=0),
        make_block(rng, 0, t.TX_4X8, plane=1, skip=3, dc=2),
    ], [
        with_dc(rng, make_block(rng, 1, t.TX_32X32, plane=1, skip=15, dc=3)),
        make_block(rng, 1, t.TX_8X8, plane=0, skip=8, dc=2),
        with_dc(rng, make_block(rng, 1, t.TX_16X32, plane=1, skip=15, dc=3)),
        make_block(rng, 1, t.TX_4X4, plane=0, skip=0, dc=1),
    ]]
    finish_tiles(lanes)
    blocks = alternate(lanes)
    case = Case("image", blocks, images_for(rng, blocks, {"extreme": 0.05}), clamp=True)
    mirror(case)
    expect_coded_alike(case)
    return case


# ERRORS stimulus
# Every block codes alike in both revisions, so a bench that reads ERRORS
# between blocks sees bit 3 before anything else differs. The blocks after
# the first seven each set bits 0 and 3 together, for the timing race.
RACE_BLOCKS = 24


def build_errors():
    rng = random.Random(9601)
    blocks = [
        make_block(rng, 0, 19, skip=4, dc=1, density="zero"),
        make_block(rng, 1, t.TX_4X4, skip=14, dc=0, density="zero"),
        make_block(rng, 0, 22, skip=6, dc=0, density="zero"),
        make_block(rng, 1, t.TX_4X4, skip=2, dc=3, density="zero"),
        make_block(rng, 0, t.TX_4X4, plane=1, skip=7, dc=3, density="dc"),
        make_block(rng, 1, t.TX_8X8, scan_class=3, skip=13, dc=1),
        make_block(rng, 0, 25, skip=3, dc=3, density="zero"),
    ]
    for index in range(RACE_BLOCKS):
        lane = 1 - index % 2
        blocks.append(make_block(rng, lane, rng.choice(RESERVED_SIZES), plane=rng.randrange(2),
                                 skip=rng.randrange(SKIP_CONTEXTS - 1), dc=3, density="zero"))
    for lane in (0, 1):
        blocks.append(make_block(rng, lane, t.TX_4X4, plane=0, skip=rng.randrange(SKIP_CONTEXTS - 1), dc=0))
        blocks[-1].tile_last = 1
    case = Case("errors", blocks, images_for(rng, blocks, {"extreme": 0.05}), clamp=True)
    mirror(case)
    expect_coded_alike(case)
    return case


C1_BUILDERS = {
    "first": lambda: build_edges("first", 9101),
    "last": lambda: build_edges("last", 9201),
    "run": build_run,
    "reserved": build_reserved,
    "image": build_image,
    "errors": build_errors,
}


# Coverage
def error_bits(block):
    bits = int(block.tx_size >= t.TX_SIZES)
    bits |= int(block.coded_class() != block.scan_class) << 1
    bits |= int(block.context_out_of_range()) << 3
    return bits


def context_run(blocks, clamp):
    """Longest run of consecutive blocks of one lane whose skip flag uses one clamped context,
    with an out-of-range skip_ctx among them."""
    longest = run = 0
    previous = None
    odd = False
    for block in blocks:
        key = (t.TX_SIZE_CONTEXT[block.coded_tx_size()], block.plane, block.coded_skip_ctx(clamp))
        if key == previous and key[2] == SKIP_CONTEXTS - 1:
            run += 1
            odd = odd or block.skip_ctx >= SKIP_CONTEXTS
        else:
            run, odd = 1, block.skip_ctx >= SKIP_CONTEXTS
        previous = key
        if odd:
            longest = max(longest, run)
    return longest


def check_c1_coverage(name, blocks):
    lanes = [[block for block in blocks if block.lane == lane] for lane in (0, 1)]
    tiles = [tiles_of(blocks, lane) for lane in (0, 1)]
    if name in ("first", "last"):
        place = 0 if name == "first" else -1
        for lane in (0, 1):
            fields = {(tile[place].skip_ctx >= SKIP_CONTEXTS, tile[place].dc_sign_ctx >= DC_SIGN_CONTEXTS)
                      for tile in tiles[lane]}
            expect({(True, False), (False, True)} <= fields, "%s: lane %d lacks a field in its %s blocks"
                   % (name, lane, name))
            expect(all(not block.context_out_of_range() for tile in tiles[lane]
                       for block in (tile[1:] if name == "first" else tile[:-1])),
                   "%s: an out-of-range context away from the tile's %s block" % (name, name))
        return "skip_ctx and dc_sign_ctx out of range in the %s block of tiles on both lanes" % name
    if name == "run":
        runs = [context_run(lanes[lane], True) for lane in (0, 1)]
        expect(min(runs) >= 4, "run: longest runs on one clamped context %s" % runs)
        return "runs of %d and %d blocks on one clamped all-zero context" % tuple(runs)
    if name == "reserved":
        for lane in (0, 1):
            beside = [b for a, b, c in zip([None] + lanes[lane], lanes[lane], lanes[lane][1:] + [None])
                      if b.context_out_of_range() and any(x is not None and error_bits(x) & 3 for x in (a, c))]
            both = [b for b in lanes[lane] if error_bits(b) & 3 and b.context_out_of_range()]
            expect(beside and both, "reserved: lane %d lacks an out-of-range context beside or in a reserved block"
                   % lane)
        return "out-of-range contexts beside and in blocks with a reserved tx_size or scan_class on both lanes"
    if name == "image":
        for lane in (0, 1):
            pairs = {pair for block in lanes[lane] for pair in context_words(block)}
            expect(len(pairs) >= 2, "image: lane %d mirrors %d contexts" % (lane, len(pairs)))
        return "mirrored skip_ctx and dc_sign_ctx CDFs on both lanes"
    if name == "errors":
        bits = [error_bits(block) for block in blocks if not block.tile_last]
        expect(bits.count(9) >= RACE_BLOCKS and 8 in bits, "errors: bits %s" % bits)
        expect(any(a & 8 and not b & 8 for a, b in zip(bits, bits[1:])), "errors: no in-range block after an out-of-range one")
        expect({block.lane for block in blocks if error_bits(block) & 8} == {0, 1}, "errors: bit 3 from one lane only")
        return "%d blocks set bits 0 and 3 together, %d bit 3 alone" % (bits.count(9), bits.count(8))
    return "%d blocks" % len(blocks)
