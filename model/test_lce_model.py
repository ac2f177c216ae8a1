# ------------------------------------------------------------------
# test_lce_model.py   checks of the reference model
# ------------------------------------------------------------------
import random

import pytest

import lce_model as m


def line_from(words):
    return m.line_of(words)


# one line of each class, with the code it must take
SAMPLES = [
    ("zero", [0] * 32, m.CODE_ZERO),
    ("repeated", [0xDEADBEEF] * 32, m.CODE_REPEAT),
    ("bd8 edges", [0x1000] + [0x1000 - 128, 0x1000 + 127] * 15 + [0x1000], m.CODE_BD8),
    ("bd8 wrap", [0xFFFFFFFF] + [1] * 31, m.CODE_BD8),
    ("bd16 edges", [0x80000000] + [0x80000000 - 32768, 0x80000000 + 32767] * 15 + [0x80000005], m.CODE_BD16),
    ("bd16 just", [0] + [128] + [0] * 30, m.CODE_BD16),
    ("raw", [0] + [32768] + [0] * 30, m.CODE_RAW),
]


# ------------------------------------------------------------------
# encoding round trip
# ------------------------------------------------------------------
@pytest.mark.parametrize("name,words,code", SAMPLES, ids=[s[0] for s in SAMPLES])
def test_round_trip(name, words, code):
    line = line_from(words)
    chosen, data = m.encode(line)
    assert chosen == code
    assert len(data) == 32 * m.SECTORS[code]
    assert m.decode(chosen, data) == line
    m.check_write(line, m.ENABLE_ALL, chosen, data)


def test_random_lines_round_trip():
    rng = random.Random(7)
    for _ in range(500):
        base = rng.getrandbits(32)
        spread = rng.choice([0, 100, 30000, 1 << 31])
        words = [base] + [(base + rng.randint(-spread, spread)) & m.MASK32 for _ in range(31)]
        line = line_from(words)
        code, data = m.encode(line)
        assert m.decode(code, data) == line


def test_enables_force_less_compression():
    line = line_from([0] * 32)
    assert m.choose(line, m.ENABLE_ALL & ~m.ENABLE_ZERO) == m.CODE_REPEAT
    assert m.choose(line, m.ENABLE_BD16) == m.CODE_BD16
    assert m.choose(line, 0) == m.CODE_RAW


def test_reserved_code_reads_uncompressed():
    line = bytes(range(128))
    assert m.decode(9, line) == line
    assert m.east_read_beats(9) == 1


# ------------------------------------------------------------------
# corrupted slots
# ------------------------------------------------------------------
BD8_LINE = line_from([0x40] + [0x40 + (i % 7) - 3 for i in range(1, 32)])


def corrupt(data, offset):
    damaged = bytearray(data)
    damaged[offset] ^= 0x01
    return bytes(damaged)


# Every corrupted byte must be rejected by check_write. The "intact" case
# asserts rejection of a good slot, so it is expected to fail (strict
# xfail). It shows the assertion does fail when the check does not fire.
@pytest.mark.parametrize(
    "offset",
    [0, 3, 4, 34, 35, 63,
     pytest.param(None, marks=pytest.mark.xfail(raises=pytest.fail.Exception, strict=True), id="intact")],
)
def test_corrupted_sector_rejected(offset):
    code, data = m.encode(BD8_LINE)
    assert code == m.CODE_BD8
    damaged = data if offset is None else corrupt(data, offset)
    with pytest.raises(m.FormatError):
        m.check_write(BD8_LINE, m.ENABLE_ALL, code, damaged)


def test_wrong_code_rejected():
    code, data = m.encode(BD8_LINE)
    with pytest.raises(m.FormatError):
        m.check_write(BD8_LINE, m.ENABLE_ALL & ~m.ENABLE_BD8, code, data)


# ------------------------------------------------------------------
# metadata
# ------------------------------------------------------------------
def test_metadata_word_and_location():
    codes = [k % 5 for k in range(16)]
    word = m.state_word(codes)
    assert [m.state_code(word, k) for k in range(16)] == codes
    assert m.state_code(word, 1) == m.CODE_ZERO and (word >> 4) & 0xF == 1

    line_addr = (0x1234 << 11) | (0x55 << 4) | 0x9
    assert m.set_index(line_addr) == 0x55
    assert m.tag_of(line_addr) == 0x1234
    region = m.region_of(line_addr)
    sector, offset = m.meta_location(0x1000, region)
    assert sector == 0x1000 + (region >> 2)
    assert offset == 8 * (region & 3)

    request, beats = m.meta_writeback(0x1000, region, word)
    assert request["sectors"] == 1 and request["addr"] == sector
    assert len(beats) == 1
    data, strb, last = beats[0]
    assert len(data) == m.WRITE_BEAT_BYTES and strb == 0xFF << offset and last
    assert data[m.SECTOR_BYTES:] == bytes(m.SECTOR_BYTES)
    assert m.meta_from_fill(region, data) == word
    fill = m.east_return(data, 1, noise=b"\xa5" * 96)
    assert m.meta_from_fill(region, fill) == word


