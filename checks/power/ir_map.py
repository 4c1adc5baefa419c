#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

WIDTH = 900
MARGIN = 20
TITLE_BAND = 34
SCALE_BAND = 44
TILE = 4

# viridis, sampled
RAMP = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

# cells without logic, which the drop figure leaves out as the sign-off does
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")

GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    " ": "..... ..... ..... ..... ..... ..... .....",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# ####. #.... #....",
    "q": "..... ..... .#### #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
}


class Failure(Exception):
    pass


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray([255]) * (width * height * 3)

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour, fill=False):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if fill or x in (x0, x1) or y in (y0, y1):
                    self.dot(x, y, colour)

    def text(self, x, y, words, size=2):
        for character in words:
            if character not in GLYPHS:
                raise Failure(f"no glyph for {character!r} in the map title")
            for row, bits in enumerate(GLYPHS[character].split()):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.box(x + column * size, y + row * size, x + column * size + size - 1,
                                 y + row * size + size - 1, (0, 0, 0), fill=True)
            x += 6 * size

    def save(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + self.pixels[row * stride:(row + 1) * stride] for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def colour_of(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    part = position - index
    return tuple(round(low + (high - low) * part) for low, high in zip(RAMP[index], RAMP[index + 1]))


def read_def(path, block_sizes):
    """Die box, supply nets with their use, instance masters and outlines of hardened blocks, in um."""
    if not path.is_file():
        raise Failure(f"{path}: missing")
    units, die, masters, blocks, supplies = None, None, {}, [], {}
    section, net = None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1].replace("\\", ""), words[2]
                masters[name] = master
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if master in block_sizes and placed:
                    width, height = block_sizes[master]
                    if placed.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    blocks.append((float(placed.group(1)), float(placed.group(2)), width, height))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    supplies[net] = None
                use = re.search(r"\+ USE (POWER|GROUND)", line)
                if net and use:
                    supplies[net] = use.group(1)
    if units is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    die = tuple(value / units for value in die)
    blocks = [(x / units, y / units, x / units + width, y / units + height) for x, y, width, height in blocks]
    supplies = {net: use for net, use in supplies.items() if use}
    if not supplies:
        raise Failure(f"{path}: no supply net in SPECIALNETS")
    return die, supplies, masters, blocks


def read_block_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"{path}: missing")
        text = path.read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
        if not sizes:
            raise Failure(f"{path}: no MACRO with a SIZE")
    return sizes


def read_voltages(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    with open(path, "rb") as stream:
        size = stream.seek(0, 2)
        if size:
            stream.seek(-1, 2)
        if size == 0 or stream.read(1) != b"\n":
            raise Failure(f"{path}: empty or cut off in its last row")
    needed = ["Instance", "X location", "Y location", "Voltage"]
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or any(name not in header for name in needed):
            raise Failure(f"{path}: header {header} lacks one of {needed}")
        columns = [header.index(name) for name in needed]
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise Failure(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
            try:
                instance = row[columns[0]].replace("\\", "")
                x, y, volts = (float(row[column]) for column in columns[1:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsable row {row}")
            rows.append((instance, x, y, volts))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_bumps(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise Failure(f"{path}: no power.sources ({error})")
    return {net: [(float(x), float(y)) for _, x, y in points] for net, points in sources.items()}


def draw(path, level, net, die, blocks, points, worst, percent, bumps):
    die_x0, die_y0, die_x1, die_y1 = die
    scale = (WIDTH - 2 * MARGIN) / (die_x1 - die_x0)
    map_height = round((die_y1 - die_y0) * scale)
    canvas = Canvas(WIDTH, TITLE_BAND + map_height + SCALE_BAND)

    def pixel(x, y):
        return MARGIN + int((x - die_x0) * scale), TITLE_BAND + int((die_y1 - y) * scale)

    # worst drop in each tile of a few pixels, since rows of cells are about a pixel apart
    canvas.box(MARGIN, TITLE_BAND, WIDTH - MARGIN, TITLE_BAND + map_height, (225, 225, 225), fill=True)
    tiles = {}
    for drop, x, y in points:
        column, row = pixel(x, y)
        key = ((column - MARGIN) // TILE, (row - TITLE_BAND) // TILE)
        tiles[key] = max(tiles.get(key, 0.0), drop)
    for (column, row), drop in tiles.items():
        left, top = MARGIN + column * TILE, TITLE_BAND + row * TILE
        canvas.box(left, top, left + TILE - 1, top + TILE - 1, colour_of(drop / worst if worst > 0 else 0.0), fill=True)

    # outlines and feed points
    canvas.box(*pixel(die_x0, die_y1), *pixel(die_x1, die_y0), (0, 0, 0))
    for x0, y0, x1, y1 in blocks:
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        canvas.box(left, top, right, bottom, (200, 0, 0))
        canvas.box(left + 1, top + 1, right - 1, bottom - 1, (200, 0, 0))
    for x, y in bumps:
        left, top = pixel(x, y)
        canvas.box(left - 1, top - 1, left + 1, top + 1, (255, 255, 255), fill=True)
        canvas.dot(left, top, (0, 0, 0))

    canvas.text(MARGIN, 8, f"{level} {net} worst {worst * 1e3:.2f} mV ({percent:.3f} %)")

    # colour scale from no drop to the worst
    bar_top = TITLE_BAND + map_height + 10
    for offset in range(300):
        canvas.box(MARGIN + offset, bar_top, MARGIN + offset, bar_top + 11, colour_of(offset / 299), fill=True)
    canvas.text(MARGIN + 310, bar_top - 1, f"0 - {worst * 1e3:.2f} mV")
    canvas.save(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LEVEL=FOLDER of a sign-off run with power and ir")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--block", type=Path, action="append", default=[], help="LEF of a hardened block to outline")
    parser.add_argument("--bumps", action="append", default=[], help="LEVEL=FILE of power.sources to mark")
    arguments = parser.parse_args()

    results = []
    try:
        block_sizes = read_block_sizes(arguments.block)
        bump_files = dict(entry.split("=", 1) for entry in arguments.bumps)
        arguments.out.mkdir(parents=True, exist_ok=True)
        for entry in arguments.runs:
            level, folder = entry.split("=", 1)
            folder = Path(folder)
            die, supplies, masters, blocks = read_def(folder / "layout" / "final.def", block_sizes)
            bumps = read_bumps(Path(bump_files[level])) if level in bump_files else {}
            figures = []
            for net, use in sorted(supplies.items()):
                rows = read_voltages(folder / "ir" / f"{net}.voltage.csv")
                points = [((arguments.volts - volts) if use == "POWER" else volts, x, y) for _, x, y, volts in rows]
                logic = [drop for (instance, *_), (drop, *_) in zip(rows, points)
                         if instance in masters and not PHYSICAL_ONLY.match(masters[instance])]
                if not logic:
                    raise Failure(f"{folder}/ir/{net}.voltage.csv: no logic cell or macro among {len(rows)} rows")
                worst = max(logic)
                percent = 100 * worst / arguments.volts
                draw(arguments.out / f"{level}_{net}_ir.png", level, net, die, blocks, points, worst, percent,
                     bumps.get(net, []))
                figures.append(f"{net} {worst * 1e3:.2f} mV {percent:.3f}%")
            results.append(f"{level} " + ", ".join(figures))
    except (Failure, ValueError, KeyError) as error:
        print(f"ir-maps: FAIL {error}")
        sys.exit(1)
    print(f"ir-maps: {'; '.join(results)} of {arguments.volts:g} V, maps in {arguments.out}")


if __name__ == "__main__":
    main()
