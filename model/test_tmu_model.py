import pathlib
import random
import re
import subprocess
import sys

import pytest

import make_vectors
import tmu_model as tmu

MODEL = pathlib.Path(__file__).resolve().parent
VECTOR_FILE = MODEL.parent / "tests" / "cases" / "filter_vectors.hex"


class TexelMemory:
    def __init__(self):
        self.lines = {}

    def put(self, line, offset, rgba):
        self.lines.setdefault(line, bytearray(tmu.LINE_BYTES))[offset:offset + 4] = bytes(rgba)

    def __call__(self, line):
        return bytes(self.lines.get(line, bytearray(tmu.LINE_BYTES)))


def splat(word):
    return word * 0x00000001_00000001_00000001_00000001


# MEMORY FUNCTION

def test_l1_memory_bytes():
    # Line 0 folds to x = 0, so h = 0 and byte k is 29k mod 256.
    line0 = tmu.l1_line(0)
    assert line0[0] == 0
    assert line0[1] == 29
    assert line0[9] == 5  # 261 mod 256
    assert line0[63] == 35  # 1827 mod 256

    # Line 1 gives h = 0x9E3779B1.
    line1 = tmu.l1_line(1)
    assert line1[0] == 0xB1
    assert line1[1] == (0xD8 + 29) % 256  # h >> 1 = 0x4F1BBCD8
    assert line1[24] == (0xB1 + 29 * 24) % 256  # shift is k mod 24

    # 3 * 0x9E3779B1 = 0x1DAA66D13, kept to 32 bits
    assert tmu.l1_line(3)[0] == 0x13

    # The upper two bits of L fold into the low word.
    assert tmu.l1_line(1 << 32) == line1
    assert tmu.l1_line((1 << 32) | 1) == line0

    beat0, beat1 = tmu.l1_beats(1)
    assert beat0 & 0xFF == 0xB1
    assert beat1 & 0xFF == line1[32]
    assert beat1 >> 248 == line1[63]


# DESCRIPTORS

def test_descriptor_fields_and_reset():
    word = 0x3_0000_0005 | 13 << 34 | 2 << 38 | 1 << 43
    descriptor = tmu.Descriptor.from_word(word)
    assert descriptor.base == 0x3_0000_0005
    assert (descriptor.width, descriptor.height) == (4096, 4)
    assert not descriptor.clamp_u and descriptor.clamp_v
    assert descriptor.word == word

    # bits above [43] are ignored
    assert tmu.Descriptor.from_word(1 << 44 | 1 << 95) == tmu.Descriptor()

    table = tmu.DescriptorTable()
    for index in range(8):
        assert (table[index].base, table[index].width, table[index].height) == (0, 1, 1)
        assert not table[index].clamp_u and not table[index].clamp_v


def test_log2_sizes_above_12():
    for log2 in (13, 14, 15):
        descriptor = tmu.Descriptor(log2_width=log2, log2_height=log2)
        assert (descriptor.width, descriptor.height, descriptor.width_in_tiles) == (4096, 4096, 1024)
        with pytest.raises(ValueError):
            tmu.texel_location(descriptor, 4096, 0)


# FOOTPRINT AND WRAP

@pytest.mark.parametrize("raw, expected", [
    (128, (0, 0)),
    (127, (-1, 255)),  # U - 128 = -1
    (0, (-1, 128)),
    (384, (1, 0)),
    (0x800000, (-32769, 128)),  # -2^23 - 128 = -32769 * 256 + 128
    (0x7FFFFF, (32767, 127)),  # 2^23 - 1 - 128 = 32767 * 256 + 127
    (0xFFFF80, (-1, 0)),  # -128
])
def test_footprint(raw, expected):
    assert tmu.footprint(raw) == expected


@pytest.mark.parametrize("position, log2, clamp, expected", [
    (-32769, 4, False, 15),  # -2049 * 16 + 15
    (-32768, 4, False, 0),
    (32767, 4, False, 15),
    (32768, 4, False, 0),
    (-32769, 12, False, 4095),
    (32768, 12, False, 0),
    (-5, 2, False, 3),
    (-32769, 4, True, 0),
    (32768, 4, True, 15),
    (32767, 12, True, 4095),
    (-1, 0, True, 0),
    (7, 0, False, 0),
])
def test_map_coordinate(position, log2, clamp, expected):
    assert tmu.map_coordinate(position, log2, clamp) == expected