def test_memory_image_reads_back():
    image = m.MemoryImage()
    lines = {addr: line_from([addr * 3 + i for i in range(32)]) for addr in range(40)}
    for addr, line in lines.items():
        image.write_line(addr, line)
    assert image.code(5) == m.CODE_BD8
    for addr, line in lines.items():
        assert image.read_line(addr) == line


# ------------------------------------------------------------------
# ordering at the west ports
# ------------------------------------------------------------------
OLD = line_from([1] * 32)
NEW = line_from([2] * 32)


def test_read_same_cycle_as_store_sees_store():
    events = [m.Read(10, 0x40, 1), m.Store(10, 0x40, NEW)]
    assert m.expected_reads(events, {0x40: OLD}) == [NEW]


def test_read_before_store_sees_old():
    events = [m.Read(9, 0x40, 1), m.Store(10, 0x40, NEW), m.Read(11, 0x40, 2)]
    assert m.expected_reads(events, {0x40: OLD}) == [OLD, NEW]


def test_later_store_wins_byte_by_byte():
    low_half = (1 << 64) - 1
    events = [
        m.Store(4, 0x40, NEW, low_half),
        m.Store(8, 0x40, line_from([3] * 32), low_half << 32),
        m.Read(9, 0x40, 5),
    ]
    expected = NEW[0:32] + bytes([3, 0, 0, 0]) * 16 + OLD[96:128]
    assert m.expected_reads(events, {0x40: OLD}) == [expected]


def test_two_stores_in_one_cycle_are_refused():
    with pytest.raises(m.OrderError):
        m.expected_reads([m.Store(3, 1, NEW), m.Store(3, 2, NEW)])


def test_partial_store_to_unknown_line_is_refused():
    with pytest.raises(m.OrderError):
        m.expected_reads([m.Store(3, 1, NEW, 0xF)], default=None)


def test_partial_store_after_held_full_store_wins():
    first = line_from([5] * 32)
    full = line_from([6] * 32)
    second = line_from([7] * 32)
    events = [
        m.Store(4, 0x80, first, 0x1),
        m.Store(8, 0x80, full),
        m.Store(12, 0x80, second, 0x2),
        m.Read(13, 0x80, 3),
    ]
    expected = bytearray(full)
    expected[1] = second[1]
    assert m.expected_reads(events, {0x80: OLD}) == [bytes(expected)]


def test_read_between_partial_stores_sees_the_first_only():
    first = line_from([5] * 32)
    second = line_from([7] * 32)
    events = [m.Store(4, 0x80, first, 0x1), m.Read(6, 0x80, 1), m.Store(8, 0x80, second, 0x2)]
    expected = bytearray(OLD)
    expected[0] = first[0]
    assert m.expected_reads(events, {0x80: OLD}) == [bytes(expected)]


# ------------------------------------------------------------------
# east beats at the port widths
# ------------------------------------------------------------------
@pytest.mark.parametrize("name,words,code", SAMPLES[1:], ids=[s[0] for s in SAMPLES[1:]])
def test_east_write_beats(name, words, code):
    line = line_from(words)
    got, data = m.encode(line)
    request, beats = m.east_write(0x1234, got, data)
    sectors = m.sectors_of(got)
    assert request == {"write": 1, "addr": 0x1234 << 2, "sectors": sectors, "id": 0}
    assert len(beats) == (sectors + 1) // 2
    assert [last for _, _, last in beats] == [False] * (len(beats) - 1) + [True]
    joined = b"".join(chunk for chunk, _, _ in beats)
    strobes = sum(strb << (64 * b) for b, (_, strb, _) in enumerate(beats))
    assert all(len(chunk) == m.WRITE_BEAT_BYTES for chunk, _, _ in beats)
    assert strobes == (1 << (32 * sectors)) - 1
    assert joined[:32 * sectors] == data


def test_uncompressed_line_in_two_write_beats():
    line = bytes(range(128))
    request, beats = m.east_write(7, m.CODE_RAW, line)
    assert len(beats) == 2
    assert beats[0] == (line[:64], (1 << 64) - 1, False)
    assert beats[1] == (line[64:], (1 << 64) - 1, True)


@pytest.mark.parametrize("name,words,code", SAMPLES[1:], ids=[s[0] for s in SAMPLES[1:]])
def test_one_return_beat_a_line(name, words, code):
    line = line_from(words)
    got, data = m.encode(line)
    beat = m.east_return(data, m.sectors_of(got), noise=bytes(range(7, 135)))
    assert len(beat) == m.RETURN_BEAT_BYTES
    assert m.from_return(got, beat) == line


def test_return_noise_past_the_sectors_is_ignored():
    code, data = m.encode(BD8_LINE)
    quiet = m.east_return(data, 2)
    noisy = m.east_return(data, 2, noise=b"\xff" * 64)
    assert quiet != noisy
    assert m.from_return(code, quiet) == m.from_return(code, noisy) == BD8_LINE
    with pytest.raises(m.FormatError):
        m.east_return(data, 0)
