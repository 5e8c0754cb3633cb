#!/usr/bin/env python3
# Layout picture from instance outlines or global-route congestion
# Usage: layout_picture.py OUTLINES PNG
import struct
import sys
import zlib

WIDTH = 900
BIN = 5
UNIT_COLOURS = {
    "u_lane_buffer": (214, 96, 77),
    "u_event_merge": (244, 165, 130),
    "u_slot_decode": (253, 219, 199),
    "u_pixel_weight": (146, 197, 222),
    "u_flux_update": (67, 147, 195),
    "u_slot_accumulate": (90, 174, 97),
    "u_symbol_scorer": (118, 42, 131),
    "u_llr_output": (194, 165, 207),
    "u_reg_port": (191, 129, 45),
    "u_control_regs": (223, 194, 125),
    "u_monitor_pipe": (128, 128, 128),
}
OTHER = (180, 180, 180)

# Read the outlines
cells = []
macros = []
gcells = []
with open(sys.argv[1]) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            x0, y0, x1, y1 = map(float, fields[1:5])
        elif fields[0] == "macro":
            macros.append(tuple(map(float, fields[1:5])))
        elif fields[0] == "gcell":
            gcells.append((tuple(map(float, fields[1:5])), float(fields[5])))
        else:
            cells.append((tuple(map(float, fields[1:5])), fields[5]))

# Bin the cell area of each unit in squares of BIN pixels
scale = WIDTH / (x1 - x0)
height = int((y1 - y0) * scale) + 1
columns = WIDTH // BIN + 1
rows = height // BIN + 1
area = [[0.0] * columns for _ in range(rows)]
colour_sum = [[[0.0, 0.0, 0.0] for _ in range(columns)] for _ in range(rows)]
for (a, b, c, d), name in cells:
    colour = OTHER
    for prefix, value in UNIT_COLOURS.items():
        if name.startswith(prefix):
            colour = value
            break
    column = int(((a + c) / 2 - x0) * scale) // BIN
    row = int((y1 - (b + d) / 2) * scale) // BIN
    size = (c - a) * (d - b)
    area[row][column] += size
    for k in range(3):
        colour_sum[row][column][k] += size * colour[k]

# Shade each bin by the density and mean colour of its cells
bin_area = (BIN / scale) ** 2
image = [[(255, 255, 255)] * WIDTH for _ in range(height)]
for row in range(height):
    for column in range(WIDTH):
        cell_area = area[row // BIN][column // BIN]
        if cell_area > 0:
            density = min(1.0, cell_area / bin_area)
            mean = [colour_sum[row // BIN][column // BIN][k] / cell_area for k in range(3)]
            image[row][column] = tuple(int(255 - density * (255 - mean[k])) for k in range(3))

# Shade each gcell by its usage over capacity, red where a layer overflows
def congestion_colour(ratio):
    if ratio > 1.0:
        return (200, 0, 0)
    if ratio > 0.9:
        return (245, 120, 30)
    if ratio > 0.6:
        return (250, 200, 60)
    shade = int(255 - ratio / 0.6 * 90)
    return (shade, shade, 255)
for (a, b, c, d), ratio in gcells:
    left = max(0, int((a - x0) * scale))
    right = min(WIDTH - 1, int((c - x0) * scale))
    top = max(0, int((y1 - d) * scale))
    bottom = min(height - 1, int((y1 - b) * scale))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            image[row][column] = congestion_colour(ratio)

# Draw the macros as grey blocks with a dark outline
for a, b, c, d in macros:
    left = int((a - x0) * scale)
    right = min(WIDTH - 1, int((c - x0) * scale))
    top = int((y1 - d) * scale)
    bottom = min(height - 1, int((y1 - b) * scale))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            edge = row in (top, bottom) or column in (left, right)
            image[row][column] = (40, 40, 40) if edge else (205, 205, 205)

# Write the PNG
raw = b"".join(b"\x00" + bytes(v for pixel in line for v in pixel) for line in image)
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(sys.argv[2], "wb") as handle:
    handle.write(png)
print(f"wrote {sys.argv[2]}: {WIDTH} x {height} pixels, {len(cells)} cells, {len(gcells)} gcells, {len(macros)} macros")
