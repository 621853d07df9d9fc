#!/usr/bin/env python3
"""Writes a PNG at half the width and height of another, each pixel the mean of four.

Reads 8-bit RGBA without interlace, as the layout pictures of the flow are, and
exits 2 on any other input. Used by make images for the pictures in doc/images.
"""

import struct
import sys
import zlib

SIGNATURE = b'\x89PNG\r\n\x1a\n'


def fail(message):
    print(f"halve_png: {message}", file=sys.stderr)
    sys.exit(2)


def paeth(a, b, c):
    p = a + b - c
    pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
    if pa <= pb and pa <= pc:
        return a
    return b if pb <= pc else c


def read_png(path):
    try:
        data = open(path, 'rb').read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if data[:8] != SIGNATURE:
        fail(f"{path} is not a PNG")
    position, compressed, header = 8, b'', None
    while position + 8 <= len(data):
        length = struct.unpack('>I', data[position:position + 4])[0]
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b'IHDR':
            header = struct.unpack('>IIBBBBB', body)
        elif kind == b'IDAT':
            compressed += body
    if header is None or not compressed:
        fail(f"{path} has no header or no image data")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour != 6 or interlace != 0:
        fail(f"{path} is not 8-bit RGBA without interlace")
    raw = zlib.decompress(compressed)
    stride = width * 4
    if len(raw) != height * (stride + 1):
        fail(f"{path} holds {len(raw)} bytes of pixels, not {height * (stride + 1)}")
    rows, previous = [], bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind, line = raw[start], bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = line[i - 4] if i >= 4 else 0
            up = previous[i]
            corner = previous[i - 4] if i >= 4 else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + ((left + up) >> 1)) & 255
            elif kind == 4:
                line[i] = (line[i] + paeth(left, up, corner)) & 255
            elif kind != 0:
                fail(f"{path}: unknown row filter {kind} in row {y}")
        rows.append(line)
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)
    raw = b''.join(b'\x00' + bytes(row) for row in rows)
    with open(path, 'wb') as handle:
        handle.write(SIGNATURE + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 6, 0, 0, 0))
                     + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def main():
    if len(sys.argv) != 3:
        fail("usage: halve_png.py IN.png OUT.png")
    width, height, rows = read_png(sys.argv[1])
    half_width, half_height = width // 2, height // 2
    if not half_width or not half_height:
        fail(f"{sys.argv[1]} is too small to halve")
    out = []
    for y in range(half_height):
        upper, lower = rows[2 * y], rows[2 * y + 1]
        line = bytearray(half_width * 4)
        for i in range(half_width * 4):
            j = (i // 4) * 8 + i % 4
            line[i] = (upper[j] + upper[j + 4] + lower[j] + lower[j + 4] + 2) // 4
        out.append(line)
    write_png(sys.argv[2], half_width, half_height, out)


if __name__ == '__main__':
    main()