# TEXEL ADDRESSING

def test_tile_corner_addresses():
    descriptor = tmu.Descriptor(base=100, log2_width=3, log2_height=3)
    assert tmu.texel_location(descriptor, 3, 3) == (100, 60)
    assert tmu.texel_location(descriptor, 4, 3) == (101, 48)
    assert tmu.texel_location(descriptor, 3, 4) == (102, 12)
    assert tmu.texel_location(descriptor, 4, 4) == (103, 0)


def test_large_and_narrow_addresses():
    wide = tmu.Descriptor(base=5, log2_width=12, log2_height=12)
    assert tmu.texel_location(wide, 4095, 4095) == (5 + 1023 * 1024 + 1023, 60)

    # W = 2 still takes one line per tile row
    narrow = tmu.Descriptor(base=5, log2_width=1, log2_height=3)
    assert tmu.texel_location(narrow, 1, 5) == (6, 20)
    with pytest.raises(ValueError):
        tmu.texel_location(narrow, 2, 0)


def test_base_wrap():
    descriptor = tmu.Descriptor(base=(1 << 34) - 1, log2_width=3, log2_height=3)
    assert tmu.texel_location(descriptor, 0, 0) == ((1 << 34) - 1, 0)
    assert tmu.texel_location(descriptor, 4, 0) == (0, 0)
    assert tmu.texel_location(descriptor, 4, 4) == (2, 0)  # 2^34 - 1 + 2 + 1

    # U = V = 1152 puts x0 = y0 = 4 with zero weights
    memory = TexelMemory()
    memory.put(2, 0, (1, 2, 3, 4))
    bus = tmu.pack_coordinates([1152] * 4)
    assert tmu.sample_quad(descriptor, bus, bus, memory) == splat(0x04030201)
    assert tmu.quad_lines(descriptor, bus, bus) == {2}

    # U = V = 896 puts x0 = y0 = 3, so the footprint spans the wrap
    bus = tmu.pack_coordinates([896] * 4)
    assert tmu.quad_lines(descriptor, bus, bus) == {(1 << 34) - 1, 0, 1, 2}


# FILTER ARITHMETIC

def test_filter_channel():
    # h0 = 100*192 + 200*64 = 32000, h1 = 50*192 + 250*64 = 25600
    # (32000*64 + 25600*192 + 32768) >> 16 = 6995968 >> 16 = 106
    assert tmu.filter_channel(100, 200, 50, 250, 64, 192) == 106

    # half rounds up: h0 = 128, (128*256 + 32768) >> 16 = 1
    assert tmu.filter_channel(0, 1, 0, 0, 128, 0) == 1
    assert tmu.filter_channel(0, 1, 0, 0, 127, 0) == 0

    # weights 0 pass t00, weights 255 leave 1/256 of it
    assert tmu.filter_channel(77, 200, 13, 9, 0, 0) == 77
    assert tmu.filter_channel(255, 255, 255, 255, 255, 255) == 255
    # h0 = h1 = 255*1 + 0*255 = 255, (255*256 + 32768) >> 16 = 1
    assert tmu.filter_channel(255, 0, 255, 0, 255, 0) == 1


def test_one_by_one_texture():
    # Every tap reads bytes 0..3 of line 0, which are 0, 29, 58 and 87.
    descriptor = tmu.Descriptor()
    u_bus = tmu.pack_coordinates([-(1 << 23), (1 << 23) - 1, 0, 127])
    v_bus = tmu.pack_coordinates([129, -1, (1 << 23) - 1, -(1 << 23)])
    assert tmu.sample_quad(descriptor, u_bus, v_bus) == splat(0x573A1D00)
    descriptor = tmu.Descriptor(clamp_u=True, clamp_v=True)
    assert tmu.sample_quad(descriptor, u_bus, v_bus) == splat(0x573A1D00)


