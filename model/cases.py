# Test case contents

import random
from dataclasses import replace

from . import av1_tables as t
from .binarizer import Block, binarize
from .cdf_image import BYPASS, BYPASS_ICDF, IMAGE_LAYOUT, IMAGE_WORDS, PROBABILITY_TOP, pack_record
from .range_coder import ReferenceEncoder, interval_bounds
from .tile_coder import CdfStage

class Case:
    def __init__(self, name, blocks, images, chain=False, clamp=False):
        self.name = name
        self.blocks = blocks
        self.images = images
        self.chain = chain
        self.clamp = clamp


# Initial CDFs
def extreme_icdf(rng, symbols):
    top = PROBABILITY_TOP - 1
    kind = rng.randrange(7)
    if kind == 0:
        return [top] * (symbols - 1)
    if kind == 1:
        return [0] * (symbols - 1)
    if kind == 2:
        return [rng.randrange(PROBABILITY_TOP)] * (symbols - 1)
    if kind == 3:
        dominant = rng.randrange(symbols)
        return [top if i < dominant else 0 for i in range(symbols - 1)]
    if kind == 4:
        return [top - i for i in range(symbols - 1)]
    if kind == 5:
        return [i for i in range(symbols - 2, -1, -1)]
    # Values on either side of the 6-bit truncation
    edges = [63, 64, 127, 128, 16383, 16384, 32704, 32767]
    return sorted((rng.choice(edges) for _ in range(symbols - 1)), reverse=True)


