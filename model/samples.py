# Sample data for the model's tests and cases

import random
import struct

NOUNS = ["engine", "packer", "stream", "header", "buffer", "window", "symbol", "record"]
VERBS = ["takes", "sends", "reads", "holds", "joins", "codes"]
PLACES = ["the queue", "the stitcher", "its table", "the next lane", "the staging bank", "the egress port"]
ADJECTIVES = ["next", "last", "first", "short", "large", "small"]

UTF8_WORDS = [
    "Größe", "Straße", "über", "Daten", "schnell", "Kodierung", "Fenster",
    "λέξη", "κώδικας", "δεδομένα", "ροή", "πίνακας",
    "поток", "данные", "блок", "код", "окно",
    "データ", "圧縮", "符号", "ブロック", "文字列",
    "café", "señal", "niño", "ça", "€", "→",
]


def english_text(size, seed=1):
    """Sentences, often twice with the object replaced by a noun of the same length."""
    rng = random.Random(seed)
    lines = []
    length = 0
    while length < size:
        subject, noun, other = rng.sample(NOUNS, 3)
        start = f"The {subject} {rng.choice(VERBS)} the {rng.choice(ADJECTIVES)} "
        end = f" from {rng.choice(PLACES)}."
        added = [start + noun + end]
        if rng.random() < 0.6:
            added.append(start + other + end)
        if rng.random() < 0.4:
            line = f"Every {rng.choice(NOUNS)} has {{}} bits in {rng.choice(PLACES)}."
            added += [line.format(rng.randint(100, 999)), line.format(rng.randint(100, 999))]
        lines += added
        length += sum(len(line) + 1 for line in added)
    return ("\n".join(lines) + "\n").encode()[:size]


def utf8_text(size, seed=2):
    """Mixed-script text, cut at a character boundary."""
    rng = random.Random(seed)
    words = []
    length = 0
    while length < size:
        chosen = [rng.choice(UTF8_WORDS) for _ in range(rng.randint(3, 9))]
        ending = rng.choice([". ", ", ", "; ", "\n", "! "])
        added = [" ".join(chosen) + ending]

        # Repeat the phrase with one word replaced by random letters of the same byte length
        if rng.random() < 0.5:
            middle = rng.randrange(1, len(chosen) - 1)
            size_of_word = len(chosen[middle].encode())
            letters = "".join(chr(rng.randint(0x3B1, 0x3C9)) for _ in range(size_of_word // 2))
            chosen[middle] = letters + "x" * (size_of_word % 2)
            added.append(" ".join(chosen) + ending)
        words += added
        length += sum(len(phrase.encode()) for phrase in added)
    text = "".join(words).encode()[:size]
    return text.decode(errors="ignore").encode()


def structured_binary(size, seed=3):
    """Fixed-size little-endian records with counters, small enums and names."""
    rng = random.Random(seed)
    names = [b"alpha", b"beta", b"gamma", b"delta", b"omega"]
    out = bytearray()
    index = 0
    while len(out) < size:
        out += struct.pack("<IHhf8s", index, rng.randrange(4), rng.randint(-300, 300), index * 0.25, rng.choice(names))
        index += 1
    return bytes(out[:size])


def random_bytes(size, seed=4):
    return random.Random(seed).randbytes(size)


def repetitive(size, seed=5):
    """Runs, short periods and long repeats of earlier parts."""
    rng = random.Random(seed)
    out = bytearray()
    while len(out) < size:
        choice = rng.randrange(4)
        if choice == 0:
            out += bytes([rng.randrange(256)]) * rng.randint(3, 300)
        elif choice == 1:
            out += rng.randbytes(rng.randint(1, 5)) * rng.randint(2, 60)
        elif choice == 2 and len(out) > 16:
            start = rng.randrange(len(out) - 8)
            out += out[start : start + rng.randint(4, 200)]
        else:
            out += rng.randbytes(rng.randint(1, 12))
    return bytes(out[:size])


SAMPLES = {
    "text": english_text,
    "utf8": utf8_text,
    "binary": structured_binary,
    "random": random_bytes,
    "repetitive": repetitive,
}
