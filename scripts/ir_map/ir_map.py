#!/usr/bin/env python3
import csv
import json
import math
import re
import struct
import sys
import zlib

USAGE = "usage: ir_map.py RUN_DIR NET OUTPUT.png, where RUN_DIR is the --out folder of a signoff run with power and ir"

BINS_LONG_SIDE = 240
BIN_PIXELS = 3
HOLE_PASSES = 2
MAX_BYTES = 300 * 1024

BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
NO_PIN = (200, 200, 200)
MARK = (230, 0, 0)

# viridis, sampled at every eighth of the range
COLOURS = [(68, 1, 84), (72, 36, 117), (59, 82, 139), (44, 114, 142), (33, 145, 140),
           (40, 174, 128), (94, 201, 98), (170, 220, 50), (253, 231, 37)]

# 5 x 7 glyphs for ASCII 32 to 126, five columns each, bit 0 at the top
GLYPHS = (
    "0000000000 00005f0000 0007000700 147f147f14 242a7f2a12 2313086462 3649552250 0005030000 "
    "001c224100 0041221c00 082a1c2a08 08083e0808 0050300000 0808080808 0060600000 2010080402 "
    "3e5149453e 00427f4000 4261514946 2141454b31 1814127f10 2745454539 3c4a494930 0171090503 "
    "3649494936 064949291e 0036360000 0056360000 0814224100 1414141414 0041221408 0201510906 "
    "3249794121 7e1111117e 7f49494936 3e41414122 7f4141221c 7f49494941 7f09090101 3e41415132 "
    "7f0808087f 00417f4100 2040413f01 7f08142241 7f40404040 7f0204027f 7f0408107f 3e4141413e "
    "7f09090906 3e4151215e 7f09192946 4649494931 01017f0101 3f4040403f 1f2040201f 7f2018207f "
    "6314081463 0304780403 6151494543 007f414100 0204081020 0041417f00 0402010204 4040404040 "
    "0001020400 2054545478 7f48444438 3844444420 384444487f 3854545418 087e090102 081454543c "
    "7f08040478 00447d4000 2040443d00 007f102844 00417f4000 7c04180478 7c08040478 3844444438 "
    "7c14141408 081414187c 7c08040408 4854545420 043f444020 3c4040207c 1c2040201c 3c4030403c "
    "4428102844 0c5050503c 4464544c44 0008364100 00007f0000 0041360800 0201020402"
).split()

FONT_SCALE = 2
CHAR_WIDTH = 6 * FONT_SCALE
LINE_HEIGHT = 10 * FONT_SCALE

DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")
POWER_TEXT = re.compile(r"^([0-9.]+) mW on the run (.+), mode (\S+), corner (\S+)$")
SUPPLY_TEXT = re.compile(r"^Supply voltage\s*:\s*([-+0-9.eE]+) V\s*$")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class MapError(Exception):
    pass


def read_report(run_dir, net):
    path = f"{run_dir}/report.json"
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise MapError(f"cannot read {path}: {error}")
    try:
        ir_items = report["checks"]["ir"]["items"]
        power_items = report["checks"]["power"]["items"]
    except (KeyError, TypeError) as error:
        raise MapError(f"{path} has no power and ir checks ({error})")

    drop = [item for item in ir_items if item.get("name") == f"drop/{net}"]
    if len(drop) != 1:
        raise MapError(f"{path} has no item drop/{net}")
    match = DROP_TEXT.match(drop[0].get("text", ""))
    if not match:
        raise MapError(f"cannot read the drop of {net} in {path}: {drop[0].get('text')!r}")
    total = [item for item in power_items if item.get("name") == "total"]
    power = POWER_TEXT.match(total[0].get("text", "")) if len(total) == 1 else None
    if not power:
        raise MapError(f"cannot read the power of the run in {path}")

    return {
        "name": report.get("name", "?"),
        "die": read_die(run_dir, report.get("figures", {})),
        "status": drop[0].get("status", "?"),
        "reported_pct": float(match.group(1)),
        "limit_pct": float(match.group(2)),
        "reported_mv": float(match.group(3)),
        "power_mw": float(power.group(1)),
        "workload": power.group(2),
        "mode": power.group(3),
        "corner": power.group(4),
    }


