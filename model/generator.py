# Meta-block generator

import random
from dataclasses import dataclass, field as dataclass_field

from model.bitstream import BitWriter, value_of
from model.block import InBeat, BEAT_BITS
from model import rfc7932 as rfc

MAX_LITERAL_COUNT = 4095
MAX_OTHER_COUNT = 511
CODE_LENGTH_ORDER = [1, 2, 3, 4, 0, 5, 17, 6, 16, 7, 8, 9, 10, 11, 12, 13, 14, 15]

# Static code of the code length code lengths, as (stream-order value, width)
CODE_LENGTH_LENGTH_CODES = {0: (0, 2), 1: (7, 4), 2: (3, 3), 3: (2, 2), 4: (1, 2), 5: (15, 4)}


@dataclass
class Command:
    literals: bytes
    copy: int = 0
    distance: int = 0


@dataclass
class Layout:
    """Block types, trees and block lengths of a meta-block."""

    literal_modes: list = dataclass_field(default_factory=lambda: [rfc.LSB6])
    literal_trees: int = 1
    literal_lengths: tuple = (64, 512)
    command_types: int = 1
    command_lengths: tuple = (8, 64)
    distance_types: int = 1
    distance_trees: int = 1
    distance_lengths: tuple = (4, 32)
    seed: int = 1


def parse(data, window_bits=22, min_length=4, max_copy=65535, chain=16):
    """Greedy LZ77 parse with hash chains that favours the recent distances."""
    window = (1 << window_bits) - 16
    heads = {}
    recent = list(rfc.INITIAL_DISTANCES)
    commands = []
    start = 0
    i = 0
    size = len(data)

    def match_length(position, distance):
        length = 0
        limit = min(max_copy, size - position)
        while length < limit and data[position + length] == data[position + length - distance]:
            length += 1
        return length

    while i < size:
        best_length, best_distance = 0, 0

        # Try the recent distances, then the hash chain
        for distance in recent:
            if 0 < distance <= i:
                length = match_length(i, distance)
                if length >= 3 and length > best_length:
                    best_length, best_distance = length, distance
        key = data[i : i + 4]
        for candidate in reversed(heads.get(key, [])):
            distance = i - candidate
            if distance > window:
                break
            length = match_length(i, distance)
            if length > best_length + 3:
                best_length, best_distance = length, distance

        if best_length < min_length and best_distance not in recent:
            best_length = 0
        if best_length < 3:
            heads.setdefault(key, []).append(i)
            del heads[key][:-chain]
            i += 1
            continue

        # Take the match and index the positions it covers
        commands.append(Command(bytes(data[start:i]), best_length, best_distance))
        if best_distance != recent[0]:
            recent = [best_distance] + [d for d in recent if d != best_distance][:3]
        for position in range(i, min(i + best_length, size - 3)):
            positions = heads.setdefault(data[position : position + 4], [])
            positions.append(position)
            del positions[:-chain]
        i += best_length
        start = i

    if start < size:
        commands.append(Command(bytes(data[start:])))
    return commands


def split(commands, max_literals=2048, max_commands=200, max_bytes=None, cuts=()):
    """Split a stream's commands into meta-blocks within the limits."""
    blocks = []
    current = []
    literals = 0
    output = 0
    pending = list(enumerate(commands))

    def close():
        nonlocal current, literals, output
        if current:
            blocks.append(current)
        current, literals, output = [], 0, 0

    while pending:
        index, command = pending.pop(0)
        if current and (index in cuts or len(current) >= max_commands or (max_bytes and output >= max_bytes)):
            close()

        # Split an insert that overflows the literal budget
        room = max_literals - literals
        if len(command.literals) > room:
            if room:
                current.append(Command(command.literals[:room]))
            close()
            pending.insert(0, (None, Command(command.literals[room:], command.copy, command.distance)))
            continue

        current.append(command)
        literals += len(command.literals)
        output += len(command.literals) + command.copy
        if not command.distance:
            close()
    close()
    return blocks


def rest_after(commands, taken):
    """The commands that remain after split put the first ones into the meta-block taken."""
    original = commands[len(taken) - 1]
    rest = list(commands[len(taken) :])
    if taken[-1] != original:
        rest.insert(0, Command(original.literals[len(taken[-1].literals) :], original.copy, original.distance))
    return rest


def plan_blocks(total, types, lengths, limit, rng):
    """Return the first block count and the switches as (position, type, count)."""
    if types == 1:
        return None, []
    low, high = lengths
    assert 1 <= low <= high <= limit
    first = rng.randint(low, high)
    switches = []
    position = first
    current = 0
    while position < total:
        current = rng.choice([t for t in range(types) if t != current])
        count = rng.randint(low, high)
        switches.append((position, current, count))
        position += count
    return first, switches


