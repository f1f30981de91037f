#!/usr/bin/env python3
"""Rewrite an 8-bit RGB or RGBA PNG with a palette of its most common colours,
so that a layout picture can be committed at a small size."""
import argparse
import struct
import sys
import zlib
from collections import Counter


def chunks(data):
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError("not a PNG file")
    pos = 8
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        yield kind, data[pos + 8:pos + 8 + length]
        pos += 12 + length


def decode(data):
    header, raw = None, b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            raw += body
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in (2, 6) or interlace:
        raise ValueError("only 8-bit RGB or RGBA without interlace is read")
    channels = 4 if color == 6 else 3
    stride = width * channels
    pixels = zlib.decompress(raw)
    rows, previous = [], bytearray(stride)
    for y in range(height):
        kind = pixels[y * (stride + 1)]
        line = bytearray(pixels[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                near = min((abs(estimate - left), 0, left), (abs(estimate - up), 1, up), (abs(estimate - corner), 2, corner))
                line[x] = (line[x] + near[2]) & 255
        rows.append([tuple(line[i:i + 3]) for i in range(0, stride, channels)])
        previous = line
    return width, height, rows


def encode(width, height, rows, colours):
    palette = [colour for colour, _ in Counter(c for row in rows for c in row).most_common(colours)]
    index = {}

    def nearest(colour):
        if colour not in index:
            index[colour] = min(range(len(palette)), key=lambda i: sum((a - b) ** 2 for a, b in zip(colour, palette[i])))
        return index[colour]

    raw = b"".join(b"\x00" + bytes(nearest(c) for c in row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", b"".join(bytes(c) for c in palette)) + chunk(b"IDAT", zlib.compress(raw, 9))
            + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--colours", type=int, default=16)
    args = parser.parse_args()
    try:
        with open(args.source, "rb") as image:
            width, height, rows = decode(image.read())
    except (OSError, ValueError, zlib.error) as error:
        sys.exit(f"png_palette: {args.source}: {error}")
    with open(args.target, "wb") as image:
        image.write(encode(width, height, rows, args.colours))
    return 0


if __name__ == "__main__":
    sys.exit(main())
