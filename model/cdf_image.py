# CDF image and adaptation

from .av1_tables import LEVEL_CONTEXTS, SIG_COEF_CONTEXTS

IMAGE_WORDS = 896
CDF_WORDS = 883
BANKS = 7
WORD_BITS = 64
COUNTER_BITS = 6
VALUE_BITS = 15
COUNTER_LIMIT = 32
PROBABILITY_TOP = 32768
BYPASS_ICDF = (16384,)

# Symbol kinds on the sym_kind bus
ALL_ZERO, EOB_PT, EOB_EXTRA, COEFF_BASE_EOB, COEFF_BASE, COEFF_BR, DC_SIGN, BYPASS = range(8)
KIND_NAMES = ["all_zero", "eob_pt", "eob_extra", "coeff_base_eob",
              "coeff_base", "coeff_br", "dc_sign", "bypass"]

# Image layout: name, first word, CDF count, words each, symbols per CDF
IMAGE_LAYOUT = [
    ("all_zero", 0, 5 * 13, 1, 2),
    ("eob_pt_16", 65, 2 * 2, 2, 5),
    ("eob_pt_32", 73, 2 * 2, 2, 6),
    ("eob_pt_64", 81, 2 * 2, 2, 7),
    ("eob_pt_128", 89, 2 * 2, 2, 8),
    ("eob_pt_256", 97, 2 * 2, 2, 9),
    ("eob_pt_512", 105, 2, 3, 10),
    ("eob_pt_1024", 111, 2, 3, 11),
    ("eob_extra", 117, 5 * 2 * 9, 1, 2),
    ("coeff_base_eob", 207, 5 * 2 * 4, 1, 3),
    ("coeff_base", 247, 5 * 2 * SIG_COEF_CONTEXTS, 1, 4),
    ("coeff_br", 667, 5 * 2 * LEVEL_CONTEXTS, 1, 4),
    ("dc_sign", 877, 2 * 3, 1, 2),
]


def record_bits(symbols):
    return COUNTER_BITS + VALUE_BITS * (symbols - 1)


def record_words(symbols):
    return (record_bits(symbols) + WORD_BITS - 1) // WORD_BITS


def element_of(symbol):
    """Element name and index within the element of a non-bypass symbol."""
    group = symbol.txctx * 2 + symbol.plane
    if symbol.kind == ALL_ZERO:
        return "all_zero", symbol.txctx * 13 + symbol.ctx
    if symbol.kind == EOB_PT:
        name = "eob_pt_%d" % (16 << symbol.eob_size)
        if symbol.eob_size >= 5:
            return name, symbol.plane
        return name, symbol.plane * 2 + symbol.ctx
    if symbol.kind == EOB_EXTRA:
        return "eob_extra", group * 9 + symbol.ctx
    if symbol.kind == COEFF_BASE_EOB:
        return "coeff_base_eob", group * 4 + symbol.ctx
    if symbol.kind == COEFF_BASE:
        return "coeff_base", group * SIG_COEF_CONTEXTS + symbol.ctx
    if symbol.kind == COEFF_BR:
        return "coeff_br", (min(symbol.txctx, 3) * 2 + symbol.plane) * LEVEL_CONTEXTS + symbol.ctx
    if symbol.kind == DC_SIGN:
        return "dc_sign", symbol.plane * 3 + symbol.ctx
    raise ValueError("bypass symbols have no CDF")


def cdf_location(symbol, layout=IMAGE_LAYOUT):
    """First image word, word count and symbol count of a symbol's CDF."""
    name, index = element_of(symbol)
    for element, first, _count, words, symbols in layout:
        if element == name:
            return first + index * words, words, symbols
    raise KeyError(name)


def bank_and_row(word):
    return word % BANKS, word // BANKS


# Record packing
def pack_record(icdf, counter):
    record = counter & ((1 << COUNTER_BITS) - 1)
    for i, value in enumerate(icdf):
        if not 0 <= value < PROBABILITY_TOP:
            raise ValueError("icdf value %d out of range" % value)
        record |= value << (COUNTER_BITS + VALUE_BITS * i)
    words = record_words(len(icdf) + 1)
    mask = (1 << WORD_BITS) - 1
    return [(record >> (WORD_BITS * k)) & mask for k in range(words)]


def unpack_record(words, symbols):
    record = 0
    for k, word in enumerate(words):
        record |= word << (WORD_BITS * k)
    counter = record & ((1 << COUNTER_BITS) - 1)
    mask = (1 << VALUE_BITS) - 1
    icdf = [(record >> (COUNTER_BITS + VALUE_BITS * i)) & mask for i in range(symbols - 1)]
    return icdf, counter


# Adaptation
def continuation_words(layout=IMAGE_LAYOUT):
    """Image words after the first of a multi-word CDF, which hold no counter."""
    words = set()
    for _name, first, count, each, _symbols in layout:
        for index in range(count):
            start = first + index * each
            words.update(range(start + 1, start + each))
    return frozenset(words)


CONTINUATION_WORDS = continuation_words()


def loaded_image(image):
    """The image as a load leaves it in the banks, with every counter cleared."""
    mask = ~((1 << COUNTER_BITS) - 1)
    return [word if index in CONTINUATION_WORDS else word & mask for index, word in enumerate(image)]


def adaptation_rate(counter, symbols):
    log2_symbols = symbols.bit_length() - 1
    return 3 + (counter > 15) + (counter > 31) + min(log2_symbols, 2)


def adapt(icdf, counter, value):
    symbols = len(icdf) + 1
    rate = adaptation_rate(counter, symbols)
    adapted = []
    for i, current in enumerate(icdf):
        if i < value:
            adapted.append(current + ((PROBABILITY_TOP - current) >> rate))
        else:
            adapted.append(current - (current >> rate))
    if counter < COUNTER_LIMIT:
        counter += 1
    return adapted, counter


# Map check
class ImageMapError(Exception):
    pass


def check_image_map(layout=IMAGE_LAYOUT):
    """Check that every CDF lies inside the image, that no two CDFs share a
    word, that the CDFs fill exactly words 0 to 882 and that the words of a
    multi-word CDF lie in different banks. Raise ImageMapError otherwise."""
    owner = [None] * IMAGE_WORDS
    for name, first, count, words, symbols in layout:
        if words != record_words(symbols):
            raise ImageMapError("%s: %d words each, but a %d-symbol record needs %d"
                                % (name, words, symbols, record_words(symbols)))
        for index in range(count):
            start = first + index * words
            span = range(start, start + words)
            if start < 0 or span[-1] >= IMAGE_WORDS:
                raise ImageMapError("%s[%d] at words %d..%d lies outside the image"
                                    % (name, index, start, span[-1]))
            banks = {word % BANKS for word in span}
            if len(banks) != words:
                raise ImageMapError("%s[%d] at words %d..%d uses bank %s twice"
                                    % (name, index, start, span[-1], sorted(banks)))
            for word in span:
                if owner[word] is not None:
                    raise ImageMapError("%s[%d] and %s overlap at word %d"
                                        % (name, index, owner[word], word))
                owner[word] = "%s[%d]" % (name, index)

    used = [word for word in range(IMAGE_WORDS) if owner[word] is not None]
    if len(used) != CDF_WORDS or used[-1] != CDF_WORDS - 1:
        raise ImageMapError("CDFs fill %d words up to word %d, expected %d words from 0 to %d"
                            % (len(used), used[-1], CDF_WORDS, CDF_WORDS - 1))
    return owner
