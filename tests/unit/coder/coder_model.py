#!/usr/bin/env python3
"""Coder golden model

Writes random meta-blocks for the coder testbench: the memory images, the
descriptor fields and the pieces that each cycle must carry.
"""

import argparse
import os
import random

# Length codes of RFC 7932, section 5 (first value, extra bits)
INSERT_CODES = [(0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (6, 1), (8, 1),
                (10, 2), (14, 2), (18, 3), (26, 3), (34, 4), (50, 4), (66, 5),
                (98, 5), (130, 6), (194, 7), (322, 8), (578, 9), (1090, 10),
                (2114, 12), (6210, 14), (22594, 24)]
COPY_CODES = [(2, 0), (3, 0), (4, 0), (5, 0), (6, 0), (7, 0), (8, 0), (9, 0),
              (10, 1), (12, 1), (14, 2), (18, 2), (22, 3), (30, 3), (38, 4),
              (54, 4), (70, 5), (102, 5), (134, 6), (198, 7), (326, 8),
              (582, 9), (1094, 10), (2118, 24)]

# Block count codes of RFC 7932, section 6
COUNT_CODES = [(1, 2), (5, 2), (9, 2), (13, 2), (17, 3), (25, 3), (33, 3),
               (41, 3), (49, 4), (65, 4), (81, 4), (97, 4), (113, 5), (145, 5),
               (177, 5), (209, 5), (241, 6), (305, 6), (369, 7), (497, 8),
               (753, 9), (1265, 10), (2289, 11), (4337, 12), (8465, 13),
               (16657, 24)]

# Insert-and-copy cells of RFC 7932, section 5, by insert and copy code / 8
CELLS = {(0, 0): 128, (0, 1): 192, (0, 2): 384, (1, 0): 256, (1, 1): 320,
         (1, 2): 512, (2, 0): 448, (2, 1): 576, (2, 2): 640}

# UTF8 context classes of the bytes 0x20 to 0x7e, as the reference decoder's
# lookup table gives them: the last byte's class in units of 4, then the class
# of the byte before it
UTF8_LAST = ("2343353467338393" "bbbbbbbbbb886a73" "3cdddcdddcdddddc"
             "dddddcddddd63733" "3efffefffefffffe" "fffffefffff6373")
UTF8_BEFORE = ("0111111111111111" "2222222222111111" "1222222222222222"
               "2222222222211111" "1333333333333333" "333333333331111")


def code_of(table, value):
    """Return the code of a length, its extra bits and their count."""
    index = max(i for i, (first, _) in enumerate(table) if first <= value)
    first, bits = table[index]
    return index, value - first, bits


def utf8_last(byte):
    if byte >= 0xc0:
        return 2 | (byte & 1)
    if byte >= 0x80:
        return byte & 1
    if byte in (0x09, 0x0a, 0x0d):
        return 4
    if 0x20 <= byte <= 0x7e:
        return 4 * int(UTF8_LAST[byte - 0x20], 16)
    return 0


def utf8_before(byte):
    if byte >= 0xe0:
        return 2
    if 0x20 <= byte <= 0x7e:
        return int(UTF8_BEFORE[byte - 0x20])
    return 0


def signed_class(byte):
    edges = [1, 16, 64, 128, 192, 240, 255]
    return sum(1 for edge in edges if byte >= edge)


def context(mode, previous, second_previous):
    if mode == 0:
        return previous & 0x3f
    if mode == 1:
        return previous >> 2
    if mode == 2:
        return utf8_last(previous) | utf8_before(second_previous)
    return (signed_class(previous) << 3) | signed_class(second_previous)


def distance_code(distance):
    """Explicit distance symbol and extra bits for NPOSTFIX = 0, NDIRECT = 0."""
    for symbol in range(16, 64):
        bits = 1 + ((symbol - 16) >> 1)
        offset = ((2 + ((symbol - 16) & 1)) << bits) - 4
        if offset + 1 <= distance <= offset + (1 << bits):
            return symbol, distance - offset - 1, bits
    raise ValueError(distance)


class Stream:
    """Bits in stream order, bit 0 first."""

    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, length):
        assert 0 <= value < (1 << length) or (value == 0 and length == 0)
        self.value |= value << self.length
        self.length += length


class BlockSwitch:
    def __init__(self, types, codes):
        self.types = types
        self.codes = codes
        self.last = 0
        self.second_last = 1

    def emit(self, stream, new_type, count):
        if new_type == self.second_last:
            symbol = 0
        elif new_type == (self.last + 1) % self.types:
            symbol = 1
        else:
            symbol = new_type + 2
        stream.put(*self.codes[symbol])
        code, extra, bits = code_of(COUNT_CODES, count)
        stream.put(*self.codes[10 + code])
        stream.put(extra, bits)
        self.second_last = self.last
        self.last = new_type