def types_along(total, switches):
    """Block type of each item from the switches of a plan."""
    starts = {position: new_type for position, new_type, _ in switches}
    types = []
    current = 0
    for i in range(total):
        current = starts.get(i, current)
        types.append(current)
    return types


def spread_map(entries, trees, rng):
    """Random map of entries onto trees that uses every tree."""
    values = [rng.randrange(trees) for _ in range(entries)]
    slots = rng.sample(range(entries), trees)
    for tree, slot in enumerate(slots):
        values[slot] = tree
    return values


def write_count(writer, value):
    """Write NBLTYPES or NTREES, RFC 7932 section 9.2."""
    if value == 1:
        writer.write(0, 1)
        return
    bits = (value - 1).bit_length() - 1
    writer.write(1, 1)
    writer.write(bits, 3)
    writer.write(value - 1 - (1 << bits), bits)


def write_prefix_code(writer, histogram, lengths, alphabet):
    """Write a prefix code description, RFC 7932 sections 3.4 and 3.5."""
    used = [s for s, length in enumerate(lengths) if length]
    if not used:
        symbol = next((s for s, count in enumerate(histogram) if count), 0)
        writer.write(1, 2)
        writer.write(0, 2)
        writer.write(symbol, (alphabet - 1).bit_length())
        return

    # Code length symbols, with zero runs of three or more as symbol 17
    sequence = []
    symbol = 0
    while symbol <= used[-1]:
        if lengths[symbol]:
            sequence.append((lengths[symbol], 0, 0))
            symbol += 1
            continue
        run = 0
        while not lengths[symbol + run]:
            run += 1
        symbol += run
        while run:
            if run >= 3:
                chunk = min(run, 10)
                sequence.append((17, chunk - 3, 3))
                run -= chunk

                # Break the run with a literal zero, since a second 17 would extend the first
                if run:
                    sequence.append((0, 0, 0))
                    run -= 1
            else:
                sequence.append((0, 0, 0))
                run -= 1

    # Code length code, stored up to its last non-zero length
    counts = [0] * 18
    for code, _, _ in sequence:
        counts[code] += 1
    code_lengths = rfc.code_lengths(counts, 5)
    single = sum(1 for count in counts if count) == 1
    if single:
        code_lengths[counts.index(max(counts))] = 1
        stored = 18
    else:
        stored = max(i for i, s in enumerate(CODE_LENGTH_ORDER) if code_lengths[s]) + 1
    skip = 0
    if not code_lengths[1] and not code_lengths[2]:
        skip = 3 if not code_lengths[3] else 2
    writer.write(skip, 2)
    for i in range(skip, stored):
        writer.write(*CODE_LENGTH_LENGTH_CODES[code_lengths[CODE_LENGTH_ORDER[i]]])

    # Symbol code lengths; a single code length code takes no bits
    codes = rfc.canonical_codes(code_lengths)
    for code, extra, bits in sequence:
        if not single:
            writer.write(codes[code], code_lengths[code])
        writer.write(extra, bits)


def write_context_map(writer, values, trees):
    """Write NTREES and a context map without run lengths or move-to-front."""
    write_count(writer, trees)
    if trees < 2:
        return
    writer.write(0, 1)
    histogram = [values.count(t) for t in range(trees)]
    lengths = rfc.code_lengths(histogram, 15)
    write_prefix_code(writer, histogram, lengths, trees)
    codes = rfc.canonical_codes(lengths)
    for value in values:
        writer.write(codes[value], lengths[value])
    writer.write(0, 1)


def write_window(writer, bits):
    if bits == 16:
        writer.write(0, 1)
    elif bits == 17:
        writer.write(1, 1)
        writer.write(0, 6)
    elif bits >= 18:
        writer.write(1, 1)
        writer.write(bits - 17, 3)
    else:
        writer.write(1, 1)
        writer.write(0, 3)
        writer.write(bits - 8, 3)


class Code:
    """A prefix code built from a histogram."""

    def __init__(self, histogram):
        self.histogram = histogram
        self.lengths = rfc.code_lengths(histogram, 15)
        self.codes = rfc.canonical_codes(self.lengths)

    def entry(self, symbol):
        length = self.lengths[symbol]
        return self.codes[symbol] | (length << 16) if length else 0

    def write(self, writer):
        write_prefix_code(writer, self.histogram, self.lengths, len(self.histogram))


