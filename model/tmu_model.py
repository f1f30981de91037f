import argparse
import collections
import dataclasses
import functools
import sys

PORTS = 4
PIXELS = 4
DESCRIPTORS = 8
COORDINATE_BITS = 24
LINE_ADDRESS_BITS = 34
LINE_BYTES = 64
TILE = 4
MAX_LOG2_SIZE = 12

# DESCRIPTOR FIELDS
BASE_BITS = 34
LOG2_WIDTH_SHIFT = 34
LOG2_HEIGHT_SHIFT = 38
CLAMP_U_SHIFT = 42
CLAMP_V_SHIFT = 43
DESCRIPTOR_BITS = 44


@dataclasses.dataclass(frozen=True)
class Descriptor:
    base: int = 0
    log2_width: int = 0  # raw field, 0 to 15
    log2_height: int = 0
    clamp_u: bool = False
    clamp_v: bool = False

    @classmethod
    def from_word(cls, word):
        return cls(
            base=word & ((1 << BASE_BITS) - 1),
            log2_width=(word >> LOG2_WIDTH_SHIFT) & 0xF,
            log2_height=(word >> LOG2_HEIGHT_SHIFT) & 0xF,
            clamp_u=bool((word >> CLAMP_U_SHIFT) & 1),
            clamp_v=bool((word >> CLAMP_V_SHIFT) & 1),
        )

    @property
    def word(self):
        return (
            self.base
            | self.log2_width << LOG2_WIDTH_SHIFT
            | self.log2_height << LOG2_HEIGHT_SHIFT
            | int(self.clamp_u) << CLAMP_U_SHIFT
            | int(self.clamp_v) << CLAMP_V_SHIFT
        )

    @property
    def width_log2(self):
        return min(self.log2_width, MAX_LOG2_SIZE)

    @property
    def height_log2(self):
        return min(self.log2_height, MAX_LOG2_SIZE)

    @property
    def width(self):
        return 1 << self.width_log2

    @property
    def height(self):
        return 1 << self.height_log2

    @property
    def width_in_tiles(self):
        return 1 << max(0, self.width_log2 - 2)


def descriptor_word(base=0, log2_width=0, log2_height=0, clamp_u=False, clamp_v=False):
    return Descriptor(base, log2_width, log2_height, clamp_u, clamp_v).word


class DescriptorTable:
    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = [Descriptor()] * DESCRIPTORS

    def write(self, index, u_bus):
        self.entries[index] = Descriptor.from_word(u_bus)

    def __getitem__(self, index):
        return self.entries[index]


# TEXTURE MEMORY

@functools.lru_cache(maxsize=4096)
def l1_line(line):
    folded = (line & 0xFFFFFFFF) ^ (line >> 32)
    hashed = (folded * 0x9E3779B1) & 0xFFFFFFFF
    return bytes(((hashed >> (k % 24)) + 29 * k) & 0xFF for k in range(LINE_BYTES))


def l1_beats(line):
    data = l1_line(line)
    return [int.from_bytes(data[0:32], "little"), int.from_bytes(data[32:64], "little")]


# ADDRESSING

def signed_coordinate(raw):
    raw &= (1 << COORDINATE_BITS) - 1
    return raw - (1 << COORDINATE_BITS) if raw >> (COORDINATE_BITS - 1) else raw


def footprint(raw):
    shifted = signed_coordinate(raw) - 128
    return shifted >> 8, shifted & 0xFF


def map_coordinate(position, log2_size, clamp):
    size = 1 << log2_size
    if clamp:
        return min(max(position, 0), size - 1)
    return position & (size - 1)


def texel_location(descriptor, x, y):
    if not (0 <= x < descriptor.width and 0 <= y < descriptor.height):
        raise ValueError(f"texel ({x}, {y}) outside {descriptor.width} x {descriptor.height}")
    line = descriptor.base + (y >> 2) * descriptor.width_in_tiles + (x >> 2)
    line &= (1 << LINE_ADDRESS_BITS) - 1
    offset = 16 * (y % TILE) + 4 * (x % TILE)
    return line, offset


# FILTER

def filter_channel(t00, t10, t01, t11, wx, wy):
    h0 = t00 * (256 - wx) + t10 * wx
    h1 = t01 * (256 - wx) + t11 * wx
    return (h0 * (256 - wy) + h1 * wy + 32768) >> 16


@dataclasses.dataclass
class PixelTrace:
    u: int
    v: int
    x: tuple
    y: tuple
    wx: int
    wy: int
    texels: dict  # (i, j) -> (line, offset, rgba)
    rgba: tuple

    @property
    def word(self):
        return int.from_bytes(bytes(self.rgba), "little")

    @property
    def lines(self):
        return {line for line, _, _ in self.texels.values()}


