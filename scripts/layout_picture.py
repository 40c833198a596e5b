# ============================================================================
# layout_picture.py
# Small PNG of a placed level, coloured by unit
# ============================================================================

import struct
import sys
import zlib

PALETTE = [
    (230, 97, 1), (94, 60, 153), (27, 158, 119), (217, 95, 2), (117, 112, 179),
    (231, 41, 138), (102, 166, 30), (230, 171, 2), (166, 118, 29), (31, 120, 180),
    (178, 223, 138), (251, 154, 153),
]
MACRO = (70, 70, 70)
BACKGROUND = (250, 250, 250)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(boxes_path, png_path, width):
    lines = open(boxes_path).read().split("\n")
    _, die_x, die_y = lines[0].split()
    scale = width / float(die_x)
    height = int(float(die_y) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))
    colours = {}

    for line in lines[1:]:
        if not line:
            continue
        kind, x0, y0, x1, y1 = line.split()
        if kind == "macro":
            colour = MACRO
        else:
            colour = colours.setdefault(kind, PALETTE[len(colours) % len(PALETTE)])
        left, right = int(float(x0) * scale), max(int(float(x1) * scale), int(float(x0) * scale) + 1)
        top, bottom = int((float(die_y) - float(y1)) * scale), int((float(die_y) - float(y0)) * scale)
        for y in range(max(top, 0), min(max(bottom, top + 1), height)):
            for x in range(max(left, 0), min(right, width)):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    write_png(png_path, width, height, pixels)
    for kind, colour in sorted(colours.items()):
        print("%-24s rgb%s" % (kind, colour))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
