# ======================================================================
# test_model.py
# Tests of the oilbird_rsv reference model
# ======================================================================

import random
import sys
import zlib

import oilbird_model as m

# ----------------------------------------------------------------------
# Tile content
# ----------------------------------------------------------------------

def uniform_tile(word):
    return [[[word] * 4 for _ in range(16)] for _ in range(16)]


def random_tile(rng, spread=256):
    base = rng.randrange(256)
    rows = []
    for _ in range(16):
        row = []
        for _ in range(16):
            four = []
            for _ in range(4):
                word = 0
                for c in range(4):
                    word |= ((base + rng.randrange(spread)) % 256) << (8 * c)
                four.append(word)
            row.append(four)
        rows.append(row)
    return rows


def beats_of(samples):
    return m.pack_ingress(samples)


# ======================================================================
# Resolve
# ======================================================================

def test_resolve_rounds_half_up():
    cases = [
        ((0, 0, 0, 0), 0),
        ((1, 0, 0, 0), 0),
        ((1, 1, 0, 0), 1),
        ((1, 1, 1, 0), 1),
        ((2, 1, 1, 1), 1),
        ((2, 2, 1, 1), 2),
        ((255, 255, 255, 255), 255),
        ((255, 255, 255, 254), 255),
        ((255, 254, 254, 254), 254),
    ]
    for samples, expected in cases:
        for c in range(4):
            words = [s << (8 * c) for s in samples]
            assert m.resolve_pixel(words) == expected << (8 * c), (samples, c)


def test_resolve_channels_independent():
    four = [0x01FF0002, 0x02FF0001, 0x03FE0001, 0x04FE0000]
    # A: (1+2+3+4+2)>>2 = 3, B: 1021>>2 = 255, G: 0, R: (2+1+1+0+2)>>2 = 1
    assert m.resolve_pixel(four) == 0x03FF0001


# ======================================================================
# Ingress layout
# ======================================================================

def test_pixel_positions():
    assert m.pixel_position(0, 0) == (0, 0)
    assert m.pixel_position(0, 3) == (3, 0)
    assert m.pixel_position(0, 4) == (0, 1)
    assert m.pixel_position(1, 0) == (0, 2)
    assert m.pixel_position(1, 7) == (3, 3)
    assert m.pixel_position(2, 0) == (4, 0)
    assert m.pixel_position(8, 0) == (0, 4)
    assert m.pixel_position(31, 7) == (15, 15)

    seen = {m.pixel_position(b, p) for b in range(32) for p in range(8)}
    assert len(seen) == 256


def test_ingress_round_trip():
    rng = random.Random(1)
    samples = random_tile(rng)
    beats = beats_of(samples)
    assert len(beats) == 32
    assert all(0 <= b < 1 << 1024 for b in beats)
    assert m.unpack_ingress(beats) == samples


def test_sample_bit_positions():
    samples = uniform_tile(0)
    samples[2][0][3] = 0xAABBCCDD
    beats = beats_of(samples)
    # Pixel (0, 2) is block 0 row 2, so beat 1 pixel 0, sample 3 in bits 127..96.
    assert beats[1] == 0xAABBCCDD << 96
    assert all(b == 0 for i, b in enumerate(beats) if i != 1)


# ======================================================================
# CRC
# ======================================================================

def test_crc_check_value():
    assert m.crc32(b"123456789") == 0xCBF43926


def test_crc_matches_zlib():
    rng = random.Random(2)
    for length in (0, 1, 3, 64, 1024):
        data = bytes(rng.randrange(256) for _ in range(length))
        assert m.crc32(data) == zlib.crc32(data), length

    for seed in range(4):
        resolved = m.resolve_tile(beats_of(random_tile(random.Random(seed))))
        assert m.tile_crc(resolved) == zlib.crc32(m.tile_bytes(resolved))


def test_crc_byte_order():
    resolved = [0] * 256
    resolved[0] = 0x04030201
    data = m.tile_bytes(resolved)
    assert data[:4] == b"\x01\x02\x03\x04"
    assert m.tile_crc(resolved) == zlib.crc32(b"\x01\x02\x03\x04" + bytes(1020))


# ======================================================================
# Block codes
# ======================================================================

def test_code_for_every_width():
    for width in range(9):
        top = (1 << width) - 1
        values = [40] * 15 + [40 + top] if width < 8 else [0] * 15 + [255]
        field = m.code_field(values)
        if width <= 6:
            assert field.code == width and field.bits == 8 + 16 * width, width
        else:
            assert field.code == 7 and field.bits == 128, width