def trace_pixel(descriptor, u, v, memory=l1_line):
    x0, wx = footprint(u)
    y0, wy = footprint(v)
    x = tuple(map_coordinate(p, descriptor.width_log2, descriptor.clamp_u) for p in (x0, x0 + 1))
    y = tuple(map_coordinate(p, descriptor.height_log2, descriptor.clamp_v) for p in (y0, y0 + 1))

    texels = {}
    for i in range(2):
        for j in range(2):
            line, offset = texel_location(descriptor, x[i], y[j])
            texels[i, j] = (line, offset, tuple(memory(line)[offset:offset + 4]))

    rgba = tuple(
        filter_channel(
            texels[0, 0][2][c], texels[1, 0][2][c], texels[0, 1][2][c], texels[1, 1][2][c], wx, wy
        )
        for c in range(4)
    )
    return PixelTrace(u, v, x, y, wx, wy, texels, rgba)


def sample_pixel(descriptor, u, v, memory=l1_line):
    return trace_pixel(descriptor, u, v, memory).word


# QUAD PACKING

def pack_coordinates(values):
    mask = (1 << COORDINATE_BITS) - 1
    return sum((value & mask) << (COORDINATE_BITS * p) for p, value in enumerate(values))


def unpack_coordinates(bus):
    mask = (1 << COORDINATE_BITS) - 1
    return [(bus >> (COORDINATE_BITS * p)) & mask for p in range(PIXELS)]


def pack_result(pixels):
    return sum((word & 0xFFFFFFFF) << (32 * p) for p, word in enumerate(pixels))


def sample_quad(descriptor, u_bus, v_bus, memory=l1_line):
    pixels = [
        sample_pixel(descriptor, u, v, memory)
        for u, v in zip(unpack_coordinates(u_bus), unpack_coordinates(v_bus))
    ]
    return pack_result(pixels)


def quad_lines(descriptor, u_bus, v_bus):
    """Distinct lines that the quad's footprints touch; more than four makes a split quad."""
    lines = set()
    for u, v in zip(unpack_coordinates(u_bus), unpack_coordinates(v_bus)):
        lines |= trace_pixel(descriptor, u, v, memory=lambda line: bytes(LINE_BYTES)).lines
    return lines


# PORT EVENTS

@dataclasses.dataclass(frozen=True)
class Quad:
    desc: int
    tag: int
    u: int
    v: int


@dataclasses.dataclass(frozen=True)
class DescriptorWrite:
    desc: int
    u: int


def _check_packet(port, packet):
    if not 0 <= port < PORTS:
        raise ValueError(f"port {port} out of range")
    if not 0 <= packet.desc < DESCRIPTORS:
        raise ValueError(f"descriptor index {packet.desc} out of range")
    if isinstance(packet, Quad) and not 0 <= packet.tag < 256:
        raise ValueError(f"tag {packet.tag} out of range")


def expected_results(packets, memory=l1_line):
    """Multiset of (port, tag, data) for accepted packets given as (cycle, port, packet)."""
    table = DescriptorTable()
    results = collections.Counter()
    for cycle, port, packet in sorted(packets, key=lambda item: (item[0], item[1])):
        _check_packet(port, packet)
        if isinstance(packet, DescriptorWrite):
            table.write(packet.desc, packet.u)
        else:
            data = sample_quad(table[packet.desc], packet.u, packet.v, memory)
            results[port, packet.tag, data] += 1
    return results