def random_code(rng):
    length = rng.choice([0, 1, 2, 3, 5, 7, 9, 11, 13, 15, 15])
    return rng.getrandbits(length) if length else 0, length


def entry(code):
    return code[0] | (code[1] << 16)


class MetaBlock:
    def __init__(self, rng, lanes, kind):
        self.rng = rng
        self.lanes = lanes
        self.kind = kind
        self.literal_types = rng.randint(1, 8)
        self.command_types = rng.randint(1, 3)
        self.distance_types = rng.randint(1, 3)
        self.modes = [rng.randint(0, 3) for _ in range(8)]
        self.distance_map = [[rng.randint(0, 11) for _ in range(4)] for _ in range(3)]
        self.literal_codes = [[random_code(rng) for _ in range(6)] for _ in range(256)]
        self.context_map = [[rng.randint(0, 5) for _ in range(8)] for _ in range(64)]
        self.insert_copy_codes = [[random_code(rng) for _ in range(3)] for _ in range(704)]
        self.distance_codes = [[random_code(rng) for _ in range(12)] for _ in range(64)]
        self.switch_codes = [[random_code(rng) for _ in range(36)] for _ in range(3)]
        if rng.random() < 0.5:
            self.distances = [4, 11, 15, 16]
        else:
            self.distances = [rng.randint(1, 5000) for _ in range(4)]
        self.literals = [self.random_byte() for _ in range(2048)]
        self.words = []
        self.build_commands()

    def random_byte(self):
        choice = self.rng.random()
        if choice < 0.5:
            return self.rng.randint(0x20, 0x7e)
        return self.rng.randint(0, 255)

    def pick_distance(self, cache):
        rng = self.rng
        rule = rng.randint(0, 7)
        if rule == 0:
            return cache[0]
        if rule == 1:
            return cache[1]
        if rule in (2, 3):
            candidate = cache[rule - 2] + rng.choice([-3, -2, -1, 1, 2, 3])
            return candidate if candidate >= 1 else 1
        if rule == 4:
            return cache[2]
        if rule == 5:
            return cache[3]
        if rule == 6:
            return rng.randint(1, 64)
        return rng.choice([rng.randint(1, 100000), rng.randint(1, 4194288), 4194288])

    def pick_insert(self):
        rng = self.rng
        choice = rng.random()
        if choice < 0.2:
            return 0
        if choice < 0.7:
            return rng.randint(1, 12)
        if choice < 0.95:
            return rng.randint(13, 60)
        return rng.randint(100, 300)

    def pick_copy(self):
        rng = self.rng
        choice = rng.random()
        if choice < 0.4:
            return rng.randint(2, 10)
        if choice < 0.7:
            return rng.randint(11, 70)
        return rng.choice([rng.randint(71, 3000), rng.randint(2118, 65535), 65535])

    def build_commands(self):
        rng = self.rng
        if self.kind == "empty":
            self.command_words = 0
            return
        literal_budget = 2600 if self.kind == "literal_limit" else 2048
        word_budget = 256
        commands = rng.randint(20, 120) if self.kind in ("normal", "switches") else 400
        switches = self.kind == "switches"
        cache = list(self.distances)
        literal_count = 0
        for index in range(commands):
            insert = rng.randint(0, 2 * self.lanes + 2) if switches else self.pick_insert()
            insert = min(insert, literal_budget - literal_count)
            literal_count += insert
            runs = [insert]

            # Split most inserts into switch words, some after an empty command run
            if switches and insert >= 1 and rng.random() < 0.8:
                cut = sorted(rng.sample(range(0, insert), min(insert, rng.randint(1, 3))))
                runs = [b - a for a, b in zip([0] + cut, cut + [insert])]
            elif insert >= 2 and rng.random() < 0.3:
                cut = sorted(rng.sample(range(1, insert), min(insert - 1, rng.randint(1, 3))))
                runs = [b - a for a, b in zip([0] + cut, cut + [insert])]
            final = index == commands - 1 or literal_count >= literal_budget
            distance = 0 if final and rng.random() < 0.5 else self.pick_distance(cache)
            copy = self.pick_copy()
            word = {"kind": 0, "insert": insert, "run": runs[0], "copy": copy,
                    "distance": distance,
                    "byte1": self.random_byte(), "byte2": self.random_byte()}

            # Place some switches beyond the command run
            if switches and rng.random() < 0.3:
                word["literal_switch"] = (rng.randint(runs[0], runs[0] + self.lanes),
                                          rng.randint(0, self.literal_types - 1),
                                          rng.randint(1, 4095))
            elif runs[0] and rng.random() < 0.4:
                word["literal_switch"] = (rng.randint(0, runs[0] - 1),
                                          rng.randint(0, self.literal_types - 1),
                                          rng.randint(1, 4095))
            if rng.random() < 0.4:
                word["command_switch"] = (rng.randint(0, self.command_types - 1),
                                          rng.randint(1, 511))
            if rng.random() < 0.4:
                word["distance_switch"] = (rng.randint(0, self.distance_types - 1),
                                           rng.randint(1, 511))
            self.words.append(word)
            for run in runs[1:]:
                self.words.append({"kind": 1, "run": run,
                                   "literal_switch": (0, rng.randint(0, self.literal_types - 1),
                                                      rng.randint(1, 4095))})
            if distance and distance != cache[0]:
                cache = [distance] + cache[:3]
            if final or len(self.words) >= word_budget - 4:
                break
        self.command_words = len(self.words)
        if self.kind == "command_limit":
            while len(self.words) < 256:
                self.words.append({"kind": 1, "run": 1, "literal_switch": (0, 0, 1)})
            self.command_words = 300

    def pack_word(self, word):
        if word["kind"] == 1:
            at, new_type, length = word["literal_switch"]
            return 1 | (word["run"] << 1) | (new_type << 13) | (length << 16)
        value = (word["insert"] << 1) | (word["run"] << 13) | (word["copy"] << 25)
        value |= (word["distance"] << 41) | (word["byte1"] << 63) | (word["byte2"] << 71)
        if "literal_switch" in word:
            at, new_type, length = word["literal_switch"]
            value |= (at << 79) | (new_type << 90) | (length << 93)
        if "command_switch" in word:
            new_type, length = word["command_switch"]
            value |= (new_type << 105) | (length << 107)
        if "distance_switch" in word:
            new_type, length = word["distance_switch"]
            value |= (new_type << 116) | (length << 118)
        return value

    def encode(self):
        """Return the pieces of every cycle and the two limit flags."""
        lanes = self.lanes
        literal_switch = BlockSwitch(self.literal_types, self.switch_codes[0])
        command_switch = BlockSwitch(self.command_types, self.switch_codes[1])
        distance_switch = BlockSwitch(self.distance_types, self.switch_codes[2])
        cache = list(self.distances)
        words = self.words[:min(self.command_words, 256)]
        pieces = []
        pointer = 0
        history = (0, 0)
        tail = Stream()
        if not words:
            pieces.append(((0, 0), [(0, 0)] * lanes, (0, 0)))
        for index, word in enumerate(words):
            head = Stream()
            if word["kind"] == 0:
                tail = Stream()
                history = (word["byte1"], word["byte2"])
                if "command_switch" in word:
                    command_switch.emit(head, *word["command_switch"])
                insert_code, insert_extra, insert_bits = code_of(INSERT_CODES, word["insert"])
                copy_code, copy_extra, copy_bits = code_of(COPY_CODES, word["copy"])
                distance = word["distance"]
                symbol = None
                if distance:
                    symbol = self.distance_symbol(cache, distance)
                implicit = symbol == 0 and insert_code < 8 and copy_code < 16
                if implicit:
                    base = 0 if copy_code < 8 else 64
                else:
                    base = CELLS[(insert_code >> 3, copy_code >> 3)]
                cell = base + ((insert_code & 7) << 3) + (copy_code & 7)
                head.put(*self.insert_copy_codes[cell][command_switch.last])
                head.put(insert_extra, insert_bits)
                head.put(copy_extra, copy_bits)
                if distance and not implicit:
                    if "distance_switch" in word:
                        distance_switch.emit(tail, *word["distance_switch"])
                    context_id = min(word["copy"] - 2, 3)
                    tree = self.distance_map[distance_switch.last][context_id]
                    if symbol >= 16:
                        symbol, extra, bits = distance_code(distance)
                    else:
                        extra, bits = 0, 0
                    tail.put(*self.distance_codes[symbol][tree])
                    tail.put(extra, bits)
                if distance and distance != cache[0]:
                    cache = [distance] + cache[:3]
            old_type = literal_switch.last
            switch_at = None
            switch_bits = Stream()
            if "literal_switch" in word:
                switch_at, new_type, count = word["literal_switch"]
                literal_switch.emit(switch_bits, new_type, count)
            run = word["run"]
            slots = max(1, -(-run // lanes))

            # Put the distance after the literals of the command's last switch word
            command_ends = index == len(words) - 1 or words[index + 1]["kind"] == 0
            for slot in range(slots):
                lane_pieces = []
                for lane in range(lanes):
                    position = slot * lanes + lane
                    piece = Stream()
                    if position < run:
                        literal = self.literals[pointer % 2048]
                        pointer += 1
                        after = switch_at is not None and position >= switch_at
                        literal_type = literal_switch.last if after else old_type
                        mode = self.modes[literal_type]
                        tree = self.context_map[context(mode, *history)][literal_type]
                        if position == switch_at:
                            piece.put(switch_bits.value, switch_bits.length)
                        piece.put(*self.literal_codes[literal][tree])
                        history = (literal, history[0])
                    lane_pieces.append((piece.value, piece.length))
                head_piece = (head.value, head.length) if slot == 0 else (0, 0)
                tail_piece = (0, 0)
                if slot == slots - 1 and command_ends:
                    tail_piece = (tail.value, tail.length)
                pieces.append((head_piece, lane_pieces, tail_piece))
        literal_total = sum(word["run"] for word in words)
        return pieces, self.command_words > 256, literal_total > 2048

    @staticmethod
    def distance_symbol(cache, distance):
        if distance == cache[0]:
            return 0
        if distance == cache[1]:
            return 1
        near = {-1: 0, 1: 1, -2: 2, 2: 3, -3: 4, 3: 5}
        if distance - cache[0] in near:
            return 4 + near[distance - cache[0]]
        if distance - cache[1] in near:
            return 10 + near[distance - cache[1]]
        if distance == cache[2]:
            return 2
        if distance == cache[3]:
            return 3
        return 16

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        pieces, command_limit, literal_limit = self.encode()

        def dump(name, rows, digits):
            with open(os.path.join(folder, name), "w") as handle:
                for row in rows:
                    handle.write("%0*x\n" % (digits, row))

        def pack(entries, width):
            value = 0
            for index, item in enumerate(entries):
                value |= item << (width * index)
            return value

        command_rows = [self.pack_word(word) for word in self.words[:256]]
        command_rows += [0] * (256 - len(command_rows))
        dump("command.hex", command_rows, 32)
        dump("literal.hex", [pack(self.literals[8 * r:8 * r + 8], 8) for r in range(256)], 16)
        dump("code.hex", [pack([entry(c) for c in row], 20) for row in self.literal_codes], 32)
        dump("map.hex", [pack(row, 3) for row in self.context_map], 7)
        insert_copy_rows = [pack([entry(c) for c in row], 20) for row in self.insert_copy_codes]
        insert_copy_rows += [0] * (768 - 704)
        dump("insert_copy.hex", insert_copy_rows, 16)
        dump("distance.hex", [pack([entry(c) for c in row], 20) for row in self.distance_codes], 64)
        switch_entries = [entry(c) for category in self.switch_codes for c in category]
        dump("switch.hex", [pack(switch_entries, 20)], 540)
        distance_map = pack([tree for row in self.distance_map for tree in row], 4)
        with open(os.path.join(folder, "descriptor.txt"), "w") as handle:
            handle.write("%x %x %x %x %x %x %x %x %x %x\n" % (
                self.command_words, pack(self.distances, 22), self.literal_types,
                self.command_types, self.distance_types, pack(self.modes, 2),
                distance_map, int(command_limit), int(literal_limit), len(pieces)))
        with open(os.path.join(folder, "pieces.txt"), "w") as handle:
            for index, (head, lane_pieces, tail) in enumerate(pieces):
                lane_value = pack([value for value, _ in lane_pieces], 56)
                lane_length = pack([length for _, length in lane_pieces], 6)
                handle.write("%x %x %x %x %x %x %x\n" % (
                    head[1], head[0], lane_length, lane_value, tail[1], tail[0],
                    int(index == len(pieces) - 1)))
        return len(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    kinds = ["normal", "normal", "empty", "literal_limit", "command_limit", "normal", "switches"]
    for index, kind in enumerate(kinds):
        block = MetaBlock(rng, arguments.lanes, kind)
        count = block.write(os.path.join(arguments.out, "block%d" % index))
        print("model: block %d (%s): %d words, %d pieces"
              % (index, kind, min(block.command_words, 256), count))
    with open(os.path.join(arguments.out, "blocks.txt"), "w") as handle:
        handle.write("%d\n" % len(kinds))


if __name__ == "__main__":
    main()
