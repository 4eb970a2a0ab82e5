#!/usr/bin/env python3
# ======================================================================
# gen_cases.py
# Writes the tile and pass cases for the testbench
# ======================================================================

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import oilbird_model as m

RULE = "// " + "=" * 70
GENERATED = "// Written by scripts/gen_cases.py from the reference model. Edit the generator, not this file."

# ----------------------------------------------------------------------
# Tile content
# ----------------------------------------------------------------------

def samples_for(value, rng):
    """Four samples of one channel whose rounded mean is value."""
    while True:
        four = [min(255, max(0, value + rng.randrange(-2, 3))) for _ in range(4)]
        if (sum(four) + 2) >> 2 == value:
            return four


def tile_from_channels(pixel_value, rng):
    """pixel_value(x, y, c) gives the resolved channel; samples scatter around it."""
    samples = []
    for y in range(16):
        row = []
        for x in range(16):
            per_channel = [samples_for(pixel_value(x, y, c), rng) for c in range(4)]
            row.append([sum(per_channel[c][s] << (8 * c) for c in range(4)) for s in range(4)])
        samples.append(row)
    return samples


def block_of(x, y):
    return 4 * (y // 4) + x // 4


def equal_tile(rng):
    return [[[0x80C0E0F0] * 4 for _ in range(16)] for _ in range(16)]


def ramp_tile(rng):
    ramps = (
        lambda x, y: 15 * x + y,
        lambda x, y: 255 - 16 * y,
        lambda x, y: x * y,
        lambda x, y: 0x80,
    )
    return tile_from_channels(lambda x, y, c: ramps[c](x, y), rng)


def widths_tile(rng):
    # Field 4k+c takes width (4k+c) mod 8, where 7 stands for a raw field.
    table = {}
    for block in range(16):
        for c in range(4):
            width = (4 * block + c) % 8
            top = (1 << width) - 1 if width < 7 else 255
            base = rng.randrange(256 - top)
            values = [base + rng.randrange(top + 1) for _ in range(16)]
            low, high = rng.sample(range(16), 2)
            values[low] = base
            values[high] = base + top
            table[(block, c)] = values

    def value(x, y, c):
        return table[(block_of(x, y), c)][4 * (y % 4) + x % 4]

    return tile_from_channels(value, rng)


def raw_tile(rng):
    table = {}
    for block in range(16):
        for c in range(4):
            values = [rng.randrange(256) for _ in range(16)]
            values[rng.randrange(8)] = rng.randrange(32)
            values[8 + rng.randrange(8)] = 224 + rng.randrange(32)
            table[(block, c)] = values

    def value(x, y, c):
        return table[(block_of(x, y), c)][4 * (y % 4) + x % 4]

    return tile_from_channels(value, rng)


def mixed_tile(rng):
    spreads = [1, 1, 4, 256, 8, 1, 256, 32, 2, 64, 1, 16, 256, 4, 128, 1]
    bases = [rng.randrange(256) for _ in range(16)]

    def value(x, y, c):
        block = block_of(x, y)
        spread = spreads[block]
        if spread == 256:
            return rng.randrange(256)
        return min(255, bases[block] + rng.randrange(spread))

    return tile_from_channels(value, rng)


TILES = (
    ("equal",  equal_tile),
    ("ramp",   ramp_tile),
    ("widths", widths_tile),
    ("raw",    raw_tile),
    ("mixed",  mixed_tile),
)

# ----------------------------------------------------------------------
# Pass case
# ----------------------------------------------------------------------

PASS_CORE      = 2
PASS_SURFACE   = 0x5
SURFACE_BASE   = 0x01_2345_6400
DESC_BASE      = 0x01_4000_0020
BITMAP_BASE    = 0x01_5000_3000
FENCE_ADDRESS  = 0x01_6000_00E0
FENCE_VALUE    = 0xFEED_0000_0000_0001
PASS_POSITIONS = ((0, 0), (127, 0), (64, 31), (5, 255), (6, 255))


# ----------------------------------------------------------------------
# File writing
# ----------------------------------------------------------------------

def hex_line(value, bits):
    return "%0*x" % (bits // 4, value)


def write_file(directory, name, description, notes, lines):
    path = os.path.join(directory, name)
    with open(path, "w") as out:
        out.write("%s\n// %s\n// %s\n%s\n" % (RULE, name, description, RULE))
        out.write(GENERATED + "\n")
        for note in notes:
            out.write("// %s\n" % note)
        for line in lines:
            out.write(line + "\n")
    return name


def write_cases(directory):
    rng = random.Random(20)
    tiles = [(name, make(rng)) for name, make in TILES]
    order = ", ".join("%d %s" % (t, name) for t, (name, _) in enumerate(tiles))
    results = [m.process_tile(m.pack_ingress(samples)) for _, samples in tiles]

    names = []

    lines = []
    for _, samples in tiles:
        lines += [hex_line(b, 1024) for b in m.pack_ingress(samples)]
    names.append(write_file(directory, "tiles_in.hex", "Ingress beats of the five test tiles", [
        "Line 32t+b is ingress beat b of tile t, 1024 bits. Tiles: %s." % order,
    ], lines))

    lines = []
    for result in results:
        lines += [hex_line(b, 256) for b in m.resolved_beats(result.resolved)]
    names.append(write_file(directory, "tiles_resolved.hex", "Resolved pixels of the five test tiles", [
        "Line 32t+b holds the eight resolved pixels of ingress beat b of tile t,",
        "pixel p in bits 32p+31 to 32p.",
    ], lines))

    lines = []
    summary = []
    for (name, _), result in zip(tiles, results):
        padded = result.payload + [0] * (32 - len(result.payload))
        lines += [hex_line(b, 256) for b in padded]
        lines.append(hex_line(result.descriptor, 256))
        codes = sorted(set(result.codes))
        summary.append("%-6s %2d beats, CRC %08x, codes %s" % (
            name, len(result.payload), result.crc, " ".join(str(c) for c in codes)))
    names.append(write_file(directory, "tiles_out.hex", "Expected payload and descriptor of the test tiles", [
        "Line 33t+b is payload beat b of tile t, line 33t+32 its descriptor. Beats at",
        "and past the payload length are zero here and are never written.",
    ] + summary, lines))

    tiles_of_pass = [(PASS_CORE, x, y) for x, y in PASS_POSITIONS]
    packets = m.pass_packets(PASS_SURFACE, SURFACE_BASE, DESC_BASE, BITMAP_BASE,
                             FENCE_ADDRESS, FENCE_VALUE, tiles_of_pass)
    names.append(write_file(directory, "pass_cmd.hex", "Command packets of one pass", [
        "One 64-bit packet a line. Every tile is on core %d, so the crossbar is asked" % PASS_CORE,
        "for them in list order and request i is answered with tile i of tiles_in.hex.",
    ], [hex_line(p, 64) for p in packets]))

    (only,), _ = m.run_packets(packets)
    per_tile, completion = m.pass_writes(only, lambda core, x, y: m.pack_ingress(
        tiles[PASS_POSITIONS.index((x, y))][1]))
    lines = []
    for writes in per_tile + [completion]:
        for write in writes:
            for b, beat in enumerate(write.beats):
                lines.append(hex_line(write.address + 32 * b, 40) + hex_line(beat, 256))
    names.append(write_file(directory, "pass_mem.hex", "Memory written by the pass of pass_cmd.hex", [
        "One 32-byte beat a line: address in bits 295 to 256, data in bits 255 to 0.",
        "Tile writes come first in TILE order, then the bitmap and the fence record.",
        "The fence timestamp (data bits 127 to 64) is written as zero and is not compared.",
    ], lines))

    return names


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    for name in write_cases(directory):
        print(os.path.join(directory, name))


if __name__ == "__main__":
    main()