class PortScoreboard:
    """Checks delivered results against accepted packets, given in cycle order.

    Packets of one cycle may be given in any port order. A result delivered in
    cycle t can only answer a quad accepted before cycle t.
    """

    def __init__(self, memory=l1_line):
        self.memory = memory
        self.table = DescriptorTable()
        self.outstanding = [collections.defaultdict(list) for _ in range(PORTS)]
        self.errors = []
        self.accepted = 0
        self.delivered = 0
        self.dropped = 0
        self._cycle = None
        self._pending = []  # packets of the current cycle, applied in port order
        self._reset_window = None

    def _advance(self, cycle):
        if self._cycle is not None and cycle < self._cycle:
            raise ValueError(f"cycle {cycle} given after cycle {self._cycle}")
        if cycle != self._cycle:
            self._flush()
            self._cycle = cycle

    def _flush(self):
        for cycle, port, packet in sorted(self._pending, key=lambda item: item[1]):
            if isinstance(packet, DescriptorWrite):
                self.table.write(packet.desc, packet.u)
            else:
                data = sample_quad(self.table[packet.desc], packet.u, packet.v, self.memory)
                self.outstanding[port][packet.tag, data].append(cycle)
        self._pending = []

    def _in_reset(self, cycle):
        return self._reset_window is not None and self._reset_window[0] <= cycle <= self._reset_window[1]

    def accept(self, cycle, port, packet):
        _check_packet(port, packet)
        self._advance(cycle)
        if self._in_reset(cycle):
            self.errors.append(f"cycle {cycle}: port {port} accepted a packet during reset")
            return
        if any(p == port for _, p, _ in self._pending):
            self.errors.append(f"cycle {cycle}: port {port} accepted two packets in one cycle")
            return
        self.accepted += 1
        self._pending.append((cycle, port, packet))

    def deliver(self, cycle, port, tag, data):
        self._advance(cycle)
        if self._in_reset(cycle):
            self.errors.append(f"cycle {cycle}: port {port} delivered a result during reset")
            return
        waiting = self.outstanding[port].get((tag, data), [])
        for index, accepted in enumerate(waiting):
            if accepted < cycle:
                del waiting[index]
                self.delivered += 1
                return
        self.errors.append(f"cycle {cycle}: port {port} result tag 0x{tag:02x} data 0x{data:032x} answers no quad")

    def reset(self, first_low_edge, first_high_edge):
        """Apply a reset whose first low edge is k and first high edge after it is m.

        Results delivered up to cycle k + 1 must have been given before this call.
        """
        if first_high_edge - first_low_edge < 4:
            raise ValueError("reset shorter than 4 cycles")
        self._advance(first_low_edge + 2)
        for port in range(PORTS):
            self.dropped += sum(len(cycles) for cycles in self.outstanding[port].values())
            self.outstanding[port].clear()
        self.table.reset()
        self._reset_window = (first_low_edge + 2, first_high_edge + 1)

    def finish(self):
        self._flush()
        for port in range(PORTS):
            for (tag, data), cycles in self.outstanding[port].items():
                for cycle in cycles:
                    self.errors.append(
                        f"port {port}: quad accepted in cycle {cycle} tag 0x{tag:02x} got no result"
                        f" (expected data 0x{data:032x})"
                    )
        return self.errors


# COMMAND LINE

def _integer(text):
    return int(text, 0)


def _coordinates(text):
    values = [_integer(part) for part in text.split(",")]
    if len(values) == 1:
        values *= PIXELS
    if len(values) != PIXELS:
        raise argparse.ArgumentTypeError("give one value or four comma-separated values")
    return values


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sample one quad through the GELADA-TMU reference model.")
    parser.add_argument("--desc-word", type=_integer, help="descriptor fields as in reqN_u[43:0]")
    parser.add_argument("--base", type=_integer, default=0, help="line address of texel (0, 0)")
    parser.add_argument("--log2-width", type=int, default=0)
    parser.add_argument("--log2-height", type=int, default=0)
    parser.add_argument("--clamp-u", action="store_true")
    parser.add_argument("--clamp-v", action="store_true")
    parser.add_argument("--u", type=_coordinates, default=[128] * PIXELS,
                        help="raw signed 16.8 u, one value or four (p0,p1,p2,p3)")
    parser.add_argument("--v", type=_coordinates, default=[128] * PIXELS)
    parser.add_argument("--u-bus", type=_integer, help="reqN_u[95:0], overrides --u")
    parser.add_argument("--v-bus", type=_integer, help="reqN_v[95:0], overrides --v")
    args = parser.parse_args(argv)

    if args.desc_word is not None:
        descriptor = Descriptor.from_word(args.desc_word)
    else:
        descriptor = Descriptor(args.base, args.log2_width, args.log2_height, args.clamp_u, args.clamp_v)
    u_bus = args.u_bus if args.u_bus is not None else pack_coordinates(args.u)
    v_bus = args.v_bus if args.v_bus is not None else pack_coordinates(args.v)

    print(f"descriptor 0x{descriptor.word:011x}: base 0x{descriptor.base:09x}"
          f" {descriptor.width} x {descriptor.height}"
          f" clamp_u {int(descriptor.clamp_u)} clamp_v {int(descriptor.clamp_v)}")
    for p, (u, v) in enumerate(zip(unpack_coordinates(u_bus), unpack_coordinates(v_bus))):
        trace = trace_pixel(descriptor, u, v)
        print(f"pixel {p}: U {signed_coordinate(u)} V {signed_coordinate(v)}"
              f" x {trace.x} y {trace.y} wx {trace.wx} wy {trace.wy}")
        for (i, j), (line, offset, rgba) in sorted(trace.texels.items(), key=lambda item: (item[0][1], item[0][0])):
            print(f"  t{i}{j} line 0x{line:09x} byte {offset:2d} rgba {' '.join(f'{c:02x}' for c in rgba)}")
        print(f"  result 0x{trace.word:08x}")
    print(f"retN_data 0x{sample_quad(descriptor, u_bus, v_bus):032x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
