# ------------------------------------------------------------------
# lce_model.py   reference model of line formats and ordering
# ------------------------------------------------------------------
from dataclasses import dataclass

LINE_BYTES = 128
WORDS = 32
BEAT_BYTES = 32
SECTOR_BYTES = 32
WRITE_BEAT_BYTES = 64
RETURN_BEAT_BYTES = 128
REGION_LINES = 16
SETS = 128

# state codes
CODE_RAW = 0
CODE_ZERO = 1
CODE_REPEAT = 2
CODE_BD8 = 3
CODE_BD16 = 4

SECTORS = {CODE_RAW: 4, CODE_ZERO: 0, CODE_REPEAT: 1, CODE_BD8: 2, CODE_BD16: 3}

# enable bits of CTRL.ENC_ENABLE
ENABLE_ZERO = 1 << 0
ENABLE_REPEAT = 1 << 1
ENABLE_BD8 = 1 << 2
ENABLE_BD16 = 1 << 3
ENABLE_ALL = 0xF

MASK32 = 0xFFFFFFFF
FULL_MASK = (1 << LINE_BYTES) - 1


class FormatError(ValueError):
    pass


class OrderError(ValueError):
    pass


# ------------------------------------------------------------------
# words and deltas
# ------------------------------------------------------------------
def words_of(line):
    if len(line) != LINE_BYTES:
        raise FormatError(f"line has {len(line)} bytes, not {LINE_BYTES}")
    return [int.from_bytes(line[4 * i:4 * i + 4], "little") for i in range(WORDS)]


def line_of(words):
    return b"".join((word & MASK32).to_bytes(4, "little") for word in words)


def signed_delta(word, base):
    delta = (word - base) & MASK32
    return delta - (1 << 32) if delta & 0x80000000 else delta


def sectors_of(code):
    # reserved codes read as uncompressed
    return SECTORS.get(code, 4)


# ------------------------------------------------------------------
# encoding choice
# ------------------------------------------------------------------
def fits(words, code):
    base = words[0]
    if code == CODE_ZERO:
        return all(word == 0 for word in words)
    if code == CODE_REPEAT:
        return all(word == base for word in words)
    if code == CODE_BD8:
        return all(-128 <= signed_delta(word, base) <= 127 for word in words[1:])
    if code == CODE_BD16:
        return all(-32768 <= signed_delta(word, base) <= 32767 for word in words[1:])
    return code == CODE_RAW


def choose(line, enables=ENABLE_ALL):
    words = words_of(line)
    candidates = [
        (ENABLE_ZERO, CODE_ZERO),
        (ENABLE_REPEAT, CODE_REPEAT),
        (ENABLE_BD8, CODE_BD8),
        (ENABLE_BD16, CODE_BD16),
    ]
    for bit, code in candidates:
        if enables & bit and fits(words, code):
            return code
    return CODE_RAW


# ------------------------------------------------------------------
# memory format of one home slot
# ------------------------------------------------------------------
def pack(line, code):
    words = words_of(line)
    if not fits(words, code):
        raise FormatError(f"line does not fit code {code}")
    base = words[0]
    if code == CODE_ZERO:
        return b""
    if code == CODE_RAW:
        return bytes(line)
    body = bytearray(base.to_bytes(4, "little"))
    if code == CODE_BD8:
        body += bytes(signed_delta(word, base) & 0xFF for word in words[1:])
    elif code == CODE_BD16:
        for word in words[1:]:
            body += (signed_delta(word, base) & 0xFFFF).to_bytes(2, "little")
    size = SECTORS[code] * SECTOR_BYTES
    return bytes(body) + bytes(size - len(body))


def encode(line, enables=ENABLE_ALL):
    code = choose(line, enables)
    return code, pack(line, code)


