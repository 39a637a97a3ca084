# Reference model tests

import pathlib
import random
import sys
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

import brotli  # noqa: E402

from model import block, generator as gen, rfc7932 as rfc, samples  # noqa: E402

LAYOUTS = [
    gen.Layout(),
    gen.Layout([rfc.UTF8, rfc.LSB6, rfc.SIGNED], 4, (8, 200), 2, (2, 30), 2, 5, (2, 20), seed=3),
    gen.Layout([rfc.MSB6, rfc.SIGNED, rfc.UTF8, rfc.LSB6, rfc.UTF8, rfc.MSB6, rfc.SIGNED, rfc.LSB6], 6, (1, 40), 3, (1, 8), 3, 12, (1, 6), seed=4),
]


def build_stream(data, layouts, window=18, **split_options):
    builder = gen.StreamBuilder(window)
    commands = gen.parse(data, window)
    meta_blocks = builder.stream(gen.split(commands, **split_options), layouts)
    assert bytes(builder.history) == data
    return meta_blocks


def beats_of(meta_blocks):
    return [beat for meta_block in meta_blocks for beat in meta_block.beats]


def mismatches(beats, expected):
    """Run beats through the model and list the streams that do not decode to the expected data."""
    result = block.run(beats)
    streams = block.streams(result.egress)
    if len(streams) != len(expected):
        return [f"{len(streams)} streams, expected {len(expected)}"]
    problems = []
    for index, (stream, raw) in enumerate(zip(streams, expected)):
        try:
            decoded = brotli.decompress(stream)
        except brotli.error:
            problems.append(f"stream {index} does not decode")
            continue
        if decoded != raw:
            problems.append(f"stream {index} decodes to other data")
    return problems


def test_samples_decode():
    for name, make in samples.SAMPLES.items():
        data = make(6000)
        for index, layout in enumerate(LAYOUTS):
            meta_blocks = build_stream(data, [layout], max_commands=150, max_bytes=2500)
            problems = mismatches(beats_of(meta_blocks), [data])
            print(f"  {name} with layout {index}: {len(meta_blocks)} meta-blocks, {'ok' if not problems else problems}")
            assert not problems


def test_random_layouts():
    rng = random.Random(9)
    names = list(samples.SAMPLES)
    for trial in range(24):
        data = b"".join(samples.SAMPLES[rng.choice(names)](rng.randint(100, 3000), seed=trial) for _ in range(2))
        distance_types = rng.randint(1, 3)
        layout = gen.Layout(
            [rng.randrange(4) for _ in range(rng.randint(1, 8))],
            rng.randint(1, 6),
            (1, rng.randint(1, 300)),
            rng.randint(1, 3),
            (1, rng.randint(1, 60)),
            distance_types,
            rng.randint(1, 4 * distance_types),
            (1, rng.randint(1, 40)),
            seed=trial,
        )
        window = max(rng.choice([10, 16, 17, 19, 22]), (len(data) + 16).bit_length())
        meta_blocks = build_stream(data, [layout], window, max_commands=rng.choice([40, 100]), max_bytes=rng.choice([None, 800]))
        problems = mismatches(beats_of(meta_blocks), [data])
        print(f"  trial {trial}: {len(data)} bytes, {len(meta_blocks)} meta-blocks, window {window}, {'ok' if not problems else problems}")
        assert not problems


def test_engines_round_robin():
    data = samples.english_text(4000)
    meta_blocks = build_stream(data, LAYOUTS, max_bytes=700)
    result = block.run(beats_of(meta_blocks))
    engines = [meta_block["engine"] for meta_block in result.meta_blocks]
    print(f"  {len(engines)} meta-blocks on engines {engines}")
    assert engines == [i % block.ENGINES for i in range(len(engines))]


def test_more_than_256_words():
    rng = random.Random(11)
    builder = gen.StreamBuilder(16)
    commands = []
    position = 0
    for _ in range(256):
        position += 1
        commands.append(gen.Command(rng.randbytes(1), rng.randint(2, 5), rng.randint(1, position)))
        position += commands[-1].copy
    meta_block = builder.meta_block(commands, gen.Layout(), last=True)
    beats = list(meta_block.beats)
    beats[0] = beats[0]._replace(data=beats[0].data | 0x1FF << 16)
    result = block.run(beats)
    print(f"  511 command words: error bits {result.errors:04b}")
    assert result.errors == block.ERROR_WORDS
    assert result.egress == block.run(meta_block.beats).egress
    assert not mismatches(beats, [bytes(builder.history)])


