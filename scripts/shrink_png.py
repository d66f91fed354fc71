#!/usr/bin/env python3
import struct
import sys
import zlib

import numpy as np


def chunks(data):
    at = 8
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        yield kind, data[at + 8:at + 8 + length]
        at += 12 + length


def read(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG file")
    stream = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            stream += body
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    raw = np.frombuffer(zlib.decompress(stream), dtype=np.uint8).reshape(height, width * channels + 1)
    pixels = np.zeros((height, width * channels), dtype=np.int32)
    previous = np.zeros(width * channels, dtype=np.int32)
    for row in range(height):
        kind, line = raw[row, 0], raw[row, 1:].astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = np.zeros_like(line)
            for at in range(len(line)):
                left = current[at - channels] if at >= channels else 0
                up = previous[at]
                corner = previous[at - channels] if at >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    estimate = left + up - corner
                    near = [abs(estimate - left), abs(estimate - up), abs(estimate - corner)]
                    guess = (left, up, corner)[near.index(min(near))]
                current[at] = (line[at] + guess) & 0xFF
        pixels[row] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def write(path, image):
    height, width, _ = image.shape
    colours, index = np.unique(image.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) > 256:
        levels = np.round(image / 51).astype(np.uint8) * 51
        colours, index = np.unique(levels.reshape(-1, 3), axis=0, return_inverse=True)
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), index.reshape(height, width).astype(np.uint8)])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", colours.astype(np.uint8).tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: shrink_png.py IN.png OUT.png")
    write(sys.argv[2], read(sys.argv[1]))