def sign_extend(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def decode(code, data):
    """Restore a line from the first sectors of its home slot, as the decompressor does."""
    size = sectors_of(code) * SECTOR_BYTES
    if len(data) < size:
        raise FormatError(f"code {code} needs {size} bytes, got {len(data)}")
    if code == CODE_ZERO:
        return bytes(LINE_BYTES)
    base = int.from_bytes(data[0:4], "little")
    if code == CODE_REPEAT:
        return line_of([base] * WORDS)
    if code == CODE_BD8:
        deltas = [sign_extend(data[3 + i], 8) for i in range(1, WORDS)]
        return line_of([base] + [base + delta for delta in deltas])
    if code == CODE_BD16:
        deltas = []
        for i in range(1, WORDS):
            offset = 4 + 2 * (i - 1)
            deltas.append(sign_extend(int.from_bytes(data[offset:offset + 2], "little"), 16))
        return line_of([base] + [base + delta for delta in deltas])
    return bytes(data[0:LINE_BYTES])


def check_write(line, enables, code, data):
    """Raise FormatError unless (code, data) is exactly what the engine must write for line."""
    expected_code = choose(line, enables)
    if code != expected_code:
        raise FormatError(f"code {code}, expected {expected_code}")
    expected = pack(line, code)
    if len(data) != len(expected):
        raise FormatError(f"{len(data)} bytes written, expected {len(expected)}")
    for index, (seen, wanted) in enumerate(zip(data, expected)):
        if seen != wanted:
            raise FormatError(f"byte {index} of the slot is {seen:#04x}, expected {wanted:#04x}")
    if decode(code, data) != bytes(line):
        raise FormatError("slot does not decode to the line")


# ------------------------------------------------------------------
# port beats
# ------------------------------------------------------------------
def west_beats(line):
    return [bytes(line[BEAT_BYTES * b:BEAT_BYTES * (b + 1)]) for b in range(4)]


def write_beats(data, strb, count):
    """Sectors of a write as e_wd beats of two sectors, lower sector in the low half."""
    total = (count + 1) // 2
    padded = bytes(data) + bytes(WRITE_BEAT_BYTES * total - len(data))
    beats = []
    for b in range(total):
        chunk = padded[WRITE_BEAT_BYTES * b:WRITE_BEAT_BYTES * (b + 1)]
        beats.append((chunk, (strb >> (WRITE_BEAT_BYTES * b)) & ((1 << WRITE_BEAT_BYTES) - 1), b == total - 1))
    return beats


def east_write(line_addr, code, data):
    """East write request and its data beats, as (request, [(data, strb, last)])."""
    count = sectors_of(code)
    request = {"write": 1, "addr": line_addr << 2, "sectors": count, "id": 0}
    # every written sector strobed whole, the upper half of an odd final beat not at all
    strb = (1 << (SECTOR_BYTES * count)) - 1
    return request, write_beats(data[:SECTOR_BYTES * count], strb, count)


def east_read_beats(code):
    # a whole line a beat on e_rr
    return 1


def east_return(slot, sectors, noise=b""):
    """The one e_rr beat of a read: the sectors in place, the rest of the line unread."""
    if not 1 <= sectors <= 4:
        raise FormatError(f"a read has 1 to 4 sectors, not {sectors}")
    size = SECTOR_BYTES * sectors
    filler = (bytes(noise) + bytes(RETURN_BEAT_BYTES))[:RETURN_BEAT_BYTES - size]
    return bytes(slot[:size]) + filler


def from_return(code, beat):
    """Line that the decompressor restores from one e_rr beat."""
    if len(beat) != RETURN_BEAT_BYTES:
        raise FormatError(f"an e_rr beat has {RETURN_BEAT_BYTES} bytes, got {len(beat)}")
    return decode(code, beat[:sectors_of(code) * SECTOR_BYTES])


# ------------------------------------------------------------------
# metadata
# ------------------------------------------------------------------
def region_of(line_addr):
    return line_addr >> 4


def set_index(line_addr):
    return (line_addr >> 4) & (SETS - 1)


def tag_of(line_addr):
    return line_addr >> 11


def state_code(word, k):
    return (word >> (4 * k)) & 0xF


def with_state(word, k, code):
    return (word & ~(0xF << (4 * k))) | ((code & 0xF) << (4 * k))


def state_word(codes):
    if len(codes) != REGION_LINES:
        raise FormatError("a region holds 16 lines")
    word = 0
    for k, code in enumerate(codes):
        word = with_state(word, k, code)
    return word


def meta_location(meta_base_sector, region):
    """Sector address and byte offset of a region's state word in memory."""
    return meta_base_sector + (region >> 2), 8 * (region & 3)


def meta_writeback(meta_base_sector, region, word):
    """One beat with the 8 bytes of the region's word strobed and every other byte zero."""
    sector, offset = meta_location(meta_base_sector, region)
    data = bytearray(SECTOR_BYTES)
    data[offset:offset + 8] = word.to_bytes(8, "little")
    request = {"write": 1, "addr": sector, "sectors": 1, "id": 0}
    return request, write_beats(bytes(data), 0xFF << offset, 1)


def meta_from_fill(region, beat):
    offset = 8 * (region & 3)
    return int.from_bytes(beat[offset:offset + 8], "little")


# ------------------------------------------------------------------
# memory image as the fabric holds it
# ------------------------------------------------------------------
class MemoryImage:
    def __init__(self, meta_base_sector=0):
        self.meta_base_sector = meta_base_sector
        self.slots = {}
        self.meta = {}

    def code(self, line_addr):
        word = self.meta.get(region_of(line_addr), 0)
        return state_code(word, line_addr & 0xF)

    def write_line(self, line_addr, line, enables=ENABLE_ALL):
        code, data = encode(line, enables)
        slot = bytearray(self.slots.get(line_addr, bytes(LINE_BYTES)))
        slot[0:len(data)] = data
        self.slots[line_addr] = bytes(slot)
        region = region_of(line_addr)
        self.meta[region] = with_state(self.meta.get(region, 0), line_addr & 0xF, code)
        return code

    def read_line(self, line_addr):
        slot = self.slots.get(line_addr, bytes(LINE_BYTES))
        return decode(self.code(line_addr), slot)


# ------------------------------------------------------------------
# ordering at the west ports
# ------------------------------------------------------------------
@dataclass
class Store:
    cycle: int
    line_addr: int
    data: bytes
    mask: int = FULL_MASK


@dataclass
class Read:
    cycle: int
    line_addr: int
    read_id: int


def merge_bytes(old, new, mask):
    merged = bytearray(old)
    for j in range(LINE_BYTES):
        if mask >> j & 1:
            merged[j] = new[j]
    return bytes(merged)


def expected_reads(events, initial=None, default=bytes(LINE_BYTES)):
    """Expected data of every read, in the order the reads are given.

    A store's cycle is the cycle in which its last beat is accepted, a
    read's the cycle in which its request is accepted. A store and a read
    accepted in one cycle are ordered store first, and later stores win
    byte by byte. Reads have no order among themselves. A line with no
    initial content and no store reads as default (None makes it an error).
    """
    lines = dict(initial or {})
    store_cycles = set()
    read_cycles = set()
    for event in events:
        if isinstance(event, Store):
            if event.cycle in store_cycles:
                raise OrderError(f"two stores end in cycle {event.cycle}")
            if len(event.data) != LINE_BYTES:
                raise FormatError("a store carries 128 bytes")
            store_cycles.add(event.cycle)
        elif isinstance(event, Read):
            if event.cycle in read_cycles:
                raise OrderError(f"two reads accepted in cycle {event.cycle}")
            read_cycles.add(event.cycle)
        else:
            raise OrderError(f"unknown event {event!r}")

    # stores ahead of reads of the same cycle, otherwise by cycle
    ordered = sorted(enumerate(events), key=lambda item: (item[1].cycle, isinstance(item[1], Read), item[0]))
    results = {}
    for index, event in ordered:
        old = lines.get(event.line_addr, default)
        if isinstance(event, Store):
            if old is None and event.mask != FULL_MASK:
                raise OrderError(f"partial store to line {event.line_addr:#x} with no old content")
            lines[event.line_addr] = merge_bytes(old or bytes(LINE_BYTES), event.data, event.mask)
        else:
            if old is None:
                raise OrderError(f"read of line {event.line_addr:#x} that holds no data")
            results[index] = old
    return [results[index] for index, event in enumerate(events) if isinstance(event, Read)]