def test_field_packing():
    values = [5, 6, 7, 12] + [5] * 12
    field = m.code_field(values)
    # Minimum 5, deltas 0, 1, 2, 7, so three bits each after the minimum.
    assert field.code == 3
    assert field.value == 5 | (0 << 8) | (1 << 11) | (2 << 14) | (7 << 17)

    raw = list(range(0, 256, 17))[:16]
    raw[0] = 200
    field = m.code_field(raw)
    assert field.code == 7
    assert field.value == sum(v << (8 * i) for i, v in enumerate(raw))


def test_uniform_tile_payload():
    beats = beats_of(uniform_tile(0x80402010))
    result = m.process_tile(beats)
    assert result.codes == [0] * 64
    # 64 fields of 8 bits: the pixel's channels repeat every 32 bits.
    assert result.payload == [int("80402010" * 8, 16)] * 2


def test_payload_round_trip_and_length():
    rng = random.Random(3)
    for spread in (1, 2, 4, 16, 64, 128, 256):
        for _ in range(3):
            result = m.process_tile(beats_of(random_tile(rng, spread)))
            assert m.decompress(result.codes, result.payload) == result.resolved
            assert len(result.payload) == m.payload_length(result.codes)
            assert 2 <= len(result.payload) <= 32
            assert result.payload[-1] >> 256 == 0


def test_last_beat_padding():
    samples = uniform_tile(0)
    samples[0][0] = [0x00000007] * 4
    result = m.process_tile(beats_of(samples))
    # Block 0 R takes 8 + 48 bits, every other field 8 bits: 568 bits, 3 beats.
    assert result.codes[0] == 3
    assert len(result.payload) == 3
    assert result.payload[2] >> (568 - 512) == 0


# ======================================================================
# Descriptor
# ======================================================================

def test_descriptor_layout():
    codes = [0] * 64
    codes[0] = 7
    codes[5] = 3
    codes[63] = 6
    word = m.descriptor(codes, 0xDEADBEEF, 32)
    assert word & 0x7 == 7
    assert (word >> 15) & 0x7 == 3
    assert (word >> 189) & 0x7 == 6
    assert (word >> 192) & 0xFFFFFFFF == 0xDEADBEEF
    assert (word >> 224) & 0x3F == 32
    assert word >> 230 == 0
    assert m.descriptor_fields(word) == (codes, 0xDEADBEEF, 32, 0)


def test_check_tile_accepts_good_and_rejects_bad():
    beats = beats_of(random_tile(random.Random(5), 8))
    result = m.process_tile(beats)
    assert m.check_tile(beats, result.payload, result.descriptor) == []

    flipped = list(result.payload)
    flipped[1] ^= 1 << 77
    assert m.check_tile(beats, flipped, result.descriptor) == ["payload beat 1 differs"]

    bad_crc = result.descriptor ^ (1 << 200)
    assert any("CRC" in fault for fault in m.check_tile(beats, result.payload, bad_crc))

    assert m.check_tile(beats, result.payload[:-1], result.descriptor) != []


# ======================================================================
# Writes
# ======================================================================

def test_payload_bursts():
    assert m.payload_bursts(2) == [2]
    assert m.payload_bursts(16) == [16]
    assert m.payload_bursts(17) == [16, 1]
    assert m.payload_bursts(32) == [16, 16]


def test_tile_write_addresses():
    payload = list(range(20))
    writes = m.tile_writes(0x12_3456_7800, 0x40_0000_0020, 5, 3, payload, 0xD)
    index = 128 * 3 + 5
    assert [w.kind for w in writes] == ["payload", "payload", "descriptor"]
    assert writes[0].address == 0x12_3456_7800 + 1024 * index
    assert writes[0].beats == payload[:16]
    assert writes[1].address == 0x12_3456_7800 + 1024 * index + 512
    assert writes[1].beats == payload[16:]
    assert writes[2].address == 0x40_0000_0020 + 32 * index
    assert writes[2].beats == [0xD]
    assert [m.awlen(w) for w in writes] == [15, 3, 0]


def test_no_burst_crosses_4k():
    surface = m.align_down(0xFF_FFFF_F3FF, 1024)
    desc = m.align_down(0x00_0000_0FFF, 32)
    bitmap = m.align_down(0x77_7777_7777, 4096)
    for x, y in ((0, 0), (127, 255), (3, 1), (126, 254)):
        for writes in (m.tile_writes(surface, desc, x, y, [0] * 32, 0),
                       m.tile_writes(surface, desc, x, y, [0] * 17, 0)):
            assert not any(m.crosses_4k(w) for w in writes)
    assert not any(m.crosses_4k(w) for w in m.bitmap_writes(bitmap, [0] * 256))
    assert m.crosses_4k(m.Write("payload", 0xFE0, [0, 0]))


# ======================================================================
# Bitmap and fence
# ======================================================================

