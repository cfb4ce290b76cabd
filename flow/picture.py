"""Picture of a placed design from flow/picture.tcl's boxes: macros grey, logic
shaded by its density over 16 um squares (darker where flops dominate), spare cells
orange, signal pins red, at 2 um a pixel. Paths, where given, are drawn cell to cell in
the colours of PATH_COLOURS, in the order of their file."""
import sys
import struct
import zlib

import numpy

boxes_file, png_file = sys.argv[1], sys.argv[2]
scale = 2000  # database units per pixel

rows = [line.split() for line in open(boxes_file)]
_, x0, y0, x1, y1 = rows[0]
width, height = int(x1) // scale + 1, int(y1) // scale + 1
cells = numpy.zeros((height, width))
flops = numpy.zeros((height, width))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

paths = {}
for kind, *values in rows[1:]:
    if kind == "path":
        paths.setdefault(int(values[0]), []).append((int(values[1]) // scale, int(values[2]) // scale))
rows = [row for row in rows if row[0] != "path"]

for kind, *box in rows[1:]:
    left, bottom, right, top = (int(value) // scale for value in box)
    if kind == "macro":
        image[bottom:top + 1, left:right + 1] = (170, 170, 170)
        image[bottom:top + 1, [left, right]] = (60, 60, 60)
        image[[bottom, top], left:right + 1] = (60, 60, 60)
    elif kind in ("cell", "flop"):
        area = (int(box[2]) - int(box[0])) * (int(box[3]) - int(box[1])) / scale**2
        (flops if kind == "flop" else cells)[bottom, left] += area

# density over 8 x 8 pixel squares
block = 8
def pooled(values):
    padded = numpy.zeros(((height + block - 1) // block * block, (width + block - 1) // block * block))
    padded[:height, :width] = values
    sums = padded.reshape(padded.shape[0] // block, block, padded.shape[1] // block, block).sum(axis=(1, 3))
    return numpy.kron(sums, numpy.ones((block, block)))[:height, :width] / block**2
cells, flops = pooled(cells), pooled(flops)
density = numpy.clip((cells + flops) * 1.5, 0, 1)
logic = (density > 0.01) & (image[:, :, 0] == 255)
shade = (255 * (1 - density)).astype(numpy.uint8)
image[logic, 0] = numpy.where(flops[logic] > cells[logic], shade[logic] // 3, shade[logic])
image[logic, 1] = numpy.where(flops[logic] > cells[logic], shade[logic] // 2, shade[logic] // 2 + 60)
image[logic, 2] = 200

for kind, *box in rows[1:]:
    left, bottom, right, top = (int(value) // scale for value in box)
    if kind == "spare":
        image[max(bottom - 1, 0):top + 2, max(left - 1, 0):right + 2] = (255, 140, 0)
    elif kind == "pin":
        image[max(bottom - 2, 0):top + 3, max(left - 2, 0):right + 3] = (220, 0, 0)

PATH_COLOURS = [(200, 0, 200), (110, 0, 110), (0, 150, 0), (0, 80, 0), (0, 120, 220), (0, 60, 120)]
for index, points in sorted(paths.items()):
    colour = PATH_COLOURS[index % len(PATH_COLOURS)]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for x, y in zip(numpy.linspace(x0, x1, steps + 1).round().astype(int), numpy.linspace(y0, y1, steps + 1).round().astype(int)):
            image[max(y - 1, 0):y + 2, max(x - 1, 0):x + 2] = colour
    for x, y in (points[0], points[-1]):
        image[max(y - 4, 0):y + 5, max(x - 4, 0):x + 5] = colour

image = image[::-1]
raw = b"".join(b"\x00" + row.tobytes() for row in image)
chunk = lambda tag, data: struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
