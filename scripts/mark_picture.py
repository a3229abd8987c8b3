"""Marks cells on a layout picture: a ring in a bright colour around each box that
scripts/picture.tcl wrote, so that a handful of small cells shows on a whole die.

    python3 scripts/mark_picture.py PICTURE.png BOXES.txt OUT.png

The picture is an 8-bit RGB or RGBA PNG drawn over exactly the area that the first line
of BOXES gives ("area x0 y0 x1 y1 microns_per_pixel"); every other line is
"cell x0 y0 x1 y1" in microns, or "island x0 y0 x1 y1" for a group of cells, which gets a
wider ring of its own colour, or "centre x y" for a cross at a point."""

import struct
import sys
import zlib

import numpy

RING = 6
THICKNESS = 4
COLOUR = (255, 255, 0)
ISLAND_RING = 12
ISLAND_COLOUR = (255, 0, 255)
CROSS = 14


def read_png(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG")
    position = 8
    compressed = b""
    width = height = channels = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour_type, _, _, interlace = struct.unpack(">IIBBBBB", body)
            channels = {2: 3, 6: 4}.get(colour_type)
            if depth != 8 or channels is None or interlace:
                raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
        elif kind == b"IDAT":
            compressed += body
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                elif kind == 4:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                else:
                    raise SystemExit(f"{path}: unknown filter {kind}")
                current[x] = (line[x] + predictor) & 255
        image[y] = current
        previous = current
    return image.reshape(height, width, channels)


def write_png(path, image):
    height, width, channels = image.shape
    raw = numpy.zeros((height, width * channels + 1), dtype=numpy.uint8)
    raw[:, 1:] = image.reshape(height, width * channels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 6 if channels == 4 else 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    picture, boxes_path, out = sys.argv[1:]
    image = read_png(picture).copy()
    height, width, _ = image.shape
    with open(boxes_path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines or lines[0][0] != "area":
        raise SystemExit(f"{boxes_path}: the first line is not the area")
    left, bottom, right, top, scale = map(float, lines[0][1:6])
    if abs((right - left) / scale - width) > 1 or abs((top - bottom) / scale - height) > 1:
        raise SystemExit(f"{picture}: {width} x {height} pixels do not cover the area at {scale} um a pixel")
    marks = {"cell": [], "island": [], "centre": []}
    for line in lines[1:]:
        size = {"cell": 5, "island": 5, "centre": 3}.get(line[0])
        if size is None or len(line) != size:
            raise SystemExit(f"{boxes_path}: no mark in '{' '.join(line)}'")
        marks[line[0]].append(list(map(float, line[1:])))
    if not any(marks.values()):
        raise SystemExit(f"{boxes_path}: nothing to mark")

    def ring(x0, y0, x1, y1, margin, colour):
        column0 = int((x0 - left) / scale) - margin
        column1 = int((x1 - left) / scale) + margin
        row0 = int((top - y1) / scale) - margin
        row1 = int((top - y0) / scale) + margin
        column0, row0 = max(column0, 0), max(row0, 0)
        column1, row1 = min(column1, width - 1), min(row1, height - 1)
        image[row0:row0 + THICKNESS, column0:column1 + 1, :3] = colour
        image[row1 - THICKNESS + 1:row1 + 1, column0:column1 + 1, :3] = colour
        image[row0:row1 + 1, column0:column0 + THICKNESS, :3] = colour
        image[row0:row1 + 1, column1 - THICKNESS + 1:column1 + 1, :3] = colour

    for x0, y0, x1, y1 in marks["island"]:
        ring(x0, y0, x1, y1, ISLAND_RING, ISLAND_COLOUR)
    for x, y in marks["centre"]:
        column = int((x - left) / scale)
        row = int((top - y) / scale)
        half = THICKNESS // 2
        image[max(row - half, 0):row + half, max(column - CROSS, 0):column + CROSS + 1, :3] = ISLAND_COLOUR
        image[max(row - CROSS, 0):row + CROSS + 1, max(column - half, 0):column + half, :3] = ISLAND_COLOUR
    for x0, y0, x1, y1 in marks["cell"]:
        ring(x0, y0, x1, y1, RING, COLOUR)
    write_png(out, image)
    counts = ", ".join(f"{len(found)} {kind}s" for kind, found in marks.items() if found)
    print(f"{counts} marked on {out}")


if __name__ == "__main__":
    main()
