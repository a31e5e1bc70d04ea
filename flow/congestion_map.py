#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  global-route usage picture from the congestion CSV
# ============================================================================
import argparse
import struct
import sys
import zlib

import numpy as np

DIRECTIONS = {"horizontal": 0, "vertical": 1}
MARGIN = 150.0
PIXELS = 6

# 3 x 5 glyphs, one octal digit a row
FONT = dict(zip(
    "0123456789ABCDEFGHIJKLMNOPQRSTUVWXYZ %.,-/()>:=_",
    "75557 26227 71747 71717 55711 74717 74757 71111 75757 75717 "
    "25755 65656 34443 65556 74647 74644 34553 55755 72227 11152 55655 44447 57755 "
    "65555 25552 65644 25563 65655 34216 72222 55557 55552 55775 55255 55222 71247 "
    "00000 51245 00002 00024 00700 11244 24442 21112 42124 02020 07070 00007".split()))

# Usage colour stops, then grey for no capacity and magenta for overflow
STOPS = np.array([0.0, 0.5, 0.8, 0.9, 1.0])
COLOURS = np.array([[20, 40, 120], [40, 160, 90], [230, 220, 50], [240, 140, 30], [210, 30, 30]])
NO_CAPACITY = (70, 70, 70)
OVERFLOW = (255, 0, 255)
OUTLINE = (255, 255, 255)
SPARE = (0, 255, 255)


