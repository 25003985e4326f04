#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

from check_floorplan import def_units, die_area, sections, statements, unescape

WHITE = (255, 255, 255, 255)
BLACK = (0, 0, 0, 255)


def read_png(path):
    data = open(path, "rb").read()
    width, height, depth, kind = struct.unpack(">IIBB", data[16:26])
    if depth != 8 or kind != 6:
        raise SystemExit(f"mark_spares: {path} is not 8-bit RGBA")
    chunks = b""
    position = 8
    while position < len(data):
        length, name = struct.unpack(">I4s", data[position:position + 8])
        if name == b"IDAT":
            chunks += data[position + 8:position + 8 + length]
        position += 12 + length
    raw = zlib.decompress(chunks)
    stride = width * 4
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        line = raw[y * (stride + 1):(y + 1) * (stride + 1)]
        kind, row = line[0], bytearray(line[1:])
        for x in range(stride):
            left = row[x - 4] if x >= 4 else 0
            up = previous[x]
            corner = previous[x - 4] if x >= 4 else 0
            if kind == 1:
                row[x] = (row[x] + left) & 255
            elif kind == 2:
                row[x] = (row[x] + up) & 255
            elif kind == 3:
                row[x] = (row[x] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), left), (abs(guess - up), up), (abs(guess - corner), corner))[1]
                row[x] = (row[x] + near) & 255
        rows.append(row)
        previous = row
    return width, height, rows


def write_png(path, width, height, rows):
    def chunk(name, body):
        return struct.pack(">I", len(body)) + name + body + struct.pack(">I", zlib.crc32(name + body))
    raw = b"".join(b"\0" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel of the picture")
    args = parser.parse_args()

    parts = sections(args.def_path)
    units = def_units(parts)
    die = die_area(parts, units)
    groups = {}
    for words in statements(parts.get("COMPONENTS", "")):
        found = re.match(r"spare_(g\d+)_", unescape(words[0]))
        if found and "FIXED" in words:
            at = words.index("FIXED")
            x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
            box = groups.setdefault(found.group(1), [x, y, x, y])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x), max(box[3], y)

    # The picture holds the die at the given scale, centred
    width, height, rows = read_png(args.image)
    left = (width - (die[2] - die[0]) / args.resolution) / 2
    bottom = (height - (die[3] - die[1]) / args.resolution) / 2
    for x0, y0, x1, y1 in groups.values():
        column = int(left + ((x0 + x1) / 2 - die[0]) / args.resolution)
        row = int(height - bottom - ((y0 + y1) / 2 - die[1]) / args.resolution)
        # A white square in a black ring at each group
        for dy in range(-3, 4):
            for dx in range(-3, 4):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    colour = BLACK if max(abs(dx), abs(dy)) == 3 else WHITE
                    rows[row + dy][4 * (column + dx):4 * (column + dx) + 4] = bytes(colour)
    write_png(args.image, width, height, rows)
    print(f"{len(groups)} spare groups marked in {args.image}")


if __name__ == "__main__":
    main()
