# ======================================================================
# oilbird_model.py
# Bit-exact reference model of oilbird_rsv
# ======================================================================

from collections import namedtuple

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

TILE_SIDE          = 16
TILE_PIXELS        = 256
BLOCKS             = 16
CHANNELS           = 4
SAMPLES            = 4
INGRESS_BEATS      = 32
BEAT_BITS          = 256
BEAT_BYTES         = 32
MIN_PAYLOAD_BEATS  = 2
MAX_PAYLOAD_BEATS  = 32
BURST_BEATS        = 16
TILE_STRIDE        = 1024
DESC_STRIDE        = 32
BITMAP_ROWS        = 256
BITMAP_BEATS       = 128
BITMAP_BURSTS      = 8
BURST_BYTES        = 512
ADDRESS_BITS       = 40
RAW_CODE           = 7
MAX_DELTA_WIDTH    = 6

ADDRESS_MASK = (1 << ADDRESS_BITS) - 1

# ----------------------------------------------------------------------
# Command opcodes
# ----------------------------------------------------------------------

OP_NOP           = 0x0
OP_SETUP_SURFACE = 0x1
OP_SETUP_DESC    = 0x2
OP_SETUP_BITMAP  = 0x3
OP_SETUP_FENCE   = 0x4
OP_FENCE_LOW     = 0x5
OP_FENCE_HIGH    = 0x6
OP_TILE          = 0x8
OP_PASS_END      = 0x9

OPCODE_NAMES = {
    OP_NOP:           "NOP",
    OP_SETUP_SURFACE: "SETUP_SURFACE",
    OP_SETUP_DESC:    "SETUP_DESC",
    OP_SETUP_BITMAP:  "SETUP_BITMAP",
    OP_SETUP_FENCE:   "SETUP_FENCE",
    OP_FENCE_LOW:     "FENCE_LOW",
    OP_FENCE_HIGH:    "FENCE_HIGH",
    OP_TILE:          "TILE",
    OP_PASS_END:      "PASS_END",
}

ALIGNMENT = {
    OP_SETUP_SURFACE: 1024,
    OP_SETUP_DESC:    32,
    OP_SETUP_BITMAP:  4096,
    OP_SETUP_FENCE:   32,
}


def opcode_name(opcode):
    return OPCODE_NAMES.get(opcode, "RESERVED")


# ======================================================================
# Ingress beats
# ======================================================================