class MetaBlockBeats:
    """Beats of one meta-block with what the checks need to know about it."""

    def __init__(self, beats, commands, words, header_bits, raw, literal_types):
        self.beats = beats
        self.commands = commands
        self.words = words
        self.header_bits = header_bits
        self.raw = raw
        self.literal_types = literal_types


class StreamBuilder:
    """Builds the meta-blocks of one stream as the match finder would."""

    def __init__(self, window_bits=22):
        assert 10 <= window_bits <= 22
        self.window_bits = window_bits
        self.history = bytearray()
        self.cache = rfc.INITIAL_DISTANCES
        self.count = 0

    def byte_before(self, position, back):
        return self.history[position - back] if position >= back else 0

    def meta_block(self, commands, layout, last=False, literal_limit=2048):
        rng = random.Random(layout.seed * 1000 + self.count)
        start = len(self.history)
        cache_before = self.cache
        window = (1 << self.window_bits) - 16

        # Run the commands and choose each one's symbols
        records = []
        literal_positions = []
        distance_owner = []
        for index, command in enumerate(commands):
            assert command.distance or index == len(commands) - 1, "only the last command may end without a copy"
            insert_position = len(self.history)
            literal_positions += range(insert_position, insert_position + len(command.literals))
            self.history += command.literals

            copy = command.copy if command.distance else 2
            insert_code = rfc.length_code(rfc.INSERT_CODES, len(command.literals))[0]
            copy_code = rfc.length_code(rfc.COPY_CODES, copy)[0]
            implicit = bool(command.distance) and command.distance == self.cache[0] and insert_code < 8 and copy_code < 16
            record = {
                "insert": len(command.literals),
                "copy": copy,
                "distance": command.distance,
                "position": insert_position,
                "symbol": rfc.command_symbol(insert_code, copy_code, implicit),
                "implicit": implicit,
                "distance_symbol": None,
                "cache": self.cache,
            }
            if command.distance and not implicit:
                record["distance_symbol"] = rfc.distance_symbol(command.distance, self.cache)
                if record["distance_symbol"][0]:
                    self.cache = rfc.push_distance(self.cache, command.distance)
                distance_owner.append(index)
            records.append(record)

            # Copy from the history
            if command.distance:
                assert 1 <= command.distance <= min(len(self.history), window), "distance outside the window"
                assert 2 <= command.copy <= 65535
                for _ in range(command.copy):
                    self.history.append(self.history[-command.distance])
        raw = bytes(self.history[start:])
        assert 0 < len(raw) <= 1 << 24

        # Block types of the three categories
        literal_types = len(layout.literal_modes)
        plans = [
            plan_blocks(len(literal_positions), literal_types, layout.literal_lengths, MAX_LITERAL_COUNT, rng),
            plan_blocks(len(commands), layout.command_types, layout.command_lengths, MAX_OTHER_COUNT, rng),
            plan_blocks(len(distance_owner), layout.distance_types, layout.distance_lengths, MAX_OTHER_COUNT, rng),
        ]
        type_counts = [literal_types, layout.command_types, layout.distance_types]

        literal_type = types_along(len(literal_positions), plans[0][1])
        command_type = types_along(len(commands), plans[1][1])
        distance_type = types_along(len(distance_owner), plans[2][1])

        # Context maps
        context_map = spread_map(64 * literal_types, layout.literal_trees, rng)
        assert layout.distance_trees <= 4 * layout.distance_types
        distance_map = spread_map(4 * layout.distance_types, layout.distance_trees, rng)

        # Histograms by the engine's own rules
        literal_histograms = [[0] * 256 for _ in range(layout.literal_trees)]
        for i, position in enumerate(literal_positions):
            mode = layout.literal_modes[literal_type[i]]
            context = rfc.literal_context(mode, self.byte_before(position, 1), self.byte_before(position, 2))
            tree = context_map[64 * literal_type[i] + context]
            literal_histograms[tree][self.history[position]] += 1

        command_histograms = [[0] * rfc.COMMAND_ALPHABET for _ in range(layout.command_types)]
        for record, block_type in zip(records, command_type):
            command_histograms[block_type][record["symbol"]] += 1

        distance_histograms = [[0] * rfc.DISTANCE_ALPHABET for _ in range(layout.distance_trees)]
        for k, index in enumerate(distance_owner):
            record = records[index]
            tree = distance_map[4 * distance_type[k] + rfc.distance_context(record["copy"])]
            distance_histograms[tree][record["distance_symbol"][0]] += 1

        switch_histograms = []
        for (first, switches), types in zip(plans, type_counts):
            type_histogram = [0] * (types + 2)
            count_histogram = [0] * rfc.BLOCK_COUNT_ALPHABET
            current, previous = 0, 1
            if first:
                count_histogram[rfc.length_code(rfc.BLOCK_COUNT_CODES, first)[0]] += 1
            for _, new_type, count in switches:
                type_histogram[rfc.block_type_symbol(new_type, current, previous, types)] += 1
                previous, current = current, new_type
                count_histogram[rfc.length_code(rfc.BLOCK_COUNT_CODES, count)[0]] += 1
            switch_histograms.append((type_histogram, count_histogram))

        literal_codes = [Code(h) for h in literal_histograms]
        command_codes = [Code(h) for h in command_histograms]
        distance_codes = [Code(h) for h in distance_histograms]
        switch_codes = [(Code(t), Code(c)) for t, c in switch_histograms]

        # Header bits
        header = header_bits(
            self.window_bits if self.count == 0 else None, last, len(raw), plans, type_counts, switch_codes,
            layout, context_map, distance_map, literal_codes + command_codes + distance_codes,
        )

        # Command words and switch words
        literal_switches = {position: (new_type, count) for position, new_type, count in plans[0][1]}
        command_switches = {position: (new_type, count) for position, new_type, count in plans[1][1]}
        distance_switches = {distance_owner[k]: (t, c) for k, t, c in plans[2][1]}
        words = []
        literal_index = 0
        for index, record in enumerate(records):
            insert = record["insert"]
            inside = [p - literal_index for p in range(literal_index, literal_index + insert) if p in literal_switches]
            first_switch, later = (inside[0], inside[1:]) if inside else (None, [])
            bounds = later + [insert]

            word = insert << 1 | bounds[0] << 13 | record["copy"] << 25 | record["distance"] << 41
            word |= self.byte_before(record["position"], 1) << 63 | self.byte_before(record["position"], 2) << 71
            if first_switch is not None:
                new_type, count = literal_switches[literal_index + first_switch]
                word |= first_switch << 79 | new_type << 90 | count << 93
            if index in command_switches:
                new_type, count = command_switches[index]
                word |= new_type << 105 | count << 107
            if index in distance_switches:
                new_type, count = distance_switches[index]
                word |= new_type << 116 | count << 118
            words.append(word)

            for begin, end in zip(later, bounds[1:]):
                new_type, count = literal_switches[literal_index + begin]
                words.append(1 | (end - begin) << 1 | new_type << 13 | count << 16)
            literal_index += insert
        assert len(words) <= 256, f"{len(words)} command words"

        # Literals past 2,048 must repeat the ones that the wrapped address reads
        literals = [self.history[p] for p in literal_positions]
        assert len(literals) <= literal_limit, f"{len(literals)} literals"
        assert all(literals[i] == literals[i - 2048] for i in range(2048, len(literals)))

        # Descriptor
        descriptor = len(header) | len(words) << 16
        for i, distance in enumerate(cache_before):
            descriptor |= distance << (64 + 24 * i)
        descriptor |= literal_types << 176 | layout.command_types << 180 | layout.distance_types << 182
        for t, mode in enumerate(layout.literal_modes):
            descriptor |= mode << (184 + 2 * t)
        for i, tree in enumerate(distance_map):
            descriptor |= tree << (200 + 4 * i)
        data = [descriptor]

        # Header and side-table beats
        data += [value_of(header[i : i + BEAT_BITS]) for i in range(0, len(header), BEAT_BITS)]
        distance_rows = [pack(code.entry(s) for code in distance_codes) for s in range(64)]
        context_rows = [
            sum(context_map[64 * t + context] << (3 * t) for t in range(literal_types)) for context in range(64)
        ]
        entries = [0] * 128
        for category, (type_code, count_code) in enumerate(switch_codes):
            if type_counts[category] > 1:
                for k in range(type_counts[category] + 2):
                    entries[36 * category + k] = type_code.entry(k)
                for k in range(rfc.BLOCK_COUNT_ALPHABET):
                    entries[36 * category + 10 + k] = count_code.entry(k)
        for k in range(64):
            side = distance_rows[k] | context_rows[k] << 256
            if k < 54:
                side |= entries[2 * k] << 284 | entries[2 * k + 1] << 304
            data.append(side)

        # Table beats
        literals = literals[:2048] + [0] * (2048 - len(literals))
        for r in range(256):
            beat = pack(code.entry(r) for code in literal_codes)
            for m in range(3):
                symbol = 256 * m + r
                if symbol < rfc.COMMAND_ALPHABET:
                    beat |= pack(code.entry(symbol) for code in command_codes) << (128 + 64 * m)
            if r < len(words):
                beat |= words[r] << 320
            beat |= int.from_bytes(bytes(literals[8 * r : 8 * r + 8]), "little") << 448
            data.append(beat)

        self.count += 1
        beats = [InBeat(value, False, False) for value in data]
        beats[0] = beats[0]._replace(user=last)
        beats[-1] = beats[-1]._replace(last=True)
        return MetaBlockBeats(beats, records, words, len(header), raw, literal_type)

    def stream(self, command_blocks, layouts):
        """Build every meta-block of a stream; layouts repeat if fewer."""
        blocks = []
        for i, commands in enumerate(command_blocks):
            layout = layouts[i % len(layouts)]
            blocks.append(self.meta_block(commands, layout, last=i == len(command_blocks) - 1))
        return blocks