def test_tile_corner_filter():
    # U = 960 gives x0 = 3, wx = 64 and V = 1088 gives y0 = 3, wy = 192.
    descriptor = tmu.Descriptor(base=100, log2_width=3, log2_height=3)
    memory = TexelMemory()
    memory.put(100, 60, (100, 0, 255, 7))
    memory.put(101, 48, (200, 0, 255, 7))
    memory.put(102, 12, (50, 255, 255, 7))
    memory.put(103, 0, (250, 255, 255, 7))

    # R = 106 as in test_filter_channel
    # G: h0 = 0, h1 = 65280, (65280*192 + 32768) >> 16 = 191
    assert tmu.sample_pixel(descriptor, 960, 1088, memory) == 0x07FFBF6A
    assert tmu.trace_pixel(descriptor, 960, 1088, memory).lines == {100, 101, 102, 103}


def test_clamp_at_both_ends():
    memory = TexelMemory()
    memory.put(40, 0, (10, 11, 12, 13))  # texel (0, 0)
    memory.put(43, 12, (20, 21, 22, 23))  # texel (15, 0)
    descriptor = tmu.Descriptor(base=40, log2_width=4, clamp_u=True)
    assert tmu.sample_pixel(descriptor, -(1 << 23), 128, memory) == 0x0D0C0B0A
    assert tmu.sample_pixel(descriptor, (1 << 23) - 1, 128, memory) == 0x17161514
    assert tmu.sample_pixel(descriptor, 16 * 256 + 128, 128, memory) == 0x17161514

    memory = TexelMemory()
    memory.put(40, 0, (10, 11, 12, 13))  # texel (0, 0)
    memory.put(43, 48, (20, 21, 22, 23))  # texel (0, 15)
    descriptor = tmu.Descriptor(base=40, log2_height=4, clamp_v=True)
    assert tmu.sample_pixel(descriptor, 128, -(1 << 23), memory) == 0x0D0C0B0A
    assert tmu.sample_pixel(descriptor, 128, (1 << 23) - 1, memory) == 0x17161514


def test_repeat_extremes():
    memory = TexelMemory()
    memory.put(40, 0, (21, 0, 0, 0))  # texel (0, 0)
    memory.put(43, 12, (10, 0, 0, 0))  # texel (15, 0)
    descriptor = tmu.Descriptor(base=40, log2_width=4)

    # -2^23: x0 = -32769 -> 15, x1 -> 0, wx = 128
    # h0 = 10*128 + 21*128 = 3968, (3968*256 + 32768) >> 16 = 16
    assert tmu.sample_pixel(descriptor, -(1 << 23), 128, memory) == 16

    # 2^23 - 1: x0 = 32767 -> 15, x1 -> 0, wx = 127
    # h0 = 10*129 + 21*127 = 3957, (3957*256 + 32768) >> 16 = 15
    assert tmu.sample_pixel(descriptor, (1 << 23) - 1, 128, memory) == 15


def test_repeat_negative_coordinate():
    # U = -1152 gives x0 = -5 -> 3 with wx = 0, and V = -640 gives y0 = -3 -> 1 in H = 4.
    memory = TexelMemory()
    memory.put(9, 16 + 12, (1, 2, 3, 4))
    descriptor = tmu.Descriptor(base=9, log2_width=2, log2_height=2)
    assert tmu.sample_pixel(descriptor, -1152, -640, memory) == 0x04030201


def test_size_above_12_wraps_at_4096():
    # x0 = 4096 wraps to 0 only if W is taken as 4096.
    memory = TexelMemory()
    memory.put(7, 0, (9, 8, 7, 6))
    for log2 in (12, 13, 15):
        descriptor = tmu.Descriptor(base=7, log2_width=log2)
        assert tmu.sample_pixel(descriptor, 4096 * 256 + 128, 128, memory) == 0x06070809