def test_literal_address_wraps():
    builder = gen.StreamBuilder(16)
    literals = samples.random_bytes(2048)
    commands = [gen.Command(literals[:2000], 9, 1000), gen.Command(literals[2000:] + literals[:300])]
    meta_block = builder.meta_block(commands, gen.Layout([rfc.UTF8], 1), last=True, literal_limit=4096)
    result = block.run(meta_block.beats)
    print(f"  2,348 literals: error bits {result.errors:04b}")
    assert result.errors == block.ERROR_LITERALS
    assert not mismatches(meta_block.beats, [bytes(builder.history)])


def test_output_truncated():
    beats = gen.random_meta_block(random.Random(12), 60000)
    result = block.run(beats)
    info = result.meta_blocks[0]
    print(f"  {info['untruncated']} bits cut to {info['bits']}, {len(result.egress)} beats, error bits {result.errors:04b}")
    assert result.errors == block.ERROR_OUTPUT and info["untruncated"] > block.MAX_OUTPUT_BITS
    assert info["bits"] == block.MAX_OUTPUT_BITS and len(result.egress) == 256
    assert result.egress[-1].last and result.egress[-1].keep == (1 << 64) - 1
    assert not any(beat.last for beat in result.egress[:-1])


def test_framing_errors():
    data = samples.utf8_text(3000)
    meta_blocks = build_stream(data, LAYOUTS[1:], max_bytes=1500)
    first, rest = meta_blocks[0], meta_blocks[1:]
    spare = build_stream(samples.random_bytes(500), LAYOUTS[:1])[0]
    early = [beat._replace(last=i == 99, user=False) for i, beat in enumerate(spare.beats[:100])]
    late = [beat._replace(last=False, user=False) for beat in spare.beats]
    late += [block.InBeat(7, False, False), block.InBeat(8, True, False)]
    beats = first.beats + early + late + beats_of(rest)
    result = block.run(beats)
    errors = [meta_block["errors"] for meta_block in result.meta_blocks]
    print(f"  early and late last beat: error bits of the meta-blocks {errors}")
    assert errors[1:3] == [block.ERROR_FRAMING] * 2 and not errors[0] and not any(errors[3:])
    assert not mismatches(beats, [data])

    # A stream of one broken meta-block ends with one empty beat
    empty = [beat._replace(last=i == 9, user=i == 0) for i, beat in enumerate(spare.beats[:10])]
    result = block.run(empty)
    print(f"  empty stream: {result.egress}")
    assert result.egress == [block.OutBeat(0, 0, True)]


def test_flipped_bit_is_caught():
    data = samples.english_text(3000)
    meta_blocks = build_stream(data, LAYOUTS[1:2], max_bytes=1500)
    beats = beats_of(meta_blocks)
    assert not mismatches(beats, [data])

    # Flip a bit of the first literal, then one of the header
    first_table_beat = len(meta_blocks[0].beats) - 256
    for name, index, bit in [("literal", first_table_beat, 448), ("header", 1, 40)]:
        bad = list(beats)
        bad[index] = bad[index]._replace(data=bad[index].data ^ (1 << bit))
        problems = mismatches(bad, [data])
        print(f"  flipped {name} bit: {problems}")
        assert problems, f"a flipped {name} bit went unnoticed"


TESTS = [
    test_samples_decode,
    test_random_layouts,
    test_engines_round_robin,
    test_more_than_256_words,
    test_literal_address_wraps,
    test_output_truncated,
    test_framing_errors,
    test_flipped_bit_is_caught,
]


def main():
    passed = failed = 0
    for test in TESTS:
        print(f"{test.__name__}")
        try:
            test()
        except Exception:
            traceback.print_exc()
            print(f"{test.__name__}: FAIL")
            failed += 1
        else:
            print(f"{test.__name__}: pass")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