def test_bitmap_beats_and_bursts():
    rows = m.bitmap_rows([(0, 0), (127, 0), (5, 1), (9, 255)])
    beats = m.bitmap_beats(rows)
    assert len(beats) == 128
    assert beats[0] == (1 << 0) | (1 << 127) | (1 << (128 + 5))
    assert beats[127] == 1 << (128 + 9)
    assert all(b == 0 for b in beats[1:127])

    writes = m.bitmap_writes(0x10_0000_3000, rows)
    assert [w.address for w in writes] == [0x10_0000_3000 + 512 * j for j in range(8)]
    assert all(len(w.beats) == 16 for w in writes)
    assert writes[7].beats[15] == beats[127]


def test_fence_record_bytes():
    word = m.fence_record(0x0102030405060708, 0x1112131415161718, 0xA, flags=0)
    data = word.to_bytes(32, "little")
    assert data[0:8] == (0x0102030405060708).to_bytes(8, "little")
    assert data[8:16] == (0x1112131415161718).to_bytes(8, "little")
    assert data[16:20] == b"\x0a\x00\x00\x00"
    assert data[20:24] == bytes(4)
    assert data[24:32] == bytes(8)
    assert m.fence_fields(m.fence_record(1, 2, 3, m.FLAG_WRITE_ERROR))["flags"] == 1
    assert m.fence_record(0, (1 << 64) - 1, 0) == m.FENCE_TIMESTAMP_MASK


# ======================================================================
# Command packets
# ======================================================================

def test_packet_fields():
    assert m.setup_surface(0x9, 0xAB_CDEF_0400) == 0x1009_00AB_CDEF_0400
    assert m.tile(6, 127, 255) == 0x8000_0006_0000_FF7F
    assert m.pass_end() == 0x9 << 60
    assert m.fence_low(0x1122334455667788) == 0x5000_0000_5566_7788
    assert m.fence_high(0x1122334455667788) == 0x6000_0000_1122_3344

    opcode, fields = m.decode_packet(m.tile(3, 100, 200) | (1 << 7) | (1 << 40))
    assert opcode == m.OP_TILE
    assert fields == {"core": 3, "y": 200, "x": 100}


def test_alignment_rounds_down():
    cases = [
        (m.setup_surface(1, 0x12_3456_77FF), "surface_base", 0x12_3456_7400),
        (m.setup_desc(0x12_3456_789F), "desc_base", 0x12_3456_7880),
        (m.setup_bitmap(0x12_3456_7FFF), "bitmap_base", 0x12_3456_7000),
        (m.setup_fence(0x12_3456_783F), "fence_address", 0x12_3456_7820),
    ]
    for word, name, expected in cases:
        _, fields = m.decode_packet(word)
        assert fields[name] == expected, name


# ======================================================================
# Decoder
# ======================================================================

DECODER_TABLE = {
    m.IDLE:  {m.OP_SETUP_SURFACE: m.ACCEPTED},
    m.SETUP: {m.OP_SETUP_DESC: m.ACCEPTED, m.OP_SETUP_BITMAP: m.ACCEPTED,
              m.OP_SETUP_FENCE: m.ACCEPTED, m.OP_FENCE_LOW: m.ACCEPTED,
              m.OP_FENCE_HIGH: m.ACCEPTED},
    m.OPEN:  {m.OP_TILE: m.ACCEPTED, m.OP_PASS_END: m.ACCEPTED},
}


def decoder_in(state):
    decoder = m.CommandDecoder()
    if state in (m.SETUP, m.OPEN):
        decoder.offer(m.setup_surface(1, 0))
    if state == m.OPEN:
        for word in (m.setup_desc(0), m.setup_bitmap(0), m.setup_fence(0),
                     m.fence_low(0), m.fence_high(0)):
            decoder.offer(word)
    assert decoder.state == state
    return decoder


def test_decoder_table():
    for state, accepted in DECODER_TABLE.items():
        for opcode in range(16):
            decoder = decoder_in(state)
            outcome = decoder.offer(opcode << 60)
            assert outcome == accepted.get(opcode, m.DISCARDED), (state, m.opcode_name(opcode))


def test_decoder_transitions():
    decoder = decoder_in(m.IDLE)
    decoder.offer(m.setup_surface(2, 0x400))
    assert decoder.state == m.SETUP
    decoder.offer(m.fence_high(0))
    assert decoder.state == m.OPEN
    decoder.offer(m.pass_end())
    assert decoder.state == m.IDLE