def fail(message):
    print(f"congestion_map.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_csv(path):
    macros, spares, layers, rows, gcell = {}, {}, {}, [], None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("# macro"):
                macros[words[2]] = [float(value) for value in words[3:7]]
            elif line.startswith("# spare"):
                spares[words[2]] = [float(value) for value in words[3:7]]
            elif line.startswith("# layer"):
                layers[words[2]] = DIRECTIONS[words[3]]
            elif line.startswith("# gcell"):
                gcell = float(words[2])
            elif line[0].isdigit():
                x0, y0, x1, y1, layer, demand, capacity = line.strip().split(",")
                rows.append((float(x0), float(y0), float(x1), float(y1), layer, int(demand), int(capacity)))
    if not rows or gcell is None or set(layers.values()) != {0, 1}:
        fail(f"{path} holds {len(rows)} gcells and layers {sorted(layers)}")
    missing = {row[4] for row in rows} - set(layers)
    if missing:
        fail(f"{path} has gcells on layers {sorted(missing)} without a header line")
    return macros, spares, layers, rows, gcell


def usage_grids(layers, rows, region):
    inside = [row for row in rows if row[0] < region[2] and row[2] > region[0] and row[1] < region[3] and row[3] > region[1]]
    if not inside:
        fail(f"no gcells in the region {region}")
    xs = sorted({row[0] for row in inside})
    ys = sorted({row[1] for row in inside})
    column = {x: index for index, x in enumerate(xs)}
    line = {y: index for index, y in enumerate(ys)}
    usage = np.full((2, len(ys), len(xs)), np.nan)
    for x0, y0, x1, y1, layer, demand, capacity in inside:
        if capacity == 0 and demand == 0:
            continue
        value = demand / capacity if capacity else np.inf
        cell = usage[layers[layer], line[y0], column[x0]]
        usage[layers[layer], line[y0], column[x0]] = value if np.isnan(cell) else max(cell, value)
    edges_x = xs + [max(row[2] for row in inside)]
    edges_y = ys + [max(row[3] for row in inside)]
    return usage, np.array(edges_x), np.array(edges_y)


def colour(values):
    image = np.empty(values.shape + (3,), np.uint8)
    for channel in range(3):
        image[..., channel] = np.interp(np.nan_to_num(values, nan=0.0, posinf=2.0), STOPS, COLOURS[:, channel])
    image[np.isnan(values)] = NO_CAPACITY
    image[values > 1.0] = OVERFLOW
    return image


def text(image, x, y, string, scale=2):
    for character in string.upper():
        glyph = FONT.get(character, FONT[" "])
        for row, digit in enumerate(glyph):
            for bit in range(3):
                if int(digit, 8) & (4 >> bit):
                    top, left = y + row * scale, x + bit * scale
                    image[top:top + scale, left:left + scale] = 255
        x += 4 * scale


def pixel_box(box, edges_x, edges_y, height):
    x0, y0, x1, y1 = box
    if x0 >= edges_x[-1] or x1 <= edges_x[0] or y0 >= edges_y[-1] or y1 <= edges_y[0]:
        return None
    left, right = np.interp([x0, x1], edges_x, np.arange(len(edges_x)) * PIXELS).round().astype(int)
    bottom, top = height - np.interp([y0, y1], edges_y, np.arange(len(edges_y)) * PIXELS).round().astype(int)
    return left, right, top, bottom


def panel(values, edges_x, edges_y, macros, spares):
    image = np.repeat(np.repeat(colour(values), PIXELS, axis=0), PIXELS, axis=1)[::-1]
    height, width = image.shape[:2]
    for box in macros.values():
        found = pixel_box(box, edges_x, edges_y, height)
        if found is None:
            continue
        left, right, top, bottom = found
        image[max(top, 0):bottom, [max(left, 0), min(right, width - 1)]] = OUTLINE
        image[[max(top, 0), min(bottom, height - 1)], max(left, 0):right] = OUTLINE

    # Islands are drawn at least three pixels wide, so that they show
    for box in spares.values():
        found = pixel_box(box, edges_x, edges_y, height)
        if found is None:
            continue
        left, right, top, bottom = found
        middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
        left, right = min(left, middle_x - 1), max(right, middle_x + 2)
        top, bottom = min(top, middle_y - 1), max(bottom, middle_y + 2)
        image[max(top, 0):min(bottom, height), max(left, 0):min(right, width)] = SPARE
    return image


def write_png(path, image, comment):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the global-route usage of a region.")
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="region in um, by default the survivor column and 150 um round it")
    arguments = parser.parse_args()

    macros, spares, layers, rows, gcell = read_csv(arguments.csv)
    if arguments.region:
        region = arguments.region
    else:
        column = [box for name, box in macros.items() if name.startswith("u_surv")]
        if not column:
            fail(f"no survivor macros in {arguments.csv}")
        region = [min(box[0] for box in column) - MARGIN, min(box[1] for box in column) - MARGIN,
                  max(box[2] for box in column) + MARGIN, max(box[3] for box in column) + MARGIN]
    usage, edges_x, edges_y = usage_grids(layers, rows, region)

    # Panels side by side, legend below
    panels = [panel(values, edges_x, edges_y, macros, spares) for values in usage]
    height, width = panels[0].shape[:2]
    image = np.zeros((height + 110, 2 * width + 30, 3), np.uint8)
    image[30:30 + height, 10:10 + width] = panels[0]
    image[30:30 + height, 20 + width:20 + 2 * width] = panels[1]
    text(image, 10, 10, "Horizontal, Metal3 and Metal5")
    text(image, 20 + width, 10, "Vertical, Metal2 and Metal4")
    bar = np.linspace(0.0, 1.0, 300)[None, :].repeat(16, axis=0)
    top = height + 45
    image[top:top + 16, 10:310] = colour(bar)
    image[top:top + 16, 350:390] = OVERFLOW
    image[top:top + 16, 420:460] = NO_CAPACITY
    for fraction, label in ((0.0, "0"), (0.5, "50"), (0.8, "80"), (0.9, "90"), (1.0, "100%")):
        text(image, 10 + int(fraction * 290), top + 22, label)
    text(image, 350, top + 22, ">100%")
    text(image, 420, top + 22, "none")
    text(image, 480, top + 4, "grey: no capacity, white: macro outlines, cyan: spare islands")
    text(image, 10, top + 44, f"demand / capacity per gcell of {gcell:.1f} um, x {edges_x[0]:.0f} to "
         f"{edges_x[-1]:.0f}, y {edges_y[0]:.0f} to {edges_y[-1]:.0f} um")

    write_png(arguments.png, image, f"Generated by flow/congestion_map.py from {arguments.csv}")
    for name, index in DIRECTIONS.items():
        values = usage[index][~np.isnan(usage[index])]
        finite = values[np.isfinite(values)]
        print(f"congestion_map.py: {name} usage up to {100 * finite.max(initial=0.0):.0f}%, "
              f"{int((values > 1.0).sum())} gcells over 100%, {int((values >= 0.9).sum())} at 90% or more")
    print(f"congestion_map.py: wrote {arguments.png}, {usage.shape[2]} x {usage.shape[1]} gcells")


if __name__ == "__main__":
    main()
