#!/usr/bin/env python3
# ==========================================================================
# congestion_image.py : M6 global-route demand map as a PNG
# ==========================================================================
"""Usage: congestion_image.py ROUTE_GUIDE MACROS_TXT IMAGE.png

Each pixel block is one global-route cell. Its colour is the number of
nets with an M6 guide there over the M6 tracks that the cell holds, from
dark blue (empty) through green and yellow to red (full). SRAM outlines
are drawn in white.
"""
import struct
import sys
import zlib

GCELL = 570      # global-route cell, dbu
PITCH = 64       # M6 track pitch, dbu
SCALE = 3        # pixels per cell


def read_macros(path):
    die, macros = None, []
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[0] == "die":
                die = [int(word) for word in words[1:5]]
            elif words[0] == "macro":
                macros.append([int(word) for word in words[1:5]])
    if die is None:
        raise SystemExit(f"{path}: no die line")
    return die, macros


def read_demand(path, die, columns, rows):
    demand = [[0] * columns for _ in range(rows)]
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 5 or words[4] != "M6":
                continue
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            for row in range(max(0, (y0 - die[1]) // GCELL), min(rows, (y1 - die[1] - 1) // GCELL + 1)):
                for column in range(max(0, (x0 - die[0]) // GCELL), min(columns, (x1 - die[0] - 1) // GCELL + 1)):
                    demand[row][column] += 1
    return demand


def colour(share):
    ramp = [(0.0, (20, 20, 90)), (0.4, (30, 160, 60)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    share = max(0.0, min(1.0, share))
    for (low, start), (high, end) in zip(ramp, ramp[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(start, end))
    return ramp[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    guide, macros_file, image = sys.argv[1:]
    die, macros = read_macros(macros_file)
    columns = (die[2] - die[0] + GCELL - 1) // GCELL
    rows = (die[3] - die[1] + GCELL - 1) // GCELL
    demand = read_demand(guide, die, columns, rows)
    tracks = GCELL / PITCH
    pixels = []
    for row in reversed(range(rows)):
        line = [colour(demand[row][column] / tracks) for column in range(columns) for _ in range(SCALE)]
        pixels.extend([list(line) for _ in range(SCALE)])
    white = (255, 255, 255)
    for x0, y0, x1, y1 in macros:
        left, right = (x0 - die[0]) * SCALE // GCELL, min(columns * SCALE - 1, (x1 - die[0]) * SCALE // GCELL)
        top = (rows * SCALE - 1) - min(rows * SCALE - 1, (y1 - die[1]) * SCALE // GCELL)
        bottom = (rows * SCALE - 1) - (y0 - die[1]) * SCALE // GCELL
        for x in range(left, right + 1):
            pixels[top][x] = pixels[bottom][x] = white
        for y in range(top, bottom + 1):
            pixels[y][left] = pixels[y][right] = white
    write_png(image, pixels)


if __name__ == "__main__":
    main()