def test_third_setup_waits_and_slots():
    decoder = m.CommandDecoder()
    for surface in range(2):
        decoder.offer(m.setup_surface(surface, 0))
        decoder.offer(m.fence_high(0))
        decoder.offer(m.pass_end())
    assert [p.slot for p in decoder.order] == [0, 1]
    assert decoder.offer(m.setup_surface(2, 0)) == m.WAIT
    assert decoder.offer(m.nop()) == m.WAIT
    assert decoder.offer(m.tile(0, 1, 1)) == m.WAIT
    assert decoder.state == m.IDLE

    assert decoder.release_older().slot == 0
    assert decoder.offer(m.setup_surface(2, 0)) == m.ACCEPTED
    assert decoder.current.slot == 0
    assert decoder.older().surface_id == 1


def test_reset_discards_leftovers():
    decoder = m.CommandDecoder()
    decoder.offer(m.setup_surface(1, 0))
    decoder.offer(m.fence_high(0))
    decoder.offer(m.tile(0, 1, 1))
    dropped = decoder.gpu_reset()
    assert len(dropped) == 1 and decoder.state == m.IDLE and decoder.slots == [None, None]

    leftovers = [m.tile(0, 2, 2), m.fence_high(0), m.pass_end(), m.setup_desc(0x40)]
    assert [decoder.offer(w) for w in leftovers] == [m.DISCARDED] * 4
    assert decoder.offer(m.setup_surface(3, 0x800)) == m.ACCEPTED


# ======================================================================
# Pass-level expectations
# ======================================================================

def tile_source(core, x, y):
    rng = random.Random(core * 65536 + y * 256 + x)
    return beats_of(random_tile(rng, 1 << rng.randrange(9)))


def two_passes():
    first = m.pass_packets(1, 0x10_0000_0000, 0x20_0000_0000, 0x30_0000_0000,
                           0x40_0000_0000, 0x0123456789ABCDEF,
                           [(0, 0, 0), (1, 1, 0), (0, 2, 0)])
    second = m.pass_packets(2, 0x11_0000_0000, 0x21_0000_0000, 0x31_0000_0000,
                            0x41_0000_0000, 7, [(7, 127, 255)])
    return first + [m.nop(), m.tile(5, 5, 5)] + second


def test_pass_contents():
    finished, outcomes = m.run_packets(two_passes())
    assert outcomes.count(m.DISCARDED) == 2
    assert [p.surface_id for p in finished] == [1, 2]
    assert finished[0].tiles_of_core(0) == [(0, 0), (2, 0)]
    assert finished[0].bitmap()[0] == 0b111
    assert finished[1].bitmap()[255] == 1 << 127


def test_empty_pass_writes_bitmap_and_fence():
    packets = m.pass_packets(4, 0, 0x40, 0x1000, 0x60, 99, [])
    (only,), _ = m.run_packets(packets)
    per_tile, completion = m.pass_writes(only, tile_source)
    assert per_tile == []
    assert [w.kind for w in completion] == ["bitmap"] * 8 + ["fence"]
    assert all(b == 0 for w in completion[:8] for b in w.beats)
    assert m.fence_fields(completion[8].beats[0])["value"] == 99


def test_write_order_rules():
    finished, _ = m.run_packets(two_passes())
    expected = [m.pass_writes(p, tile_source) for p in finished]

    def key(write):
        return (write.address, len(write.beats))

    (tiles0, done0), (tiles1, done1) = expected
    good = [key(w) for w in tiles0[1]] + [key(tiles0[0][0])] + [key(w) for w in tiles1[0]]
    good += [key(w) for w in tiles0[0][1:]] + [key(w) for w in tiles0[2]]
    good += [key(w) for w in done0] + [key(w) for w in done1]
    assert m.order_faults(expected, good) == []

    early_fence = list(good)
    early_fence.remove(key(done0[8]))
    early_fence.insert(0, key(done0[8]))
    assert m.order_faults(expected, early_fence) != []

    swapped_passes = good[:-18] + [key(w) for w in done1] + [key(w) for w in done0]
    assert any("completes before" in f for f in m.order_faults(expected, swapped_passes))

    descriptor_first = [key(tiles0[1][-1])] + [k for k in good if k != key(tiles0[1][-1])]
    assert m.order_faults(expected, descriptor_first) != []


# ======================================================================
# Committed cases
# ======================================================================

def test_committed_cases_are_current():
    import importlib.util
    import os
    import tempfile

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    spec = importlib.util.spec_from_file_location(
        "gen_cases", os.path.join(root, "scripts", "gen_cases.py"))
    gen_cases = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(gen_cases)

    committed = os.path.join(root, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        names = gen_cases.write_cases(scratch)
        for name in names:
            with open(os.path.join(scratch, name)) as fresh, \
                 open(os.path.join(committed, name)) as kept:
                assert fresh.read() == kept.read(), name


# ======================================================================
# Runner without pytest
# ======================================================================

def main():
    tests = [(name, f) for name, f in list(globals().items())
             if name.startswith("test_") and callable(f)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