def read_die(run_dir, figures):
    # a run with placement gives the die size; without it the run's own DEF has the outline
    if "die_width_um" in figures and "die_height_um" in figures:
        try:
            die = (0.0, 0.0, float(figures["die_width_um"]), float(figures["die_height_um"]))
        except (KeyError, TypeError, ValueError) as error:
            raise MapError(f"cannot read the die size in the report of {run_dir}: {error}")
    else:
        path = f"{run_dir}/layout/final.def"
        units = None
        corners = None
        try:
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = float(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        numbers = [float(word) for word in words if re.fullmatch(r"-?[0-9.]+", word)]
                        corners = list(zip(numbers[0::2], numbers[1::2]))
                    elif words[:1] == ["COMPONENTS"]:
                        break
        except (OSError, ValueError) as error:
            raise MapError(f"the report has no die size and {path} cannot be read: {error}")
        if not units or not corners or len(corners) < 2:
            raise MapError(f"the report has no die size and {path} has no DIEAREA")
        xs = [x / units for x, _ in corners]
        ys = [y / units for _, y in corners]
        die = (min(xs), min(ys), max(xs), max(ys))
    if die[2] <= die[0] or die[3] <= die[1]:
        raise MapError(f"the die of {run_dir} is empty: {die}")
    return die


def read_nominal(run_dir, net):
    path = f"{run_dir}/ir/{net}.log"
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    values = [SUPPLY_TEXT.match(line) for line in lines]
    values = [float(match.group(1)) for match in values if match]
    if len(values) != 1 or values[0] < 0:
        raise MapError(f"{path} does not state one supply voltage")
    return values[0]


def read_voltages(run_dir, net, die):
    path = f"{run_dir}/ir/{net}.voltage.csv"
    points = []
    try:
        with open(path, newline="") as file:
            rows = csv.reader(file)
            header = next(rows, None)
            if header != HEADER:
                raise MapError(f"{path} does not start with the header {','.join(HEADER)}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(HEADER):
                    raise MapError(f"{path} line {number} has {len(row)} fields")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    raise MapError(f"{path} line {number} is not numeric: {','.join(row)}")
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise MapError(f"{path} line {number} is not finite: {','.join(row)}")
                if row[1] != net:
                    raise MapError(f"{path} line {number} is a pin of {row[1]}, not {net}")
                if not (die[0] - 0.01 <= x <= die[2] + 0.01 and die[1] - 0.01 <= y <= die[3] + 0.01):
                    raise MapError(f"{path} line {number} lies outside the die: ({x}, {y})")
                points.append((row[0].replace("\\", ""), x, y, volts))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    except csv.Error as error:
        raise MapError(f"{path} is not a csv file: {error}")
    if not points:
        raise MapError(f"{path} has no pins")
    return points


def drops_mv(points, nominal, supply):
    # a ground's drop is its rise above its nominal 0 V
    drops = []
    for name, x, y, volts in points:
        drop = (volts - nominal if nominal == 0 else nominal - volts) * 1000.0
        if drop < -0.01 or drop > supply * 1000.0:
            raise MapError(f"pin {name} at ({x}, {y}) has {volts} V, outside the range of this net")
        drops.append((name, x, y, max(drop, 0.0)))
    return drops


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(position), len(COLOURS) - 2)
    part = position - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(round(low[k] + (high[k] - low[k]) * part) for k in range(3))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height)):
            left, right = max(x0, 0), min(x1, self.width)
            if right > left:
                self.pixels[y][3 * left:3 * right] = bytes(rgb) * (right - left)

    def frame(self, x0, y0, x1, y1, rgb):
        self.box(x0, y0, x1, y0 + 1, rgb)
        self.box(x0, y1 - 1, x1, y1, rgb)
        self.box(x0, y0, x0 + 1, y1, rgb)
        self.box(x1 - 1, y0, x1, y1, rgb)

    def text(self, x, y, string, rgb=INK):
        for character in string:
            code = ord(character) - 32
            glyph = GLYPHS[code] if 0 <= code < len(GLYPHS) else GLYPHS[31]
            for column in range(5):
                bits = int(glyph[2 * column:2 * column + 2], 16)
                for row in range(7):
                    if bits >> row & 1:
                        self.box(x + column * FONT_SCALE, y + row * FONT_SCALE,
                                 x + (column + 1) * FONT_SCALE, y + (row + 1) * FONT_SCALE, rgb)
            x += CHAR_WIDTH

    def ring(self, cx, cy, radius, rgb):
        for angle in range(360):
            for r in (radius - 1, radius, radius + 1):
                self.dot(round(cx + r * math.cos(math.radians(angle))),
                         round(cy + r * math.sin(math.radians(angle))), rgb)

    def png(self, source):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        comment = f"Comment\x00generated by scripts/ir_map/ir_map.py from {source}".encode()
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", comment)
                + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def bin_drops(drops, die):
    width, height = die[2] - die[0], die[3] - die[1]
    size = max(width, height) / BINS_LONG_SIDE
    columns = max(1, math.ceil(width / size))
    rows = max(1, math.ceil(height / size))
    grid = [[None] * columns for _ in range(rows)]
    for _, x, y, drop in drops:
        column = min(max(int((x - die[0]) / size), 0), columns - 1)
        row = min(max(int((y - die[1]) / size), 0), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # small holes between rails take the worst of their neighbours; larger ones stay grey
    for _ in range(HOLE_PASSES):
        filled = [line[:] for line in grid]
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is None:
                    around = [grid[r][c]
                              for r in range(max(row - 1, 0), min(row + 2, rows))
                              for c in range(max(column - 1, 0), min(column + 2, columns))
                              if grid[r][c] is not None]
                    if len(around) >= 2:
                        filled[row][column] = max(around)
        grid = filled
    return grid, size


def tick_text(value, step):
    digits = 3 if step < 0.1 else 2
    return f"{value:.{digits}f}"


def render(run, net, drops):
    die = run["die"]
    grid, size = bin_drops(drops, die)
    rows, columns = len(grid), len(grid[0])
    worst = max(drops, key=lambda point: point[3])
    top_mv = worst[3] if worst[3] > 0 else 1e-3

    lines = [
        f"{run['name']}: static drop on {net}, {run['status']}",
        f"mode {run['mode']}, {run['power_mw']:g} mW on {run['workload']}, corner {run['corner']}",
        f"worst {worst[3]:.2f} mV, {run['reported_pct']:g}% of the supply (limit {run['limit_pct']:g}%)",
        f"at {worst[0]} ({worst[1]:.2f}, {worst[2]:.2f}) um",
    ]
    footer = (f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, {len(drops)} pins in "
              f"{size:.2f} um bins, grey: no pin")

    margin = 16
    map_width = columns * BIN_PIXELS
    map_height = rows * BIN_PIXELS
    map_x = margin
    map_y = margin + len(lines) * LINE_HEIGHT + 8
    bar_x = map_x + map_width + 24
    bar_width = 22
    labels_x = bar_x + bar_width + 8
    text_width = max(len(line) for line in lines + [footer]) * CHAR_WIDTH
    width = max(labels_x + 10 * CHAR_WIDTH, margin + text_width) + margin
    height = map_y + map_height + 8 + LINE_HEIGHT + margin
    canvas = Canvas(width, height)

    for index, line in enumerate(lines):
        canvas.text(margin, margin + index * LINE_HEIGHT, line)

    # map, north up
    for row in range(rows):
        y = map_y + (rows - 1 - row) * BIN_PIXELS
        for column in range(columns):
            value = grid[row][column]
            rgb = NO_PIN if value is None else colour(value / top_mv)
            x = map_x + column * BIN_PIXELS
            canvas.box(x, y, x + BIN_PIXELS, y + BIN_PIXELS, rgb)

    # A macro or hardened block is one pin in the file, alone in its grey outline, so it
    # is drawn as a larger square to keep its colour readable.
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            if value is None or any(grid[r][c] is not None
                                    for r in range(max(row - 2, 0), min(row + 3, rows))
                                    for c in range(max(column - 2, 0), min(column + 3, columns))
                                    if (r, c) != (row, column)):
                continue
            x = map_x + column * BIN_PIXELS + BIN_PIXELS // 2
            y = map_y + (rows - 1 - row) * BIN_PIXELS + BIN_PIXELS // 2
            canvas.box(x - 7, y - 7, x + 8, y + 8, INK)
            canvas.box(x - 6, y - 6, x + 7, y + 7, colour(value / top_mv))
    canvas.frame(map_x - 1, map_y - 1, map_x + map_width + 1, map_y + map_height + 1, INK)

    # worst pin
    cx = map_x + round((worst[1] - die[0]) / size * BIN_PIXELS)
    cy = map_y + map_height - round((worst[2] - die[1]) / size * BIN_PIXELS)
    canvas.ring(cx, cy, 9, (255, 255, 255))
    canvas.ring(cx, cy, 7, MARK)
    canvas.box(cx - 1, cy - 1, cx + 2, cy + 2, MARK)

    # scale in mV
    for offset in range(map_height):
        canvas.box(bar_x, map_y + offset, bar_x + bar_width, map_y + offset + 1,
                   colour(1.0 - offset / max(map_height - 1, 1)))
    canvas.frame(bar_x - 1, map_y - 1, bar_x + bar_width + 1, map_y + map_height + 1, INK)
    ticks = 5
    for tick in range(ticks):
        value = top_mv * tick / (ticks - 1)
        y = map_y + map_height - 1 - round((map_height - 1) * tick / (ticks - 1))
        canvas.box(bar_x + bar_width, y, bar_x + bar_width + 5, y + 1, INK)
        canvas.text(labels_x, min(max(y - 7, map_y), map_y + map_height - 14),
                    tick_text(value, top_mv / (ticks - 1)) + " mV")

    canvas.text(margin, map_y + map_height + 8, footer)
    return canvas, worst


def main(arguments):
    if len(arguments) != 3:
        print(USAGE, file=sys.stderr)
        return 2
    run_dir, net, output = arguments
    try:
        run = read_report(run_dir, net)
        nominal = read_nominal(run_dir, net)
        points = read_voltages(run_dir, net, run["die"])
        if run["reported_pct"] <= 0:
            raise MapError(f"the report gives no drop on {net} to compare with")
        supply = run["reported_mv"] / run["reported_pct"] * 100.0 / 1000.0
        drops = drops_mv(points, nominal, supply)
        canvas, worst = render(run, net, drops)

        # the map must show the drop that signoff judged, which the report gives to 3 digits
        reported = run["reported_mv"]
        digits = 10 ** (math.floor(math.log10(reported)) - 2) if reported > 0 else 0.001
        if abs(worst[3] - reported) > 0.5 * digits + 0.001:
            raise MapError(f"worst drop {worst[3]:.3f} mV in the csv, {run['reported_mv']} mV in the report")

        data = canvas.png(f"{run_dir}/ir/{net}.voltage.csv")
        if len(data) > MAX_BYTES:
            raise MapError(f"the picture takes {len(data)} bytes, more than {MAX_BYTES}")
        try:
            with open(output, "wb") as file:
                file.write(data)
        except OSError as error:
            raise MapError(f"cannot write {output}: {error}")
    except MapError as error:
        print(f"IR MAP FAIL {run_dir} {net}: {error}")
        return 1
    print(f"IR MAP DONE {run_dir} {net}: worst {worst[3]:.2f} mV ({run['reported_pct']:g}%) at {worst[0]}, "
          f"{output}, {len(data)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
