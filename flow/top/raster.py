"""Plain RGB pictures written as PNG, for the analysis scripts."""

import pathlib
import struct
import zlib


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for pixel in pixels[row] for channel in pixel) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)