def test_quad_packing():
    memory = TexelMemory()
    for p in range(4):
        memory.put(0, 4 * p, (p + 1, 0x10, 0x20, 0x30))
    descriptor = tmu.Descriptor(log2_width=2)

    u_bus = 128 | 384 << 24 | 640 << 48 | 896 << 72
    assert tmu.pack_coordinates([128, 384, 640, 896]) == u_bus
    assert tmu.pack_coordinates([-1, 0, 0, -(1 << 23)]) == 0xFFFFFF | 0x800000 << 72
    assert tmu.sample_quad(descriptor, u_bus, tmu.pack_coordinates([128] * 4), memory) == \
        0x30201004_30201003_30201002_30201001


# PORT EVENTS

def base_memory():
    # Line b holds (b, b, b, b) at byte 0, so a 1 x 1 texture reports its base.
    memory = TexelMemory()
    for base in range(16):
        memory.put(base, 0, (base,) * 4)
    return memory


def write(desc, base):
    return tmu.DescriptorWrite(desc, tmu.descriptor_word(base=base))


def quad(desc, tag):
    return tmu.Quad(desc, tag, tmu.pack_coordinates([128] * 4), tmu.pack_coordinates([128] * 4))


def test_arrival_order():
    packets = [
        (10, 3, quad(3, 0x33)),
        (10, 2, write(3, 2)),
        (11, 0, quad(3, 0x01)),
        (10, 1, quad(3, 0x11)),
        (10, 0, write(3, 1)),
        (9, 3, quad(3, 0x30)),
    ]
    results = tmu.expected_results(packets, base_memory())
    assert dict(results) == {
        (3, 0x30, splat(0)): 1,
        (1, 0x11, splat(0x01010101)): 1,
        (3, 0x33, splat(0x02020202)): 1,
        (0, 0x01, splat(0x02020202)): 1,
    }


def test_repeats_and_tag_reuse():
    packets = [
        (5, 0, quad(0, 7)),
        (5, 1, quad(0, 7)),
        (6, 2, write(0, 4)),
        (7, 0, quad(0, 7)),
        (8, 0, quad(0, 7)),
    ]
    results = tmu.expected_results(packets, base_memory())
    assert dict(results) == {
        (0, 7, splat(0)): 1,
        (1, 7, splat(0)): 1,
        (0, 7, splat(0x04040404)): 2,
    }


def test_no_attach_leaves_results():
    # Bit 44 only switches attaching, which the model does not represent.
    word = tmu.descriptor_word(base=0x2_0000_0009, log2_width=5, log2_height=3, clamp_u=True)
    assert tmu.Descriptor.from_word(word | 1 << 44) == tmu.Descriptor.from_word(word)
    table = tmu.DescriptorTable()
    for index in range(8):
        table.write(index, tmu.descriptor_word(base=index + 1, log2_width=index))
    before = list(table.entries)
    table.write(4, word | 1 << 44)
    assert table[4].word == word
    assert [table[index] for index in range(8) if index != 4] == before[:4] + before[5:]

    # set, repeat, clear, repeat, from different ports to different descriptors
    def traffic(no_attach):
        packets = []
        for step in range(6):
            bit = int(no_attach and step % 2 == 0)
            word = tmu.descriptor_word(base=step + 1) | bit << 44
            packets.append((10 * step, step % 4, tmu.DescriptorWrite(step % 3, word)))
            packets.append((10 * step + 1, 0, quad(step % 3, step)))
            packets.append((10 * step + 3, 1, quad(step % 3, step)))
        return packets

    expected = {}
    for step in range(6):
        for port in (0, 1):
            expected[port, step, splat((step + 1) * 0x01010101)] = 1
    assert dict(tmu.expected_results(traffic(False), base_memory())) == expected
    assert dict(tmu.expected_results(traffic(True), base_memory())) == expected

    board = tmu.PortScoreboard(base_memory())
    board.accept(2, 3, tmu.DescriptorWrite(6, tmu.descriptor_word(base=7) | 1 << 44))
    board.accept(3, 0, quad(6, 0x40))
    board.accept(5, 2, quad(6, 0x41))
    board.deliver(16, 0, 0x40, splat(0x07070707))
    board.deliver(18, 2, 0x41, splat(0x07070707))
    assert board.finish() == []


