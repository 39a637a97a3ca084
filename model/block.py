# Block encoder reference model

from collections import namedtuple

from model.bitstream import BitWriter, bits_of, value_of
from model import rfc7932 as rfc

InBeat = namedtuple("InBeat", "data last user")
OutBeat = namedtuple("OutBeat", "data keep last")

ENGINES = 4
LANES = 6
BEAT_BITS = 512
MAX_WORDS = 256
MAX_LITERALS = 2048
MAX_OUTPUT_BITS = 131072
FIXED_BEATS = 321

ERROR_FRAMING = 1
ERROR_WORDS = 2
ERROR_LITERALS = 4
ERROR_OUTPUT = 8

LITERAL, COMMAND, DISTANCE = 0, 1, 2


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class MetaBlock:
    """One meta-block as the engine receives it, split into its tables."""

    def __init__(self, beats):
        descriptor = beats[0]
        self.header_bits = field(descriptor, 0, 16)
        self.command_words = field(descriptor, 16, 16)
        self.distances = tuple(field(descriptor, 64 + 24 * i, 22) for i in range(4))
        self.types = (
            field(descriptor, 176, 4),
            field(descriptor, 180, 2),
            field(descriptor, 182, 2),
        )
        self.modes = [field(descriptor, 184 + 2 * t, 2) for t in range(8)]
        self.distance_map = [field(descriptor, 200 + 4 * i, 4) for i in range(12)]

        # Locate the sections after the header beats
        header_beats = -(-self.header_bits // BEAT_BITS)
        position = 1 + header_beats
        header = "".join(bits_of(beat, BEAT_BITS) for beat in beats[1:position])
        self.header = header[: self.header_bits]

        side = beats[position : position + 64]
        self.distance_rows = [field(beat, 0, 256) for beat in side]
        self.context_rows = [field(beat, 256, 28) for beat in side]
        self.switch_entries = []
        for beat in side[:54]:
            self.switch_entries += [field(beat, 284, 20), field(beat, 304, 20)]
        position += 64

        table = beats[position : position + 256]
        self.literal_rows = [field(beat, 0, 128) for beat in table]
        self.command_rows = [[field(beat, 128 + 64 * m, 64) for beat in table] for m in range(3)]
        self.words = [field(beat, 320, 128) for beat in table]
        self.literals = []
        for beat in table:
            self.literals += [field(beat, 448 + 8 * i, 8) for i in range(8)]


class Engine:
    """Encodes the commands of one meta-block into bits."""

    def __init__(self, block):
        self.block = block
        self.out = BitWriter()
        self.errors = 0
        self.cache = block.distances
        self.current = [0, 0, 0]
        self.previous = [1, 1, 1]
        self.literal_address = 0
        self.literals_taken = 0
        self.byte1 = 0
        self.byte2 = 0

    def emit(self, entry):
        self.out.write(entry & 0x7FFF, field(entry, 16, 4))

    def block_switch(self, category, new_type, count):
        types = self.block.types[category]
        symbol = rfc.block_type_symbol(new_type, self.current[category], self.previous[category], types)
        self.emit(self.block.switch_entries[36 * category + symbol])
        code, extra, bits = rfc.length_code(rfc.BLOCK_COUNT_CODES, count)
        self.emit(self.block.switch_entries[36 * category + 10 + code])
        self.out.write(extra, bits)
        self.previous[category] = self.current[category]
        self.current[category] = new_type

    def literal(self):
        value = self.block.literals[self.literal_address]
        self.literal_address = (self.literal_address + 1) % MAX_LITERALS
        self.literals_taken += 1
        if self.literals_taken > MAX_LITERALS:
            self.errors |= ERROR_LITERALS

        block_type = self.current[LITERAL]
        context = rfc.literal_context(self.block.modes[block_type], self.byte1, self.byte2)
        tree = field(self.block.context_rows[context], 3 * block_type, 3)
        self.emit(field(self.block.literal_rows[value], 20 * tree, 20))
        self.byte2 = self.byte1
        self.byte1 = value

    def run(self, count, switch_at, switch_type, switch_length):
        for i in range(count):
            if switch_length and i == switch_at:
                self.block_switch(LITERAL, switch_type, switch_length)
            self.literal()

        # Move to a switch that lies beyond the run without coding it
        if switch_length and switch_at >= count:
            self.previous[LITERAL] = self.current[LITERAL]
            self.current[LITERAL] = switch_type

    def command(self, word, switch_words):
        insert = field(word, 1, 12)
        run = field(word, 13, 12)
        copy = field(word, 25, 16)
        distance = field(word, 41, 22)
        self.byte1 = field(word, 63, 8)
        self.byte2 = field(word, 71, 8)

        # Command block switch
        if field(word, 107, 9):
            self.block_switch(COMMAND, field(word, 105, 2), field(word, 107, 9))

        # Insert-and-copy code and its extra bits
        insert_code, insert_extra, insert_bits = rfc.length_code(rfc.INSERT_CODES, insert)
        copy_code, copy_extra, copy_bits = rfc.length_code(rfc.COPY_CODES, copy)
        implicit = distance != 0 and distance == self.cache[0] and insert_code < 8 and copy_code < 16
        symbol = rfc.command_symbol(insert_code, copy_code, implicit)
        row = self.block.command_rows[symbol >> 8][symbol & 0xFF]
        self.emit(field(row, 20 * self.current[COMMAND], 20))
        self.out.write(insert_extra, insert_bits)
        self.out.write(copy_extra, copy_bits)

        # Literals of the command word, then of each switch word
        self.run(run, field(word, 79, 11), field(word, 90, 3), field(word, 93, 12))
        for switch_word in switch_words:
            self.run(field(switch_word, 1, 12), 0, field(switch_word, 13, 3), field(switch_word, 16, 12))

        # Distance block switch, code and extra bits
        if distance == 0 or implicit:
            return
        if field(word, 118, 9):
            self.block_switch(DISTANCE, field(word, 116, 2), field(word, 118, 9))
        symbol, extra, bits = rfc.distance_symbol(distance, self.cache)
        context = rfc.distance_context(copy)
        tree = self.block.distance_map[4 * self.current[DISTANCE] + context]
        self.emit(field(self.block.distance_rows[symbol], 20 * tree, 20))
        self.out.write(extra, bits)
        if symbol != 0:
            self.cache = rfc.push_distance(self.cache, distance)

    def encode(self):
        block = self.block
        self.out.write_bits(block.header)

        count = block.command_words
        if count > MAX_WORDS:
            self.errors |= ERROR_WORDS
            count = MAX_WORDS
        words = block.words[:count]

        # Group each command word with the switch words that follow it
        i = 0
        while i < len(words):
            end = i + 1
            while end < len(words) and words[end] & 1:
                end += 1
            if words[i] & 1:
                self.byte1 = self.byte2 = 0
                for switch_word in words[i:end]:
                    self.run(field(switch_word, 1, 12), 0, field(switch_word, 13, 3), field(switch_word, 16, 12))
            else:
                self.command(words[i], words[i + 1 : end])
            i = end

        bits = self.out.bits()
        if len(bits) > MAX_OUTPUT_BITS:
            self.errors |= ERROR_OUTPUT
            bits = bits[:MAX_OUTPUT_BITS]
        return bits


class Result:
    def __init__(self):
        self.egress = []
        self.meta_blocks = []
        self.errors = 0


def encode_meta_block(beats):
    """Return (bits, error bits, untruncated length) of one meta-block's beats."""
    header_bits = field(beats[0], 0, 16)
    if len(beats) != FIXED_BEATS - (-header_bits // BEAT_BITS):
        return "", ERROR_FRAMING, 0
    engine = Engine(MetaBlock(beats))
    bits = engine.encode()
    return bits, engine.errors, engine.out.length


def run(ingress):
    """Run ingress beats through the block and return its egress beats."""
    result = Result()
    pending = ""
    beats = []
    user = False

    for beat in ingress:
        if not beats:
            user = beat.user
        beats.append(beat.data)
        if not beat.last:
            continue

        # Encode on the next engine in round-robin order, assuming it is idle
        bits, errors, length = encode_meta_block(beats)
        result.meta_blocks.append(
            {"engine": len(result.meta_blocks) % ENGINES, "errors": errors, "bits": len(bits), "untruncated": length, "last": user}
        )
        result.errors |= errors
        beats = []

        # Stitch full beats, and end the stream after its last meta-block
        pending += bits
        if user:
            pending += "0" * (-len(pending) % 8)
        while len(pending) > BEAT_BITS or (len(pending) == BEAT_BITS and not user):
            result.egress.append(OutBeat(value_of(pending[:BEAT_BITS]), (1 << 64) - 1, False))
            pending = pending[BEAT_BITS:]

        # A stream that ended on a beat boundary before its last meta-block gets an empty last beat
        if user:
            result.egress.append(OutBeat(value_of(pending), (1 << (len(pending) // 8)) - 1, True))
            pending = ""
    return result


def streams(egress):
    """Split egress beats into the byte strings of their streams."""
    out = []
    current = bytearray()
    for beat in egress:
        count = bin(beat.keep).count("1")
        current += beat.data.to_bytes(64, "little")[:count]
        if beat.last:
            out.append(bytes(current))
            current = bytearray()
    return out
