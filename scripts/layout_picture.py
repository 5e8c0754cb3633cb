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
SPARE = (255, 210, 0)
UNIT_LABELS = {
    "u_lane_buffer": "lane buffers",
    "u_event_merge": "merge",
    "u_slot_decode": "decode",
    "u_pixel_weight": "weighting",
    "u_flux_update": "update engine",
    "u_slot_accumulate": "accumulator",
    "u_symbol_scorer": "scorer",
    "u_llr_output": "llr output",
    "u_reg_port": "register port",
    "u_control_regs": "control registers",
    "u_monitor_pipe": "monitor pipeline",
}

# Glyphs of 5 x 7 pixels for the legend
GLYPHS = {
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#", "B": "####.|#...#|#...#|####.|#...#|#...#|####.",
    "C": ".###.|#...#|#....|#....|#....|#...#|.###.", "D": "####.|#...#|#...#|#...#|#...#|#...#|####.",
    "E": "#####|#....|#....|####.|#....|#....|#####", "F": "#####|#....|#....|####.|#....|#....|#....",
    "G": ".###.|#...#|#....|#.###|#...#|#...#|.####", "H": "#...#|#...#|#...#|#####|#...#|#...#|#...#",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.", "J": "..###|...#.|...#.|...#.|...#.|#..#.|.##..",
    "K": "#...#|#..#.|#.#..|##...|#.#..|#..#.|#...#", "L": "#....|#....|#....|#....|#....|#....|#####",
    "M": "#...#|##.##|#.#.#|#.#.#|#...#|#...#|#...#", "N": "#...#|#...#|##..#|#.#.#|#..##|#...#|#...#",
    "O": ".###.|#...#|#...#|#...#|#...#|#...#|.###.", "P": "####.|#...#|#...#|####.|#....|#....|#....",
    "Q": ".###.|#...#|#...#|#...#|#.#.#|#..#.|.##.#", "R": "####.|#...#|#...#|####.|#.#..|#..#.|#...#",
    "S": ".####|#....|#....|.###.|....#|....#|####.", "T": "#####|..#..|..#..|..#..|..#..|..#..|..#..",
    "U": "#...#|#...#|#...#|#...#|#...#|#...#|.###.", "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "W": "#...#|#...#|#...#|#.#.#|#.#.#|#.#.#|.#.#.", "X": "#...#|#...#|.#.#.|..#..|.#.#.|#...#|#...#",
    "Y": "#...#|#...#|.#.#.|..#..|..#..|..#..|..#..", "Z": "#####|....#|...#.|..#..|.#...|#....|#####",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.", "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####", "3": "#####|...#.|..#..|...#.|....#|#...#|.###.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.", "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.", "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.", "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    " ": ".....|.....|.....|.....|.....|.....|.....", ",": ".....|.....|.....|.....|.##..|..#..|.#...",
    ".": ".....|.....|.....|.....|.....|.##..|.##..", ":": ".....|.##..|.##..|.....|.##..|.##..|.....",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.", ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    "-": ".....|.....|.....|#####|.....|.....|.....", "/": "....#|....#|...#.|..#..|.#...|#....|#....",
}

# Read the outlines
cells = []
macros = []
gcells = []
spares = []
rule = ""
with open(sys.argv[1]) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            x0, y0, x1, y1 = map(float, fields[1:5])
        elif fields[0] == "macro":
            macros.append(tuple(map(float, fields[1:5])))
        elif fields[0] == "gcell":
            gcells.append((tuple(map(float, fields[1:5])), float(fields[5])))
        elif fields[0] == "rule":
            rule = line.split(None, 1)[1].strip()
        elif fields[0] == "spare":
            spares.append(tuple(map(float, fields[1:5])))
            cells.append((tuple(map(float, fields[1:5])), "spare"))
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
    colour = SPARE if name == "spare" else OTHER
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

# Mark the spare cells in yellow with a dark rim round each cluster's marks
marked = set()
for a, b, c, d in spares:
    column = int(((a + c) / 2 - x0) * scale)
    row = int((y1 - (b + d) / 2) * scale)
    for r in range(max(0, row - 3), min(height, row + 4)):
        for k in range(max(0, column - 3), min(WIDTH, column + 4)):
            marked.add((r, k))
for r, k in marked:
    inside = all(neighbour in marked for neighbour in ((r - 1, k), (r + 1, k), (r, k - 1), (r, k + 1)))
    image[r][k] = SPARE if inside else (60, 40, 0)


# Draw text in the 5 x 7 glyphs, twice their size
def draw_text(lines, top, left, text):
    for position, character in enumerate(text.upper()):
        rows = GLYPHS.get(character, GLYPHS[" "]).split("|")
        for glyph_row, pattern in enumerate(rows):
            for glyph_column, bit in enumerate(pattern):
                if bit != "#":
                    continue
                for dy in range(2):
                    for dx in range(2):
                        x = left + position * 12 + glyph_column * 2 + dx
                        y = top + glyph_row * 2 + dy
                        if 0 <= y < len(lines) and 0 <= x < WIDTH:
                            lines[y][x] = (0, 0, 0)


def draw_swatch(lines, top, left, colour):
    for y in range(top, top + 14):
        for x in range(left, left + 14):
            edge = y in (top, top + 13) or x in (left, left + 13)
            lines[y][x] = (40, 40, 40) if edge else colour


# Add a legend under the layout: units, macros and the spare cells with their count and rule
if cells:
    entries = [(UNIT_COLOURS[prefix], UNIT_LABELS[prefix]) for prefix in UNIT_COLOURS]
    entries += [(OTHER, "other cells"), ((205, 205, 205), "macros")]
    if spares:
        entries.append((SPARE, f"spare cells ({len(spares)})"))
    columns_per_line = 3
    entry_lines = (len(entries) + columns_per_line - 1) // columns_per_line
    words = f"spare cells: {len(spares)}, {rule}".split() if spares else []
    rule_lines = []
    for word in words:
        if rule_lines and len(rule_lines[-1]) + 1 + len(word) <= (WIDTH - 20) // 12:
            rule_lines[-1] += " " + word
        else:
            rule_lines.append(word)
    legend = [[(255, 255, 255)] * WIDTH for _ in range(10 + 22 * (entry_lines + len(rule_lines)))]
    for number, (colour, label) in enumerate(entries):
        top = 8 + 22 * (number // columns_per_line)
        left = 10 + (WIDTH // columns_per_line) * (number % columns_per_line)
        draw_swatch(legend, top, left, colour)
        draw_text(legend, top, left + 22, label)
    for number, text in enumerate(rule_lines):
        draw_text(legend, 8 + 22 * (entry_lines + number), 10, text)
    image += legend
    height = len(image)

# Write the PNG
raw = b"".join(b"\x00" + bytes(v for pixel in line for v in pixel) for line in image)
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(sys.argv[2], "wb") as handle:
    handle.write(png)
print(f"wrote {sys.argv[2]}: {WIDTH} x {height} pixels, {len(cells)} cells, {len(gcells)} gcells, {len(macros)} macros, "
      f"{len(spares)} spare cells")
