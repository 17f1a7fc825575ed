#!/usr/bin/env python3
"""Static IR drop map of the block."""

import argparse
import csv
import math
import os
import struct
import sys
import zlib

import numpy as np

COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# Label glyphs, 5 x 7, one string of five bits a row
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01111 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
}
GLYPH_SCALE = 2
CHARACTER_WIDTH = 6 * GLYPH_SCALE
TEXT_HEIGHT = 7 * GLYPH_SCALE

# Colour scale from no drop (dark blue) to the worst drop (red)
STOPS = np.array([[0.0, 20, 30, 120], [0.25, 30, 120, 220], [0.5, 40, 190, 120], [0.75, 240, 210, 40],
                  [1.0, 220, 40, 30]])
EMPTY = (200, 200, 200)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)


def fail(message):
    print(f"ir_map: FAIL: {message}")
    sys.exit(1)


def read_voltages(path):
    """Points (x, y, volts) of one voltage file of the power grid analysis."""
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            fields = reader.fieldnames or []
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    except (csv.Error, UnicodeDecodeError) as error:
        fail(f"{path} is not CSV ({error})")
    if not fields:
        fail(f"{path} is empty")
    missing = [column for column in COLUMNS if column not in fields]
    if missing:
        fail(f"{path} lacks the column(s) {', '.join(missing)}")
    if not rows:
        fail(f"{path} holds no rows")
    points = []
    for number, row in enumerate(rows, 2):
        try:
            point = [float(row[column]) for column in COLUMNS[1:]]
        except (TypeError, ValueError):
            fail(f"{path} line {number} has a value that is not a number")
        if not all(math.isfinite(value) for value in point):
            fail(f"{path} line {number} has a value that is not finite")
        points.append(point)
    return np.array(points)


def colour(values):
    """RGB of values from 0 to 1."""
    return np.stack([np.interp(values, STOPS[:, 0], STOPS[:, channel]) for channel in (1, 2, 3)], axis=-1)