def skewed_icdf(rng, symbols):
    # Integer weights keep the images identical on every host
    weights = [rng.randrange(1, 16) ** 3 for _ in range(symbols)]
    weights[rng.randrange(symbols)] += 4 * sum(weights)
    total, running, icdf = sum(weights), 0, []
    for weight in weights[:-1]:
        running += weight
        icdf.append(min(PROBABILITY_TOP - 1, PROBABILITY_TOP * (total - running) // total))
    return icdf


def random_icdf(rng, symbols, style):
    if rng.random() < style.get("extreme", 0.0):
        return extreme_icdf(rng, symbols)
    if rng.random() < style.get("skewed", 0.0):
        return skewed_icdf(rng, symbols)
    return sorted((rng.randrange(PROBABILITY_TOP) for _ in range(symbols - 1)), reverse=True)


def random_counter(rng):
    return rng.choice([0, 0, 1, 14, 15, 16, 17, 30, 31, 32, 32, rng.randrange(33)])


def random_image(rng, style):
    words = [0] * IMAGE_WORDS
    for _name, first, count, each, symbols in IMAGE_LAYOUT:
        for index in range(count):
            record = pack_record(random_icdf(rng, symbols, style), random_counter(rng))
            words[first + index * each:first + (index + 1) * each] = record
    return words


# Coefficients
def random_level(rng, large=True):
    roll = rng.random()
    if roll < 0.55:
        return 1
    if roll < 0.72:
        return 2
    if roll < 0.84:
        return rng.randrange(3, 6)
    if roll < 0.93 or not large:
        return rng.randrange(6, 15)
    if roll < 0.98:
        return rng.randrange(15, 300)
    return rng.choice([rng.randrange(300, 32768), 32767, 32768])


def signed(rng, level):
    if level == 32768:
        return -32768
    return -level if rng.random() < 0.5 else level


def random_coefficients(rng, area, density, large=True):
    """Coefficients in scan order with an eob chosen for the density."""
    if density == "zero":
        return [0] * area
    if density == "single":
        eob, share = rng.randrange(1, area + 1), 0.0
    elif density == "full":
        eob, share = area, 1.0
    elif density == "dense":
        eob, share = rng.randrange(max(1, area * 3 // 4), area + 1), 0.85
    elif density == "mid":
        eob, share = rng.randrange(1, area + 1), 0.35
    else:
        eob, share = rng.randrange(1, area + 1), 0.08
    coefficients = [0] * area
    for c in range(eob - 1):
        if rng.random() < share:
            coefficients[c] = signed(rng, random_level(rng, large))
    coefficients[eob - 1] = signed(rng, random_level(rng, large))
    return coefficients


def random_descriptor(rng, lane, tx_size, scan_class):
    return Block(lane, tx_size, scan_class, plane=rng.randrange(2),
                 skip_ctx=rng.randrange(13), dc_sign_ctx=rng.randrange(3))


def legal_classes(tx_size):
    if t.TX_WIDTH[tx_size] <= 16 and t.TX_HEIGHT[tx_size] <= 16:
        return [t.TX_CLASS_2D, t.TX_CLASS_HORIZ, t.TX_CLASS_VERT]
    return [t.TX_CLASS_2D]


def split_tiles(rng, blocks, tiles):
    """Mark tile_last so that a lane's blocks form the given number of tiles."""
    ends = sorted(rng.sample(range(len(blocks) - 1), tiles - 1))
    for end in ends + [len(blocks) - 1]:
        blocks[end].tile_last = 1


def interleave(rng, lane_blocks):
    queues = [list(blocks) for blocks in lane_blocks]
    order = []
    while any(queues):
        lane = rng.choice([i for i, queue in enumerate(queues) if queue])
        order.append(queues[lane].pop(0))
    return order


def alternate(lane_blocks):
    order = []
    for i in range(max(len(blocks) for blocks in lane_blocks)):
        order += [blocks[i] for blocks in lane_blocks if i < len(blocks)]
    return order


def tile_count(blocks, lane):
    return sum(block.tile_last for block in blocks if block.lane == lane)


def images_for(rng, blocks, style):
    return [[random_image(rng, style) for _ in range(tile_count(blocks, lane))] for lane in (0, 1)]


# Workload
def dense_decaying(rng, area):
    """About 90% nonzero, with levels falling from about 25 at DC to 1."""
    coefficients = []
    for c in range(area):
        scale = 1 + 24 * (area - c) ** 3 // area ** 3
        level = 0 if rng.randrange(10) == 0 else 1 + min(rng.randrange(2 * scale), rng.randrange(2 * scale))
        coefficients.append(signed(rng, level))
    coefficients[-1] = signed(rng, 1)
    return coefficients


def mid_density(rng, area, nonzeros=40):
    eob = rng.randrange(248, 265)
    coefficients = [0] * area
    for c in rng.sample(range(eob - 1), nonzeros - 1) + [eob - 1]:
        coefficients[c] = signed(rng, random_level(rng, large=False))
    return coefficients


def build_workload():
    rng = random.Random(1001)
    patterns = ["dense", "mid", "flat9", "mid", "dense", "mid",
                "flat1", "mid", "dense", "mid", "dense", "mid"]
    area = 1024
    lanes = [[], []]
    for lane in (0, 1):
        for pattern in patterns:
            block = random_descriptor(rng, lane, t.TX_32X32, t.TX_CLASS_2D)
            if pattern == "dense":
                block.coefficients = dense_decaying(rng, area)
            elif pattern == "mid":
                block.coefficients = mid_density(rng, area)
            else:
                # Flat blocks repeat one base and one range context for the whole block
                level = int(pattern[4:])
                block.coefficients = [signed(rng, level) for _ in range(area)]
            lanes[lane].append(block)
        lanes[lane][-1].tile_last = 1
    blocks = alternate(lanes)
    return Case("workload", blocks, images_for(rng, blocks, {"extreme": 0.02}))


# Random blocks of every size and class
DENSITIES = ["zero", "single", "sparse", "sparse", "mid", "mid", "dense", "full"]


def golomb_block(rng, lane):
    """An 8x8 block whose levels give Golomb codes of every length, 1 to 15."""
    block = random_descriptor(rng, lane, t.TX_8X8, t.TX_CLASS_2D)
    levels = [t.GOLOMB_OFFSET + (1 << k) for k in range(15)] + [32768, 32767]
    block.coefficients = [0] * 64
    for c, level in zip(sorted(rng.sample(range(64), len(levels))), rng.sample(levels, len(levels))):
        block.coefficients[c] = signed(rng, level)
    return block


def build_random(name, seed, style, tiles, chain=False):
    rng = random.Random(seed)
    lanes = [[], []]
    combos = [(tx_size, tx_class) for tx_size in range(t.TX_SIZES)
              for tx_class in legal_classes(tx_size)]
    combos += [(rng.randrange(t.TX_SIZES), None) for _ in range(12)]
    rng.shuffle(combos)
    for tx_size, tx_class in combos:
        if tx_class is None:
            tx_class = rng.choice(legal_classes(tx_size))
        lane = rng.randrange(2)
        block = random_descriptor(rng, lane, tx_size, tx_class)
        block.coefficients = random_coefficients(rng, block.area(), rng.choice(DENSITIES))
        lanes[lane].append(block)

    # Extremes on both lanes
    for lane in (0, 1):
        lanes[lane].insert(rng.randrange(len(lanes[lane])), golomb_block(rng, lane))
        block = random_descriptor(rng, lane, t.TX_64X64, t.TX_CLASS_2D)
        block.coefficients = [0] * 1024
        block.coefficients[0] = -32768
        block.coefficients[rng.randrange(1, 1023)] = 32767
        block.coefficients[1023] = -32768
        lanes[lane].insert(rng.randrange(len(lanes[lane])), block)

    for lane in (0, 1):
        split_tiles(rng, lanes[lane], tiles[lane])
    blocks = interleave(rng, lanes)
    return Case(name, blocks, images_for(rng, blocks, style), chain)


# Carry runs shaped through the sign bits (a count of 0 runs to the end of the block)
CARRY_PHASES = [("free", 8), ("straddle", 120), ("carry", 0), ("free", 16),
                ("straddle", 120), ("settle", 0), ("free", 0)]


def shape_signs(blocks, image, shaped, rng):
    """Choose the sign bits of the shaped blocks so that the coded interval keeps
    a boundary inside it for a long stretch. The low register then sits just
    below the boundary and the coder emits a run of 0xFF bytes, which a carry
    resolves ("carry") or the interval settles below the boundary ("settle")."""
    stage = CdfStage(image)
    encoder = ReferenceEncoder()
    state = {"boundary": 0}

    def code(icdf, symbol):
        encoder.encode(icdf, symbol.value)
        return symbol.value

    def put(symbol):
        shift = encoder.shift
        stage.code(symbol, code)
        state["boundary"] <<= encoder.shift - shift

    for index, block in enumerate(blocks):
        symbols = binarize(block)
        if index not in shaped:
            for symbol in symbols:
                put(symbol)
            continue
        nonzero = [c for c, value in enumerate(block.coefficients) if value]
        for symbol in symbols[:len(symbols) - len(nonzero)]:
            put(symbol)
        phases = list(CARRY_PHASES)
        kind, left = phases.pop(0)
        for c in nonzero:
            level = abs(block.coefficients[c])
            if c == 0:
                put(symbols[len(symbols) - len(nonzero)])
                continue
            low, size = encoder.low, encoder.range
            if kind == "straddle":
                split = low + size - interval_bounds(size, BYPASS_ICDF, 1)[0]
                value = int(state["boundary"] >= split)
            elif kind == "carry":
                value = 1
            elif kind == "settle":
                value = 0
            else:
                value = rng.randrange(2)
            block.coefficients[c] = -level if value else level
            put(symbols[0]._replace(kind=BYPASS, value=value, ctx=0, eob_size=0, tile_last=0))

            # Advance the phase
            left -= 1
            done = ((kind in ("free", "straddle") and left == 0)
                    or (kind == "carry" and encoder.low >= state["boundary"])
                    or (kind == "settle" and encoder.low + encoder.range <= state["boundary"]))
            if done and phases:
                kind, left = phases.pop(0)
                if kind == "straddle":
                    # A third of the way in, so the boundary never meets a split point
                    state["boundary"] = encoder.low + encoder.range // 3


def build_carry():
    rng = random.Random(2002)
    lanes = [[], []]
    for lane in (0, 1):
        sizes = [t.TX_4X4, t.TX_32X32, t.TX_8X8, t.TX_16X16, t.TX_32X32, t.TX_4X8]
        for tx_size in sizes:
            block = random_descriptor(rng, lane, tx_size, t.TX_CLASS_2D)
            if tx_size == t.TX_32X32:
                block.coefficients = [signed(rng, rng.randrange(1, 3)) for _ in range(400)]
                block.coefficients += [0] * (1024 - 400)
            else:
                block.coefficients = random_coefficients(rng, block.area(), "mid")
            lanes[lane].append(block)
        lanes[lane][-1].tile_last = 1
    blocks = alternate(lanes)
    images = images_for(rng, blocks, {"extreme": 0.05})
    for lane in (0, 1):
        lane_blocks = [block for block in blocks if block.lane == lane]
        shaped = {i for i, block in enumerate(lane_blocks) if block.tx_size == t.TX_32X32}
        shape_signs(lane_blocks, images[lane][0], shaped, rng)
    return Case("carry", blocks, images)


# One-dimensional classes with levels three and four lines apart
def line_pattern(rng, tx_size, tx_class, distances):
    """Nonzero levels on lines (rows for the vertical class, columns for the
    horizontal class) the given distances apart, every other line zero."""
    width, height = t.CODED_WIDTH[tx_size], t.CODED_HEIGHT[tx_size]
    lines = height if tx_class == t.TX_CLASS_VERT else width
    across = width if tx_class == t.TX_CLASS_VERT else height
    chosen, line = set(), rng.randrange(2)
    while line < lines:
        chosen.add(line)
        line += rng.choice(distances)
    levels = {}
    for line in chosen:
        for position in rng.sample(range(across), max(1, across // 3)):
            row, col = (line, position) if tx_class == t.TX_CLASS_VERT else (position, line)
            levels[row * width + col] = signed(rng, rng.choice([1, 2, 3, 4, 7, 15]))
    scan = t.scan_order(tx_size, tx_class)
    return [levels.get(pos, 0) for pos in scan]


def build_onedim():
    rng = random.Random(3003)
    sizes = [t.TX_8X8, t.TX_16X16, t.TX_4X16, t.TX_16X4, t.TX_8X16, t.TX_16X8]
    lanes = [[], []]
    count = 0
    for tx_size in sizes:
        for tx_class in (t.TX_CLASS_HORIZ, t.TX_CLASS_VERT):
            for distances in ([3], [4], [3, 4], [3, 4, 5]):
                lane = count % 2
                block = random_descriptor(rng, lane, tx_size, tx_class)
                block.coefficients = line_pattern(rng, tx_size, tx_class, distances)
                lanes[lane].append(block)
                count += 1
    for lane in (0, 1):
        lanes[lane][-1].tile_last = 1
    blocks = alternate(lanes)
    return Case("onedim", blocks, images_for(rng, blocks, {"extreme": 0.05}))


# Unequal lane order and tile counts
def build_lane_order():
    rng = random.Random(4004)

    def block(lane, tx_size, tile_last=0):
        new = random_descriptor(rng, lane, tx_size, t.TX_CLASS_2D)
        new.coefficients = random_coefficients(rng, new.area(), rng.choice(["mid", "dense", "sparse"]))
        new.tile_last = tile_last
        return new

    blocks = [block(0, t.TX_32X32), block(0, t.TX_16X16), block(0, t.TX_32X32), block(0, t.TX_16X16, 1),
              block(1, t.TX_32X32), block(1, t.TX_16X16), block(1, t.TX_32X32),
              block(0, t.TX_16X16), block(0, t.TX_8X8, 1),
              block(1, t.TX_16X16, 1),
              block(0, t.TX_32X32), block(0, t.TX_32X32), block(0, t.TX_32X32, 1)]
    return Case("lane_order", blocks, images_for(rng, blocks, {"extreme": 0.05}))


# Smoke test
def build_small():
    rng = random.Random(5005)
    plan = [(0, t.TX_4X4, "sparse"), (1, t.TX_8X8, "mid"), (0, t.TX_8X8, "full"),
            (1, t.TX_4X4, "zero"), (0, t.TX_4X4, "zero"), (1, t.TX_8X8, "dense")]
    blocks = []
    for lane, tx_size, density in plan:
        block = random_descriptor(rng, lane, tx_size, t.TX_CLASS_2D)
        block.coefficients = random_coefficients(rng, block.area(), density, large=False)
        blocks.append(block)
    blocks[-2].tile_last = 1
    blocks[-1].tile_last = 1
    return Case("small", blocks, images_for(rng, blocks, {}))


# Reserved descriptor values
RESERVED_PLAN = [
    (19, 0), (25, 1), (31, 3), (20, 2), (t.TX_8X8, 3), (t.TX_32X32, 1),
    (t.TX_8X32, 2), (t.TX_32X8, 1), (t.TX_16X32, 2), (t.TX_64X64, 1),
    (t.TX_16X64, 2), (t.TX_64X16, 3),
]


def build_reserved():
    rng = random.Random(6006)
    blocks = []
    for index, (tx_size, scan_class) in enumerate(RESERVED_PLAN):
        block = random_descriptor(rng, index % 2, tx_size, scan_class)
        block.coefficients = random_coefficients(rng, block.area(), rng.choice(["sparse", "mid", "dense"]))
        blocks.append(block)
    blocks[-2].tile_last = 1
    blocks[-1].tile_last = 1
    return Case("reserved", blocks, images_for(rng, blocks, {"extreme": 0.05}))


# A save held for a coding lane while the other lane turns its tile
def build_held_save(name, seed, held):
    """Tile A of five blocks on the held lane, tile B of one block and tile C
    of four on the other, lanes alternating as the quantizer sends them."""
    rng = random.Random(seed)
    other = 1 - held

    def block(lane, density, tile_last=0):
        new = random_descriptor(rng, lane, t.TX_16X16, t.TX_CLASS_2D)
        new.coefficients = random_coefficients(rng, new.area(), density)
        new.tile_last = tile_last
        return new

    blocks = [block(held, "dense"), block(other, "dense", 1)]
    for index in range(4):
        last = int(index == 3)
        blocks += [block(held, rng.choice(["mid", "dense"]), last), block(other, rng.choice(["mid", "dense"]), last)]
    return Case(name, blocks, images_for(rng, blocks, {"extreme": 0.05}))


# One block whose tile start races a context command
def build_tile_start():
    """On each lane a dense 4x4 block coded twice, as tile 0 from image A and
    as tile 1 from image B, so that a testbench can tell which image it used."""
    rng = random.Random(9009)
    lanes = [[], []]
    for lane in (0, 1):
        block = random_descriptor(rng, lane, t.TX_4X4, t.TX_CLASS_2D)
        block.coefficients = [signed(rng, random_level(rng, large=False)) for _ in range(16)]
        for c in rng.sample(range(15), 3):
            block.coefficients[c] = 0
        block.tile_last = 1
        lanes[lane] = [block, replace(block, coefficients=list(block.coefficients))]
    blocks = alternate(lanes)
    return Case("tile_start", blocks, images_for(rng, blocks, {}))


BUILDERS = {
    "workload": build_workload,
    "random": lambda: build_random("random", 7007, {"extreme": 0.25}, (4, 3)),
    "random2": lambda: build_random("random2", 8008, {"extreme": 0.4, "skewed": 0.5}, (3, 5), chain=True),
    "carry": build_carry,
    "onedim": build_onedim,
    "lane_order": build_lane_order,
    "small": build_small,
    "reserved": build_reserved,
    "held_save0": lambda: build_held_save("held_save0", 10010, 0),
    "held_save1": lambda: build_held_save("held_save1", 11011, 1),
    "tile_start": build_tile_start,
}
