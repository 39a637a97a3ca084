# Brotli format tables and codes

# Length code tables as (base, extra bits), RFC 7932 sections 5 and 6
INSERT_CODES = [
    (0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (6, 1), (8, 1),
    (10, 2), (14, 2), (18, 3), (26, 3), (34, 4), (50, 4), (66, 5), (98, 5),
    (130, 6), (194, 7), (322, 8), (578, 9), (1090, 10), (2114, 12),
    (6210, 14), (22594, 24),
]

COPY_CODES = [
    (2, 0), (3, 0), (4, 0), (5, 0), (6, 0), (7, 0), (8, 0), (9, 0),
    (10, 1), (12, 1), (14, 2), (18, 2), (22, 3), (30, 3), (38, 4), (54, 4),
    (70, 5), (102, 5), (134, 6), (198, 7), (326, 8), (582, 9), (1094, 10),
    (2118, 24),
]

BLOCK_COUNT_CODES = [
    (1, 2), (5, 2), (9, 2), (13, 2), (17, 3), (25, 3), (33, 3), (41, 3),
    (49, 4), (65, 4), (81, 4), (97, 4), (113, 5), (145, 5), (177, 5),
    (209, 5), (241, 6), (305, 6), (369, 7), (497, 8), (753, 9), (1265, 10),
    (2289, 11), (4337, 12), (8433, 13), (16625, 24),
]

# Explicit insert-and-copy cells, keyed by (insert code / 8, copy code / 8)
COMMAND_CELLS = {
    (0, 0): 128, (0, 1): 192, (0, 2): 384,
    (1, 0): 256, (1, 1): 320, (1, 2): 512,
    (2, 0): 448, (2, 1): 576, (2, 2): 640,
}

# Short distance codes relative to a cache entry, by offset
SHORT_OFFSETS = {-3: 8, -2: 6, -1: 4, 1: 5, 2: 7, 3: 9}

LITERAL_ALPHABET = 256
COMMAND_ALPHABET = 704
DISTANCE_ALPHABET = 64
BLOCK_COUNT_ALPHABET = 26

INITIAL_DISTANCES = (4, 11, 15, 16)

LSB6, MSB6, UTF8, SIGNED = 0, 1, 2, 3
MODE_NAMES = ("LSB6", "MSB6", "UTF8", "signed")


def length_code(table, value):
    """Return (code, extra value, extra bits) of a length."""
    for code in range(len(table) - 1, -1, -1):
        base, bits = table[code]
        if value >= base:
            if value - base >= 1 << bits:
                raise ValueError(f"length {value} out of range")
            return code, value - base, bits
    raise ValueError(f"length {value} out of range")


def command_symbol(insert_code, copy_code, implicit):
    low = ((insert_code & 7) << 3) | (copy_code & 7)
    if implicit:
        return (0 if copy_code < 8 else 64) + low
    return COMMAND_CELLS[(insert_code >> 3, copy_code >> 3)] + low


def distance_context(copy):
    return min(copy, 5) - 2


def distance_symbol(distance, cache):
    """Return (symbol, extra value, extra bits) by the engine's precedence."""
    last, second, third, fourth = cache
    if distance == last:
        return 0, 0, 0
    if distance == second:
        return 1, 0, 0
    if distance - last in SHORT_OFFSETS:
        return SHORT_OFFSETS[distance - last], 0, 0
    if distance - second in SHORT_OFFSETS:
        return SHORT_OFFSETS[distance - second] + 6, 0, 0
    if distance == third:
        return 2, 0, 0
    if distance == fourth:
        return 3, 0, 0

    # Code explicitly with NPOSTFIX = 0 and NDIRECT = 0
    value = distance + 3
    bits = value.bit_length() - 2
    prefix = (value >> bits) & 1
    symbol = 16 + 2 * (bits - 1) + prefix
    return symbol, value - ((2 + prefix) << bits), bits


def push_distance(cache, distance):
    return (distance,) + tuple(cache[:3])


# Context lookup, RFC 7932 section 7.1
_UTF8_LAST_ASCII = [
    0, 0, 0, 0, 0, 0, 0, 0, 0, 4, 4, 0, 0, 4, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    8, 12, 16, 12, 12, 20, 12, 16, 24, 28, 12, 12, 32, 12, 36, 12,
    44, 44, 44, 44, 44, 44, 44, 44, 44, 44, 32, 32, 24, 40, 28, 12,
    12, 48, 52, 52, 52, 48, 52, 52, 52, 48, 52, 52, 52, 52, 52, 48,
    52, 52, 52, 52, 52, 48, 52, 52, 52, 52, 52, 24, 12, 28, 12, 12,
    12, 56, 60, 60, 60, 56, 60, 60, 60, 56, 60, 60, 60, 60, 60, 56,
    60, 60, 60, 60, 60, 56, 60, 60, 60, 60, 60, 24, 12, 28, 12, 0,
]

_UTF8_SECOND_ASCII = [
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1,
    1, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1,
    1, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3,
    3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 1, 1, 1, 1, 0,
]

UTF8_LAST = _UTF8_LAST_ASCII + [i & 1 for i in range(64)] + [2 + (i & 1) for i in range(64)]
UTF8_SECOND = _UTF8_SECOND_ASCII + [0] * 96 + [2] * 32
SIGNED_CLASS = [0] + [1] * 15 + [2] * 48 + [3] * 64 + [4] * 64 + [5] * 48 + [6] * 15 + [7]


def literal_context(mode, byte1, byte2):
    """Context of a literal from the byte before it and the one before that."""
    if mode == LSB6:
        return byte1 & 0x3F
    if mode == MSB6:
        return byte1 >> 2
    if mode == UTF8:
        return UTF8_LAST[byte1] | UTF8_SECOND[byte2]
    return (SIGNED_CLASS[byte1] << 3) | SIGNED_CLASS[byte2]


def block_type_symbol(new_type, last, second, types):
    if new_type == second:
        return 0
    if new_type == (last + 1) % types:
        return 1
    return new_type + 2


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def canonical_codes(lengths):
    """Return the codes of RFC 7932 section 3.2, in stream order (reversed)."""
    counts = [0] * 16
    for length in lengths:
        if length:
            counts[length] += 1
    next_code = [0] * 16
    code = 0
    for bits in range(1, 16):
        code = (code + counts[bits - 1]) << 1
        next_code[bits] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = reverse_bits(next_code[length], length)
            next_code[length] += 1
    return codes


def code_lengths(histogram, limit):
    """Huffman code lengths of at most limit bits, complete for two symbols or more."""
    import heapq

    used = [s for s, count in enumerate(histogram) if count]
    lengths = [0] * len(histogram)
    if len(used) < 2:
        return lengths

    # Raise the smallest counts until the tree fits the limit
    floor = 1
    while True:
        heap = [(max(histogram[s], floor), s, [s]) for s in used]
        heapq.heapify(heap)
        depth = dict.fromkeys(used, 0)
        order = len(histogram)
        while len(heap) > 1:
            count_a, _, group_a = heapq.heappop(heap)
            count_b, _, group_b = heapq.heappop(heap)
            for s in group_a + group_b:
                depth[s] += 1
            heapq.heappush(heap, (count_a + count_b, order, group_a + group_b))
            order += 1
        if max(depth.values()) <= limit:
            for s in used:
                lengths[s] = depth[s]
            return lengths
        floor *= 2