def draw_text(image, text, left, top):
    for character in text:
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * GLYPH_SCALE
                    x = left + column * GLYPH_SCALE
                    image[y:y + GLYPH_SCALE, x:x + GLYPH_SCALE] = INK
        left += CHARACTER_WIDTH


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    try:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            stream.write(chunk(b"IEND", b""))
    except OSError as error:
        fail(f"cannot write {path} ({error.strerror})")


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of VDD and VSS over the die as a PNG.")
    parser.add_argument("--vdd", default="build/signoff/rstore/ir/VDD.voltage.csv")
    parser.add_argument("--vss", default="build/signoff/rstore/ir/VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD in volts (0.7 at the typical corner)")
    parser.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="die in um; default: the extent of the points")
    parser.add_argument("--bin-um", type=float, default=2.0, help="size of one map cell in um")
    parser.add_argument("--out", default="build/power/ir_map.png")
    args = parser.parse_args()

    # Read both rails
    # A VDD point above the supply means that --supply is wrong, so it stops the map.
    nets = {}
    for net, path, reference in (("VDD", args.vdd, args.supply), ("VSS", args.vss, 0.0)):
        points = read_voltages(path)
        if net == "VDD" and points[:, 2].max() > args.supply + 1e-6:
            fail(f"{path} has a voltage of {points[:, 2].max():g} V, above the supply of {args.supply:g} V")
        drop = np.abs(points[:, 2] - reference)
        nets[net] = (points, drop)
        worst = int(np.argmax(drop))
        print(f"ir_map: {net} {len(points)} points from {path}")
        print(f"ir_map: {net} worst drop {1e3 * drop[worst]:.3f} mV ({100 * drop[worst] / args.supply:.3f}% of "
              f"{args.supply:g} V) at ({points[worst, 0]:g}, {points[worst, 1]:g}) um")

    # Bin the drop over the die
    if args.die:
        x0, y0, x1, y1 = args.die
    else:
        every = np.concatenate([points[:, :2] for points, _ in nets.values()])
        x0, y0 = every.min(axis=0)
        x1, y1 = every.max(axis=0)
    if not (x1 > x0 and y1 > y0 and args.bin_um > 0):
        fail("the die or the bin size is empty")
    columns = max(1, math.ceil((x1 - x0) / args.bin_um))
    rows = max(1, math.ceil((y1 - y0) / args.bin_um))
    worst_all = max(float(drop.max()) for _, drop in nets.values())
    scale_mv = 1e3 * worst_all if worst_all > 0 else 1.0
    print(f"ir_map: die ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um in {columns} x {rows} cells")

    # Lay out the panels, the length bar and the colour scale
    zoom = max(1, min(4, 1200 // columns))
    margin = 10
    title_height = TEXT_HEIGHT + 10
    panel_width = columns * zoom
    panel_height = rows * zoom
    titles = {net: f"{net} worst {1e3 * drop.max():.2f} mV {100 * drop.max() / args.supply:.2f}%"
              for net, (_, drop) in nets.items()}
    length_um = 10 ** math.floor(math.log10(max(args.bin_um, 0.25 * (x1 - x0))))
    length_label = f"{length_um:g} um"
    left_width = max(panel_width, max(len(title) for title in titles.values()) * CHARACTER_WIDTH,
                     len(length_label) * CHARACTER_WIDTH + int(length_um / args.bin_um * zoom) + 10)
    bar_left = margin + left_width + 20
    label_width = len(f"{scale_mv:.2f} mV") * CHARACTER_WIDTH
    width = bar_left + 30 + label_width + margin
    panels_bottom = margin + 2 * (title_height + panel_height + margin)
    height = panels_bottom + TEXT_HEIGHT + margin
    image = np.full((height, width, 3), BACKGROUND, dtype=np.float64)

    # Draw each rail
    # A map cell shows its worst point, and cells without a point (macros, channels) stay grey.
    top = margin
    for net, (points, drop) in nets.items():
        cells = np.full((rows, columns), -1.0)
        column = np.clip(((points[:, 0] - x0) / args.bin_um).astype(int), 0, columns - 1)
        row = np.clip(((y1 - points[:, 1]) / args.bin_um).astype(int), 0, rows - 1)
        np.maximum.at(cells, (row, column), drop)
        picture = np.where((cells >= 0)[..., None], colour(np.clip(cells, 0, None) / (scale_mv / 1e3)), EMPTY)
        picture = picture.repeat(zoom, axis=0).repeat(zoom, axis=1)
        draw_text(image, titles[net], margin, top)
        image[top + title_height:top + title_height + panel_height, margin:margin + panel_width] = picture
        top += title_height + panel_height + margin

    # Draw the length bar
    length_pixels = max(1, int(round(length_um / args.bin_um * zoom)))
    y = panels_bottom + TEXT_HEIGHT // 2
    image[y - 1:y + 1, margin:margin + length_pixels] = INK
    draw_text(image, length_label, margin + length_pixels + 10, panels_bottom)

    # Draw the colour scale
    bar_top = margin + title_height
    bar_bottom = panels_bottom - margin
    shades = np.linspace(1.0, 0.0, bar_bottom - bar_top)
    image[bar_top:bar_bottom, bar_left:bar_left + 20] = colour(shades)[:, None, :]
    for tick in np.linspace(0.0, 1.0, 5):
        y = int(round(bar_bottom - 1 - tick * (bar_bottom - bar_top - 1)))
        image[y, bar_left + 20:bar_left + 26] = INK
        draw_text(image, f"{tick * scale_mv:.2f} mV", bar_left + 30, y - TEXT_HEIGHT // 2)

    write_png(args.out, image)
    print(f"ir_map: wrote {args.out} ({width} x {height} pixels, {args.bin_um:g} um a cell)")


if __name__ == "__main__":
    main()