def pixel_position(beat, pixel):
    """Tile (x, y) of ingress pixel `pixel` of beat `beat`."""
    block = beat // 2
    row = 2 * (beat % 2) + pixel // 4
    column = pixel % 4
    x = 4 * (block % 4) + column
    y = 4 * (block // 4) + row
    return x, y


def pack_ingress(samples):
    """samples[y][x][s] is a 32-bit RGBA word; returns 32 beats of 1024 bits."""
    beats = []
    for beat in range(INGRESS_BEATS):
        word = 0
        for pixel in range(8):
            x, y = pixel_position(beat, pixel)
            for sample in range(SAMPLES):
                word |= (samples[y][x][sample] & 0xFFFFFFFF) << (128 * pixel + 32 * sample)
        beats.append(word)
    return beats


def unpack_ingress(beats):
    samples = [[[0] * SAMPLES for _ in range(TILE_SIDE)] for _ in range(TILE_SIDE)]
    for beat, word in enumerate(beats):
        for pixel in range(8):
            x, y = pixel_position(beat, pixel)
            for sample in range(SAMPLES):
                samples[y][x][sample] = (word >> (128 * pixel + 32 * sample)) & 0xFFFFFFFF
    return samples


# ======================================================================
# Resolve
# ======================================================================

def channel(word, index):
    return (word >> (8 * index)) & 0xFF


def resolve_pixel(four_samples):
    resolved = 0
    for c in range(CHANNELS):
        total = sum(channel(s, c) for s in four_samples)
        resolved |= ((total + 2) >> 2) << (8 * c)
    return resolved


def resolve_tile(beats):
    """Resolved pixels in ingress order: index 8 x beat + pixel."""
    if len(beats) != INGRESS_BEATS:
        raise ValueError("a tile has %d ingress beats, got %d" % (INGRESS_BEATS, len(beats)))
    resolved = []
    for word in beats:
        for pixel in range(8):
            pixel_bits = word >> (128 * pixel)
            four = [(pixel_bits >> (32 * s)) & 0xFFFFFFFF for s in range(SAMPLES)]
            resolved.append(resolve_pixel(four))
    return resolved


def resolved_beats(resolved):
    """Eight resolved pixels a line, 256 bits, pixel p in bits 32p+31 to 32p."""
    lines = []
    for beat in range(INGRESS_BEATS):
        word = 0
        for pixel in range(8):
            word |= resolved[8 * beat + pixel] << (32 * pixel)
        lines.append(word)
    return lines


def tile_bytes(resolved):
    return b"".join(p.to_bytes(4, "little") for p in resolved)


# ======================================================================
# CRC-32, reflected, as zlib
# ======================================================================

CRC_POLY = 0xEDB88320


def crc32(data, value=0):
    crc = value ^ 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ CRC_POLY
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def tile_crc(resolved):
    return crc32(tile_bytes(resolved))


# ======================================================================
# Block codes and payload
# ======================================================================

BlockField = namedtuple("BlockField", "code value bits")


def block_values(resolved, block, c):
    """The 16 values of channel c of block `block`, row-major."""
    # The ingress order already walks each block row-major.
    return [channel(resolved[16 * block + i], c) for i in range(16)]


def code_field(values):
    minimum = min(values)
    width = (max(values) - minimum).bit_length()

    if width > MAX_DELTA_WIDTH:
        value = 0
        for i, v in enumerate(values):
            value |= v << (8 * i)
        return BlockField(RAW_CODE, value, 128)

    value = minimum
    for i, v in enumerate(values):
        value |= (v - minimum) << (8 + width * i)
    return BlockField(width, value, 8 + 16 * width)


def field_bits(code):
    return 128 if code == RAW_CODE else 8 + 16 * code


def payload_length(codes):
    bits = sum(field_bits(code) for code in codes)
    return (bits + BEAT_BITS - 1) // BEAT_BITS


def compress(resolved):
    """Returns the 64 codes and the payload beats."""
    codes = []
    stream = 0
    position = 0
    for block in range(BLOCKS):
        for c in range(CHANNELS):
            field = code_field(block_values(resolved, block, c))
            codes.append(field.code)
            stream |= field.value << position
            position += field.bits

    length = (position + BEAT_BITS - 1) // BEAT_BITS
    beat_mask = (1 << BEAT_BITS) - 1
    payload = [(stream >> (BEAT_BITS * b)) & beat_mask for b in range(length)]
    return codes, payload


def decompress(codes, payload):
    """Resolved pixels back from the codes and payload beats."""
    stream = 0
    for b, word in enumerate(payload):
        stream |= word << (BEAT_BITS * b)

    resolved = [0] * TILE_PIXELS
    position = 0
    for block in range(BLOCKS):
        for c in range(CHANNELS):
            code = codes[4 * block + c]
            if code == RAW_CODE:
                values = [(stream >> (position + 8 * i)) & 0xFF for i in range(16)]
            else:
                minimum = (stream >> position) & 0xFF
                mask = (1 << code) - 1
                values = [minimum + ((stream >> (position + 8 + code * i)) & mask) for i in range(16)]
            position += field_bits(code)
            for i, v in enumerate(values):
                if v > 0xFF:
                    raise ValueError("block %d channel %d decodes past 255" % (block, c))
                resolved[16 * block + i] |= v << (8 * c)
    return resolved


# ======================================================================
# Descriptor
# ======================================================================

def descriptor(codes, crc, length):
    if len(codes) != BLOCKS * CHANNELS:
        raise ValueError("a descriptor holds 64 codes")
    if not MIN_PAYLOAD_BEATS <= length <= MAX_PAYLOAD_BEATS:
        raise ValueError("payload length %d out of range" % length)
    word = 0
    for i, code in enumerate(codes):
        word |= (code & 0x7) << (3 * i)
    word |= (crc & 0xFFFFFFFF) << 192
    word |= (length & 0x3F) << 224
    return word


def descriptor_fields(word):
    codes = [(word >> (3 * i)) & 0x7 for i in range(BLOCKS * CHANNELS)]
    crc = (word >> 192) & 0xFFFFFFFF
    length = (word >> 224) & 0x3F
    spare = word >> 230
    return codes, crc, length, spare


# ======================================================================
# One tile end to end
# ======================================================================

TileResult = namedtuple("TileResult", "resolved crc codes payload descriptor")


def process_tile(beats):
    resolved = resolve_tile(beats)
    crc = tile_crc(resolved)
    codes, payload = compress(resolved)
    return TileResult(resolved, crc, codes, payload, descriptor(codes, crc, len(payload)))


def check_tile(beats, payload, descriptor_word):
    """List of faults in a tile's written payload and descriptor; empty if none."""
    expected = process_tile(beats)
    faults = []

    codes, crc, length, spare = descriptor_fields(descriptor_word)
    if codes != expected.codes:
        faults.append("codes differ")
    if crc != expected.crc:
        faults.append("CRC 0x%08x, expected 0x%08x" % (crc, expected.crc))
    if length != len(expected.payload):
        faults.append("length %d, expected %d" % (length, len(expected.payload)))
    if spare:
        faults.append("descriptor bits 255 to 230 not zero")

    if len(payload) != len(expected.payload):
        faults.append("%d payload beats, expected %d" % (len(payload), len(expected.payload)))
    for b, (seen, wanted) in enumerate(zip(payload, expected.payload)):
        if seen != wanted:
            faults.append("payload beat %d differs" % b)
    return faults


# ======================================================================
# Addresses and bursts
# ======================================================================

Write = namedtuple("Write", "kind address beats")


def awlen(write):
    return len(write.beats) - 1


def crosses_4k(write):
    last = write.address + BEAT_BYTES * len(write.beats) - 1
    return (write.address >> 12) != (last >> 12)


def tile_index(x, y):
    return 128 * y + x


def payload_bursts(length):
    """Beats of each payload burst: min(n, 16), then n - 16 if any."""
    first = min(length, BURST_BEATS)
    bursts = [first]
    if length > BURST_BEATS:
        bursts.append(length - BURST_BEATS)
    return bursts


def tile_writes(surface_base, desc_base, x, y, payload, descriptor_word):
    """A tile's writes in issue order."""
    index = tile_index(x, y)
    base = surface_base + TILE_STRIDE * index
    writes = []
    start = 0
    for number, beats in enumerate(payload_bursts(len(payload))):
        address = base + BURST_BYTES * number
        writes.append(Write("payload", address & ADDRESS_MASK, payload[start:start + beats]))
        start += beats
    desc_address = (desc_base + DESC_STRIDE * index) & ADDRESS_MASK
    writes.append(Write("descriptor", desc_address, [descriptor_word]))
    return writes


# ======================================================================
# Bitmap
# ======================================================================

def bitmap_rows(tiles):
    """256 rows of 128 bits from an iterable of (x, y)."""
    rows = [0] * BITMAP_ROWS
    for x, y in tiles:
        rows[y] |= 1 << x
    return rows


def bitmap_beats(rows):
    return [rows[2 * j] | (rows[2 * j + 1] << 128) for j in range(BITMAP_BEATS)]


def bitmap_writes(bitmap_base, rows):
    beats = bitmap_beats(rows)
    writes = []
    for j in range(BITMAP_BURSTS):
        address = (bitmap_base + BURST_BYTES * j) & ADDRESS_MASK
        writes.append(Write("bitmap", address, beats[BURST_BEATS * j:BURST_BEATS * (j + 1)]))
    return writes


# ======================================================================
# Fence record
# ======================================================================

# Bytes 8 to 15 hold the timestamp, which only the bench's clock knows.
FENCE_TIMESTAMP_MASK = ((1 << 64) - 1) << 64
FLAG_WRITE_ERROR = 0x1


def fence_record(value, timestamp, surface_id, flags=0):
    word = value & ((1 << 64) - 1)
    word |= (timestamp & ((1 << 64) - 1)) << 64
    word |= (surface_id & 0xF) << 128
    word |= (flags & 0xFFFFFFFF) << 160
    return word


def fence_fields(word):
    return {
        "value":         word & ((1 << 64) - 1),
        "timestamp":     (word >> 64) & ((1 << 64) - 1),
        "surface_id":    (word >> 128) & 0xF,
        "surface_spare": (word >> 132) & 0xFFFFFFF,
        "flags":         (word >> 160) & 0xFFFFFFFF,
        "spare":         word >> 192,
    }


# ======================================================================
# Command packets
# ======================================================================

def align_down(address, alignment):
    return address & ADDRESS_MASK & ~(alignment - 1)


def packet(opcode, fields=0):
    return ((opcode & 0xF) << 60) | fields


def nop():
    return packet(OP_NOP)


def setup_surface(surface_id, surface_base):
    return packet(OP_SETUP_SURFACE, ((surface_id & 0xF) << 48) | (surface_base & ADDRESS_MASK))


def setup_desc(desc_base):
    return packet(OP_SETUP_DESC, desc_base & ADDRESS_MASK)


def setup_bitmap(bitmap_base):
    return packet(OP_SETUP_BITMAP, bitmap_base & ADDRESS_MASK)


def setup_fence(fence_address):
    return packet(OP_SETUP_FENCE, fence_address & ADDRESS_MASK)


def fence_low(value):
    return packet(OP_FENCE_LOW, value & 0xFFFFFFFF)


def fence_high(value):
    return packet(OP_FENCE_HIGH, (value >> 32) & 0xFFFFFFFF)


def tile(core, x, y):
    return packet(OP_TILE, ((core & 0x7) << 32) | ((y & 0xFF) << 8) | (x & 0x7F))


def pass_end():
    return packet(OP_PASS_END)


def pass_packets(surface_id, surface_base, desc_base, bitmap_base, fence_address,
                 fence_value, tiles):
    """A whole pass in the order of the packet rules; tiles are (core, x, y)."""
    packets = [
        setup_surface(surface_id, surface_base),
        setup_desc(desc_base),
        setup_bitmap(bitmap_base),
        setup_fence(fence_address),
        fence_low(fence_value),
        fence_high(fence_value),
    ]
    packets += [tile(core, x, y) for core, x, y in tiles]
    packets.append(pass_end())
    return packets


def decode_packet(word):
    """Opcode and fields as the decoder sees them, addresses rounded down."""
    opcode = (word >> 60) & 0xF
    fields = {}
    address = word & ADDRESS_MASK

    if opcode == OP_SETUP_SURFACE:
        fields["surface_id"] = (word >> 48) & 0xF
        fields["surface_base"] = align_down(address, ALIGNMENT[opcode])
    elif opcode == OP_SETUP_DESC:
        fields["desc_base"] = align_down(address, ALIGNMENT[opcode])
    elif opcode == OP_SETUP_BITMAP:
        fields["bitmap_base"] = align_down(address, ALIGNMENT[opcode])
    elif opcode == OP_SETUP_FENCE:
        fields["fence_address"] = align_down(address, ALIGNMENT[opcode])
    elif opcode == OP_FENCE_LOW:
        fields["fence_low"] = word & 0xFFFFFFFF
    elif opcode == OP_FENCE_HIGH:
        fields["fence_high"] = word & 0xFFFFFFFF
    elif opcode == OP_TILE:
        fields["core"] = (word >> 32) & 0x7
        fields["y"] = (word >> 8) & 0xFF
        fields["x"] = word & 0x7F
    return opcode, fields


# ======================================================================
# Command decoder
# ======================================================================

IDLE = "IDLE"
SETUP = "SETUP"
OPEN = "OPEN"

ACCEPTED = "accepted"
DISCARDED = "discarded"
WAIT = "wait"

SETUP_FIELDS = ("desc_base", "bitmap_base", "fence_address", "fence_low")


class Pass:
    def __init__(self, number, slot, surface_id, surface_base):
        self.number = number
        self.slot = slot
        self.surface_id = surface_id
        self.surface_base = surface_base
        self.desc_base = None
        self.bitmap_base = None
        self.fence_address = None
        self.fence_low = None
        self.fence_high = None
        self.tiles = []
        self.ended = False

    @property
    def fence_value(self):
        return (self.fence_high << 32) | self.fence_low

    def setup_complete(self):
        return None not in (self.desc_base, self.bitmap_base, self.fence_address,
                            self.fence_low, self.fence_high)

    def tiles_of_core(self, core):
        return [(x, y) for c, x, y in self.tiles if c == core]

    def bitmap(self):
        return bitmap_rows((x, y) for _, x, y in self.tiles)


class CommandDecoder:
    """Decoder states and pass slots, untimed.

    Once a PASS_END leaves both slots taken, every packet returns WAIT and
    changes nothing. The caller frees the older slot with release_older()
    and offers the packet again.
    """

    def __init__(self):
        self.reset()
        self.passes_opened = 0

    def reset(self):
        self.state = IDLE
        self.slots = [None, None]
        self.order = []
        self.current = None
        self.dropped = []

    def gpu_reset(self):
        """A gpu_clk reset: every open pass is dropped."""
        dropped = [p for p in self.slots if p is not None]
        self.reset()
        self.dropped = dropped
        return dropped

    def older(self):
        return self.order[0] if self.order else None

    def release_older(self):
        finished = self.order.pop(0)
        self.slots[finished.slot] = None
        return finished

    def offer(self, word):
        opcode, fields = decode_packet(word)

        if self.state == IDLE:
            if None not in self.slots:
                return WAIT
            if opcode != OP_SETUP_SURFACE:
                return DISCARDED
            slot = self.slots.index(None)
            opened = Pass(self.passes_opened, slot, fields["surface_id"], fields["surface_base"])
            self.passes_opened += 1
            self.slots[slot] = opened
            self.order.append(opened)
            self.current = opened
            self.state = SETUP
            return ACCEPTED

        if self.state == SETUP:
            if opcode in (OP_SETUP_DESC, OP_SETUP_BITMAP, OP_SETUP_FENCE, OP_FENCE_LOW):
                for name, value in fields.items():
                    setattr(self.current, name, value)
                return ACCEPTED
            if opcode == OP_FENCE_HIGH:
                self.current.fence_high = fields["fence_high"]
                self.state = OPEN
                return ACCEPTED
            return DISCARDED

        if opcode == OP_TILE:
            self.current.tiles.append((fields["core"], fields["x"], fields["y"]))
            return ACCEPTED
        if opcode == OP_PASS_END:
            self.current.ended = True
            self.current = None
            self.state = IDLE
            return ACCEPTED
        return DISCARDED


# ======================================================================
# Pass-level expectations
# ======================================================================

def pass_writes(pass_, tile_data, timestamp=0, flags=0):
    """Expected writes of a pass.

    tile_data(core, x, y) gives a tile's 32 ingress beats. Returns a list
    with one list of writes per tile, in TILE order, and the list of the
    nine completion writes (eight bitmap bursts, then the fence).
    """
    if not pass_.setup_complete():
        raise ValueError("pass %d has an incomplete setup" % pass_.number)

    per_tile = []
    for core, x, y in pass_.tiles:
        result = process_tile(tile_data(core, x, y))
        per_tile.append(tile_writes(pass_.surface_base, pass_.desc_base, x, y,
                                    result.payload, result.descriptor))

    completion = bitmap_writes(pass_.bitmap_base, pass_.bitmap())
    record = fence_record(pass_.fence_value, timestamp, pass_.surface_id, flags)
    completion.append(Write("fence", pass_.fence_address, [record]))
    return per_tile, completion


def request_order(pass_, core):
    """Crossbar requests of one core for a pass, in list order."""
    return pass_.tiles_of_core(core)


def run_packets(packets, releases_at_end=True):
    """Feeds packets to a decoder, freeing the older pass when a setup waits.

    Returns the passes in completion order and the outcome of every packet.
    """
    decoder = CommandDecoder()
    finished = []
    outcomes = []
    for word in packets:
        outcome = decoder.offer(word)
        while outcome == WAIT:
            finished.append(decoder.release_older())
            outcome = decoder.offer(word)
        outcomes.append(outcome)

    if releases_at_end:
        while decoder.order and decoder.older().ended:
            finished.append(decoder.release_older())
    return finished, outcomes


def order_faults(passes_writes, seen):
    """Faults in an observed AW sequence.

    passes_writes is a list, in pass order, of (per_tile, completion) as
    pass_writes gives. seen lists the observed AW requests as (address,
    beats) in issue order. The rules: each tile's writes issue in their
    order, the completion writes issue in their order after every write of
    their pass, and passes complete in pass order. Payload writes of
    different tiles may interleave freely.
    """
    faults = []
    owner = {}
    for p, (per_tile, completion) in enumerate(passes_writes):
        for t, writes in enumerate(per_tile):
            for w, write in enumerate(writes):
                owner.setdefault((write.address, len(write.beats)), []).append((p, t, w))
        for w, write in enumerate(completion):
            owner.setdefault((write.address, len(write.beats)), []).append((p, None, w))

    next_write = {}
    issued_per_pass = [0] * len(passes_writes)
    completed = 0

    for position, key in enumerate(seen):
        candidates = owner.get(key, [])
        chosen = None
        for p, t, w in candidates:
            if next_write.get((p, t), 0) == w:
                chosen = (p, t, w)
                break
        if chosen is None:
            faults.append("AW %d at 0x%010x, %d beats, is unexpected or out of order"
                          % (position, key[0], key[1]))
            continue

        p, t, w = chosen
        next_write[(p, t)] = w + 1
        if t is not None:
            issued_per_pass[p] += 1
            continue

        per_tile, completion = passes_writes[p]
        tile_total = sum(len(writes) for writes in per_tile)
        if w == 0 and issued_per_pass[p] != tile_total:
            faults.append("pass %d bitmap write-out starts after %d of %d tile writes"
                          % (p, issued_per_pass[p], tile_total))
        if w == 0 and p != completed:
            faults.append("pass %d completes before pass %d" % (p, completed))
        if w == len(completion) - 1:
            completed = p + 1

    for p, (per_tile, completion) in enumerate(passes_writes):
        for t, writes in enumerate(per_tile):
            if next_write.get((p, t), 0) != len(writes):
                faults.append("pass %d tile %d has missing writes" % (p, t))
        if next_write.get((p, None), 0) != len(completion):
            faults.append("pass %d completion writes missing" % p)
    return faults