def test_scoreboard_accepts_good_traffic():
    # The port 0 quad arrives ahead of the port 1 write of the same cycle.
    board = tmu.PortScoreboard(base_memory())
    board.accept(3, 1, write(2, 5))
    board.accept(3, 0, quad(2, 0xA0))
    board.accept(4, 0, quad(0, 0xA1))
    board.deliver(16, 0, 0xA1, splat(0))
    board.accept(16, 0, quad(2, 0xA2))
    board.deliver(17, 0, 0xA0, splat(0))
    board.deliver(30, 0, 0xA2, splat(0x05050505))
    assert board.finish() == []
    assert (board.accepted, board.delivered) == (4, 3)


def test_scoreboard_flags_faults():
    board = tmu.PortScoreboard(base_memory())
    board.accept(3, 0, write(1, 6))
    board.accept(3, 2, quad(1, 0x10))
    board.deliver(3, 2, 0x10, splat(0x06060606))  # same cycle as its acceptance
    board.deliver(20, 1, 0x10, splat(0x06060606))  # wrong port
    board.deliver(21, 2, 0x10, splat(0x06060607))  # wrong data
    board.accept(22, 3, quad(1, 0x11))
    board.accept(22, 3, quad(1, 0x12))  # two packets on one port in one cycle
    errors = board.finish()
    assert len(errors) == 6
    assert sum("answers no quad" in error for error in errors) == 3
    assert sum("got no result" in error for error in errors) == 2
    assert sum("two packets" in error for error in errors) == 1


def test_scoreboard_reset():
    board = tmu.PortScoreboard(base_memory())
    board.accept(18, 0, write(0, 3))
    board.accept(19, 1, quad(0, 0x20))
    board.accept(20, 1, quad(0, 0x21))
    board.deliver(21, 1, 0x20, splat(0x03030303))
    board.accept(22, 2, quad(0, 0x22))  # cycle k + 1, dropped

    # k = 21, m = 26: no transfer from cycle 23 to 27
    board.reset(21, 26)
    assert board.dropped == 2
    board.accept(25, 0, quad(0, 0x23))
    board.deliver(27, 1, 0x21, splat(0x03030303))
    board.accept(28, 0, quad(0, 0x24))
    board.deliver(35, 1, 0x21, splat(0x03030303))
    board.deliver(41, 0, 0x24, splat(0))
    errors = board.finish()
    assert len(errors) == 3
    assert "accepted a packet during reset" in errors[0]
    assert "delivered a result during reset" in errors[1]
    assert "answers no quad" in errors[2]


# VECTOR FILE

def test_vectors_reproducible(tmp_path):
    outputs = []
    for name in ("first.hex", "second.hex"):
        path = tmp_path / name
        subprocess.run([sys.executable, str(MODEL / "make_vectors.py"), "--out", str(path)], check=True)
        outputs.append(path.read_bytes())
    assert outputs[0] == outputs[1]
    assert VECTOR_FILE.read_bytes() == outputs[0], "filter_vectors.hex is stale, rerun model/make_vectors.py"


def test_vector_file_format():
    lines = VECTOR_FILE.read_text().splitlines()
    assert lines[0].startswith("//") and "model/make_vectors.py" in lines[0]
    words = lines[1:]
    assert len(words) == 4 * 256
    for index, word in enumerate(words):
        assert re.fullmatch("[0-9a-f]{32}", word), f"line {index + 2}: {word!r}"
    for index in range(256):
        assert int(words[4 * index], 16) >> 44 == 0
        assert int(words[4 * index + 1], 16) >> 96 == 0
        assert int(words[4 * index + 2], 16) >> 96 == 0


def test_vector_coverage():
    vectors = make_vectors.build_vectors()
    assert make_vectors.coverage_misses(vectors) == []

    # Random vectors alone miss the extremes, so the check can fail.
    generator = random.Random(1)
    sparse = [
        (tmu.Descriptor(base=generator.getrandbits(20), log2_width=4, log2_height=4),
         generator.getrandbits(96), generator.getrandbits(96))
        for _ in range(256)
    ]
    misses = make_vectors.coverage_misses(sparse)
    assert ("line wrap",) in misses
    assert ("log2_width", 15, True) in misses