def header_bits(window_bits, last, length, plans, type_counts, switch_codes, layout, context_map, distance_map, codes):
    """Coded meta-block header of RFC 7932 section 9.2, after the stream header if window_bits is given."""
    writer = BitWriter()
    if window_bits:
        write_window(writer, window_bits)

    # Last flag, length and uncompressed flag
    writer.write(int(last), 1)
    if last:
        writer.write(0, 1)
    nibbles = max(4, -(-(length - 1).bit_length() // 4))
    writer.write(nibbles - 4, 2)
    writer.write(length - 1, 4 * nibbles)
    if not last:
        writer.write(0, 1)

    # Block types, their codes and first counts
    for (first, _), types, (type_code, count_code) in zip(plans, type_counts, switch_codes):
        write_count(writer, types)
        if types > 1:
            type_code.write(writer)
            count_code.write(writer)
            code, extra, bits = rfc.length_code(rfc.BLOCK_COUNT_CODES, first)
            writer.write(count_code.codes[code], count_code.lengths[code])
            writer.write(extra, bits)

    # Distance parameters, context modes, context maps and prefix codes
    writer.write(0, 2)
    writer.write(0, 4)
    for mode in layout.literal_modes:
        writer.write(mode, 2)
    write_context_map(writer, context_map, layout.literal_trees)
    write_context_map(writer, distance_map, layout.distance_trees)
    for code in codes:
        code.write(writer)
    header = writer.bits()
    assert len(header) < 1 << 16
    return header


def pack(entries):
    value = 0
    for i, entry in enumerate(entries):
        value |= entry << (20 * i)
    return value


def random_meta_block(rng, header_bits, distance_range=(1 << 21, 4194288), last=True):
    """A meta-block of random 15-bit codes and full command words that no decoder reads."""

    def entries(count):
        return pack(rng.getrandbits(15) | 15 << 16 for _ in range(count))

    # Descriptor and header
    descriptor = header_bits | 256 << 16
    for i, distance in enumerate(rfc.INITIAL_DISTANCES):
        descriptor |= distance << (64 + 24 * i)
    descriptor |= 8 << 176 | 3 << 180 | 3 << 182 | rng.getrandbits(16) << 184
    descriptor |= sum(rng.randrange(12) << (200 + 4 * i) for i in range(12))
    header = rng.getrandbits(header_bits) if header_bits else 0
    data = [descriptor]
    data += [(header >> (BEAT_BITS * i)) & ((1 << BEAT_BITS) - 1) for i in range(-(-header_bits // BEAT_BITS))]

    # Side-table beats
    for k in range(64):
        side = entries(12) | sum(rng.randrange(6) << (256 + 3 * t) for t in range(8))
        if k < 54:
            side |= entries(2) << 284
        data.append(side)

    # Table beats with eight literals and every switch in each command
    for _ in range(256):
        word = 8 << 1 | 8 << 13 | 65535 << 25 | rng.randint(*distance_range) << 41
        word |= rng.getrandbits(8) << 63 | rng.getrandbits(8) << 71
        word |= rng.randrange(8) << 79 | rng.randrange(8) << 90 | 4095 << 93
        word |= rng.randrange(3) << 105 | 511 << 107 | rng.randrange(3) << 116 | 511 << 118
        beat = entries(6)
        for m in range(3):
            beat |= entries(3) << (128 + 64 * m)
        data.append(beat | word << 320 | rng.getrandbits(64) << 448)

    beats = [InBeat(value, False, False) for value in data]
    beats[0] = beats[0]._replace(user=last)
    beats[-1] = beats[-1]._replace(last=True)
    return beats
