#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ptc_model as model

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# colours and tiles

def distinct_colours(rng, count, avoid=()):
    colours = []
    taken = set(avoid)
    while len(colours) < count:
        colour = rng.getrandbits(32)
        if colour not in taken:
            taken.add(colour)
            colours.append(colour)
    return colours


def spread_tile(rng, colours):
    pixels = list(colours) + [rng.choice(colours) for _ in range(64 - len(colours))]
    rng.shuffle(pixels)
    return pixels


def noise_tile(rng):
    return spread_tile(rng, distinct_colours(rng, 15))


def solid_tile(rng, colour=None):
    if colour is None:
        colour = rng.getrandbits(32)
    return [colour] * 64


def runny_tile(rng, count, stay):
    colours = distinct_colours(rng, count)
    pixels = spread_tile(rng, colours)
    for i in range(1, 64):
        if rng.random() < stay:
            pixels[i] = pixels[i - 1]
    return pixels


def raw_tile(rng):
    while True:
        pixels = [rng.getrandbits(32) for _ in range(64)]
        if model.encode_tile(pixels).mode == model.MODE_RAW:
            return pixels


# escapes go only after the fifteenth colour, or they would join the palette
def exact_tile(rng, escapes, run_starts):
    references = run_starts - 15 - escapes
    if references < 0 or run_starts > 64:
        raise ValueError("no tile with %d escapes and %d run starts" % (escapes, run_starts))

    while True:
        order = ["new"] * 15 + ["reference"] * references
        rng.shuffle(order)
        if order[0] == "new" and order[1] == "new":
            break
    last_new = max(i for i, item in enumerate(order) if item == "new")
    tail = order[last_new + 1:] + ["escape"] * escapes
    rng.shuffle(tail)
    order = order[:last_new + 1] + tail

    colours = distinct_colours(rng, 15)
    escape_colours = distinct_colours(rng, max(1, escapes // 2), colours)
    starts = []
    introduced = 0
    previous = None
    for item in order:
        if item == "new":
            index = introduced
            introduced += 1
        elif item == "escape":
            index = model.ESCAPE
        else:
            index = rng.choice([j for j in range(introduced) if j != previous])
        starts.append(index)
        previous = index

    lengths = [1] * len(starts)
    growable = [s for s, index in enumerate(starts) if index != model.ESCAPE]
    for _ in range(64 - run_starts):
        lengths[rng.choice(growable)] += 1

    pixels = []
    for index, length in zip(starts, lengths):
        if index == model.ESCAPE:
            pixels.append(rng.choice(escape_colours))
        else:
            pixels.extend([colours[index]] * length)

    scan = model.scan_palette(pixels)
    assert scan.escapes == escapes and scan.run_starts == run_starts and scan.colours == 15
    return pixels


def sized_tile(rng, sectors):
    while True:
        escapes = rng.randint(0, 49)
        run_starts = rng.randint(15 + escapes, 64) if 15 + escapes <= 64 else None
        if run_starts is None:
            continue
        bits = 64 + 4 * run_starts + 32 * (15 + escapes)
        if (bits + 255) // 256 == sectors:
            return exact_tile(rng, escapes, run_starts)


def stripe_tile(rng, vertical):
    first, second = distinct_colours(rng, 2)
    if vertical:
        return [first if x % 2 == 0 else second for r in range(8) for x in range(8)]
    return [first if r % 2 == 0 else second for r in range(8) for x in range(8)]


def checker_tile(rng):
    first, second = distinct_colours(rng, 2)
    return [first if (r + x) % 2 == 0 else second for r in range(8) for x in range(8)]


# colours one bit apart, so every bit of the equality compare decides
def single_bit_tile(rng):
    base = rng.getrandbits(32)
    colours = [base] + [base ^ (1 << bit) for bit in rng.sample(range(32), 14)]
    return spread_tile(rng, colours)


def cross_row_runs_tile(rng):
    colours = distinct_colours(rng, 15)
    pixels = []
    colour = 0
    while len(pixels) < 64:
        pixels.extend([colours[colour % 15]] * rng.randint(3, 12))
        colour += 1
    return pixels[:64]


def repeated_escape_tile(rng):
    colours = distinct_colours(rng, 15)
    escape = distinct_colours(rng, 1, colours)[0]
    pixels = list(colours) + [escape] * 10
    pixels += [colours[0]] * (64 - len(pixels))
    return pixels


def many_colour_tile(rng, count):
    return spread_tile(rng, distinct_colours(rng, count))


def catalogue(rng):
    tiles = [
        solid_tile(rng),
        solid_tile(rng, 0x00000000),
        solid_tile(rng, 0xFFFFFFFF),
    ]
    for count in range(2, 16):
        tiles.append(many_colour_tile(rng, count))
    tiles += [
        stripe_tile(rng, False),
        stripe_tile(rng, True),
        checker_tile(rng),
        single_bit_tile(rng),
        cross_row_runs_tile(rng),
        repeated_escape_tile(rng),
        runny_tile(rng, 6, 0.7),
        many_colour_tile(rng, 16),
        many_colour_tile(rng, 24),
        many_colour_tile(rng, 40),
        exact_tile(rng, 31, 64),
        exact_tile(rng, 32, 57),
        raw_tile(rng),
        exact_tile(rng, 0, 15),
    ]
    return tiles


def mixed_tile(rng):
    choice = rng.random()
    if choice < 0.08:
        return solid_tile(rng)
    if choice < 0.30:
        return many_colour_tile(rng, rng.randint(2, 15))
    if choice < 0.42:
        return runny_tile(rng, rng.randint(2, 30), rng.choice([0.3, 0.6, 0.9]))
    if choice < 0.55:
        return noise_tile(rng)
    if choice < 0.78:
        return sized_tile(rng, rng.randint(3, 7))
    if choice < 0.86:
        return many_colour_tile(rng, rng.randint(16, 64))
    return raw_tile(rng)


# slice cases

def slice_transfers(frames):
    transfers = []
    for frame_number, tiles in enumerate(frames):
        frame = frame_number % 2
        for tile, pixels in tiles:
            transfers.extend(model.tile_beats(tile, frame, pixels))
        transfers.append(model.marker(frame))
    return transfers


def slice_noise():
    rng = random.Random(1001)
    frames = []
    for _ in range(3):
        frames.append([(2 * t, noise_tile(rng)) for t in range(100)])
    return frames


def slice_raw():
    rng = random.Random(1002)
    return [[(2 * t + 1, raw_tile(rng)) for t in range(320)]]


def slice_palette(seed, sectors):
    rng = random.Random(seed)
    return [[(2 * t, sized_tile(rng, sectors)) for t in range(200)]]


def even_tiles(line, positions):
    return [(line << 6) + 2 * h for h in positions]


def slice_mix():
    rng = random.Random(1005)

    first = []
    first += even_tiles(0, range(32))
    revisited = rng.sample(range(32), 13)
    first += even_tiles(1, revisited[:10])
    first += even_tiles(33, rng.sample(range(32), 5))
    first += even_tiles(1, revisited[10:])
    first += even_tiles(0x3FFF, [31] + rng.sample(range(31), 5))
    first += even_tiles(31, rng.sample(range(32), 4))
    spread = [(line << 6) + 2 * h for line in range(2, 6) for h in range(32)]
    first += rng.sample(spread, 20)
    tiles = catalogue(rng)
    frame_zero = []
    for n, tile in enumerate(first):
        pixels = tiles[n] if n < len(tiles) else mixed_tile(rng)
        frame_zero.append((tile, pixels))

    second = rng.sample([(line << 6) + 2 * h for line in range(5) for h in range(32)], 150)
    second += [((8 + 32 * k) << 6) + 2 * rng.randrange(32) for k in range(6)]
    frame_one = [(tile, mixed_tile(rng)) for tile in second]

    third = [(line << 6) + 2 * h for line in range(13, 9, -1) for h in range(31, -1, -1)]
    frame_three = [(tile, mixed_tile(rng)) for tile in third]

    frame_four = [(0x80, raw_tile(rng)), (0x82, solid_tile(rng))]

    return [frame_zero, frame_one, [], frame_three, frame_four]


# lines n and n + 32 share a slot, so every tile of the first frame evicts the line of the tile before it.
# Those tiles are raw, so that header lines meet the longest bursts.
def slice_evict():
    rng = random.Random(1006)
    evicting = []
    for n in range(160):
        line = n // 32 + 32 * (n % 2)
        evicting.append(((line << 6) + 2 * ((n // 2) % 32), raw_tile(rng)))
    singles = [[((((7 * n) % 64) << 6) + 2 * (n % 32), mixed_tile(rng))] for n in range(40)]
    return [evicting] + singles


# every line slot takes a whole line in random order, then a line with one header in each word, which the
# first tile of a third line evicts. The slots take turns at random, and the third lines leave at the end of
# the frame.
def slice_lines():
    rng = random.Random(1007)
    turns = []
    for slot in range(32):
        first, second, third = (slot + 32 * tag for tag in rng.sample(range(512), 3))
        words = [4 * word + rng.randrange(4) for word in range(8)]
        rng.shuffle(words)
        tiles = even_tiles(first, rng.sample(range(32), 32))
        tiles += even_tiles(second, words)
        tiles += even_tiles(third, [rng.randrange(32)])
        turns.append(tiles)

    order = []
    while any(turns):
        tiles = rng.choice([tiles for tiles in turns if tiles])
        order.append(tiles.pop(0))
    return [[(tile, mixed_tile(rng)) for tile in order]]


# top cases

def top_noise():
    rng = random.Random(2001)
    streams = []
    for _ in range(3):
        frames = [[(t, noise_tile(rng)) for t in range(200)] for _ in range(2)]
        streams.append(frames)
    first = [(0x00100000 + 0x10000 * k, 0x00800000 + 0x100 * k) for k in range(3)]
    return streams, [first, first]


def top_mix():
    rng = random.Random(2002)

    stream_zero = [
        [(t, mixed_tile(rng)) for t in range(130)],
        [(t, mixed_tile(rng)) for t in list(range(40)) + list(range(2048, 2088)) + list(range(40, 49))],
    ]

    pairs = []
    for start in range(1000, 1150, 8):
        pairs += [t for t in range(start, min(start + 8, 1150)) if t % 2 == 0]
        pairs += [t for t in range(start, min(start + 8, 1150)) if t % 2 == 1]
    stream_one = [
        [(t, mixed_tile(rng)) for t in pairs],
        [(t, mixed_tile(rng)) for t in range(0xFFF80, 0x100000)],
    ]

    scattered = rng.sample(range(192), 150)
    stream_two = [
        [(5, mixed_tile(rng))],
        [(t, raw_tile(rng) if rng.random() < 0.5 else mixed_tile(rng)) for t in scattered],
    ]

    first = [(0x00100000, 0x00800000), (0x12345600, 0x00810000), (0x00300000, 0xFF000000)]
    second = [(0x00200000, 0x00900000), (0xFFF00000, 0xFFFF0000), (0x00400000, 0x00820000)]
    return [stream_zero, stream_one, stream_two], [first, second]


# files

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_slice_case(directory, name, frames, summary):
    transfers = slice_transfers(frames)
    outputs = model.slice_outputs(transfers)
    prefix = os.path.join(directory, name)
    write_lines(prefix + ".slice_in.hex", [model.slice_line(item) for item in transfers])
    write_lines(prefix + ".slice_out.hex", [model.slice_line(item) for item in outputs])
    write_lines(prefix + ".count.hex", ["%08x" % len(transfers), "%08x" % len(outputs)])
    summary.append((name, [pixels for tiles in frames for _, pixels in tiles], outputs))


def write_top_case(directory, name, streams, bases):
    prefix = os.path.join(directory, name)
    counts = []
    for k, frames in enumerate(streams):
        beats = model.stream_beats(frames)
        write_lines("%s.cmp%d.hex" % (prefix, k), [model.stream_line(beat) for beat in beats])
        counts.append(len(beats))

    stream_bases = [[bases[f][k] for f in range(len(bases))] for k in range(3)]
    writes = model.top_writes(streams, stream_bases)
    for s, beats in enumerate(writes):
        write_lines("%s.axi%d.hex" % (prefix, s), [model.axi_line(beat) for beat in beats])
        counts.append(len(beats))

    for suffix, frame_bases in (("cfg", bases[0]), ("cfg2", bases[1])):
        lines = []
        for data_base, header_base in frame_bases:
            lines += ["%08x" % data_base, "%08x" % header_base]
        write_lines("%s.%s.hex" % (prefix, suffix), lines)
    write_lines(prefix + ".count.hex", ["%08x" % count for count in counts])
    return [pixels for frames in streams for tiles in frames for _, pixels in tiles]


def describe(name, tiles):
    coded = [model.encode_tile(pixels) for pixels in tiles]
    modes = {mode: sum(1 for c in coded if c.mode == mode) for mode in model.MODE_NAMES}
    sectors = [c.sectors for c in coded]
    histogram = {s: sectors.count(s) for s in sorted(set(sectors))}
    return ("%-12s tiles %4d  solid %3d palette %3d raw %3d  sectors mean %.3f min %d max %d  %s"
            % (name, len(tiles), modes[model.MODE_SOLID], modes[model.MODE_PALETTE],
               modes[model.MODE_RAW], sum(sectors) / len(sectors), min(sectors), max(sectors),
               " ".join("%d:%d" % item for item in histogram.items())))


SLICE_CASES = {
    "slice_noise": slice_noise,
    "slice_raw": slice_raw,
    "slice_pal7": lambda: slice_palette(1003, 7),
    "slice_pal6": lambda: slice_palette(1004, 6),
    "slice_mix": slice_mix,
    "slice_evict": slice_evict,
    "slice_lines": slice_lines,
}

TOP_CASES = {
    "top_noise": top_noise,
    "top_mix": top_mix,
}


def generate(directory, quiet=False):
    os.makedirs(directory, exist_ok=True)
    report = []
    for name, build in SLICE_CASES.items():
        summary = []
        write_slice_case(directory, name, build(), summary)
        report.append(describe(name, summary[0][1]))
    for name, build in TOP_CASES.items():
        streams, bases = build()
        report.append(describe(name, write_top_case(directory, name, streams, bases)))
    if not quiet:
        for line in report:
            print(line)
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the test vector files of tests/cases")
    parser.add_argument("--out", default=CASES_DIRECTORY)
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)
    generate(os.path.normpath(args.out), args.quiet)
    return 0


if __name__ == "__main__":
    sys.exit(main())
