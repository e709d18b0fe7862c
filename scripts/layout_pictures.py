#!/usr/bin/env python3
import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SUPPLY_V = 0.70
RAILS = ("VDD", "VSS")
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
BUMP_PAD = 16.0
TILE_MASTER = "tre_tile"
TITLE_HEIGHT = 30
TILE_NAME = re.compile(r"^g_tile\\?\[(\d+)\\?\]")

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
TILE_FILL = (236, 236, 236)
TILE_FRAME = (90, 90, 90)
NET_COLOURS = {"VDD": (214, 39, 40), "VSS": (31, 60, 170)}

# cell classes, first match wins: (label, colour, name pattern, master pattern)
CLOCK_NAMES = r"^(clkbuf|clkload|delaybuf|clk_|cts)"
BUFFER_NAMES = r"^(hold|wire|input|output|load_slew|rebuffer|split|trunk_|scan_enable_)"
NEUTRAL_CLASSES = [
    ("taps", (170, 170, 170), r"^(TAP|PHY)_", r"^TAPCELL"),
    ("clock tree", (40, 40, 40), CLOCK_NAMES, r"^ICG"),
    ("scan and repair buffers", (125, 125, 125), BUFFER_NAMES, None),
]
TILE_CLASSES = [
    ("transpose and capture port", (78, 168, 222), r"^(transpose|capture_port)\.", None),
    ("queue and decode", (89, 161, 79), r"^(queue\.|decode\.|port_data|port_valid)", None),
    ("window", (242, 142, 43), r"^window\.", None),
    ("crossbar", (237, 201, 72), r"^crossbar\.", None),
    ("LUT units", (176, 96, 190), r"^gen_lut", None),
    ("egress", (255, 140, 160), r"^egress\.", None),
    ("tile top", (156, 117, 95), r"", None),
]
CLUSTER_CLASSES = [
    ("instruction ingress", (89, 161, 79), r"^u_ingress\.", None),
    ("status", (237, 201, 72), r"^u_status\.", None),
    ("AHB slave", (176, 96, 190), r"^u_ahb_slave\.", None),
    ("core port and reset sync", (255, 140, 160), r"^(u_core_port|u_reset_sync)\.", None),
    ("capture slices", (78, 168, 222), r"^g_port\\?\[\d+\\?\]\.u_capture_slice\.", None),
    ("result slices", (242, 142, 43), r"^g_port\\?\[\d+\\?\]\.u_result_slice\.", None),
    ("top glue", (156, 117, 95), r"", None),
]
PIN_GROUPS = [
    ("instruction pins", (0, 128, 0), r"^instr_"),
    ("capture pins", (0, 110, 200), r"^cap_"),
    ("result pins", (220, 100, 0), r"^res_"),
    ("AHB-Lite pins", (150, 40, 170), r"^h"),
    ("scan pins", (90, 90, 90), r"^scan_"),
    ("configuration and status pins", (0, 150, 150), r"^(cfg_|stat_)"),
    ("clock and reset pins", BLACK, r"^(clk|rst)"),
    ("other pins", (160, 160, 160), r""),
]
FILLER_MASTERS = re.compile(r"^(FILLER|DECAP)")

# drop scale of the IR maps, low to high
DROP_COLOURS = [(48, 18, 59), (70, 134, 251), (27, 229, 181), (164, 252, 60),
                (251, 185, 56), (228, 70, 10), (122, 4, 3)]
DROP_STEPS_MV = (0.05, 0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 50.0)
DROP_BINS = 12

# 5 x 7 glyphs, one hex byte a row, with two more rows for descenders
GLYPHS = {
    ' ': '00000000000000', '.': '00000000000c0c', ',': '00000000000c0c0408',
    ':': '000c0c000c0c00', '-': '0000001f000000', '_': '00000000000000001f',
    '+': '0004041f040400', '/': '00010204081000', '(': '02040808080402',
    ')': '08040202020408', '[': '0e08080808080e', ']': '0e02020202020e',
    '%': '18190204081303', '=': '00001f001f0000', "'": '04040800000000',
    '?': '0e110102040004', '0': '0e11131519110e', '1': '040c040404040e',
    '2': '0e11010204081f', '3': '1f02040201110e', '4': '02060a121f0202',
    '5': '1f101e0101110e', '6': '0608101e11110e', '7': '1f010204080808',
    '8': '0e11110e11110e', '9': '0e11110f01020c', 'A': '0e1111111f1111',
    'B': '1e11111e11111e', 'C': '0e11101010110e', 'D': '1c12111111121c',
    'E': '1f10101e10101f', 'F': '1f10101e101010', 'G': '0e11101711110f',
    'H': '1111111f111111', 'I': '0e04040404040e', 'J': '0702020202120c',
    'K': '11121418141211', 'L': '1010101010101f', 'M': '111b1515111111',
    'N': '11111915131111', 'O': '0e11111111110e', 'P': '1e11111e101010',
    'Q': '0e11111115120d', 'R': '1e11111e141211', 'S': '0f10100e01011e',
    'T': '1f040404040404', 'U': '1111111111110e', 'V': '11111111110a04',
    'W': '1111111515150a', 'X': '11110a040a1111', 'Y': '1111110a040404',
    'Z': '1f01020408101f', 'a': '00000e010f110f', 'b': '1010161911111e',
    'c': '00000e1010110e', 'd': '01010d1311110f', 'e': '00000e111f100e',
    'f': '0609081c080808', 'g': '00000f1111110f010e', 'h': '10101619111111',
    'i': '04000c0404040e', 'j': '02000602020202120c', 'k': '10101214181412',
    'l': '0c04040404040e', 'm': '00001a15151111', 'n': '00001619111111',
    'o': '00000e1111110e', 'p': '00001e1111111e1010', 'q': '00000f1111110f0101',
    'r': '00001619101010', 's': '00000e100e011e', 't': '08081c08080906',
    'u': '0000111111130d', 'v': '00001111110a04', 'w': '0000111115150a',
    'x': '0000110a040a11', 'y': '0000111111110f010e', 'z': '00001f0204081f',
}
GLYPH_WIDTH = 5


class PictureError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def readable(path, what):
    path = Path(path)
    if not path.is_file():
        raise PictureError(f"{what} {path} not found")
    try:
        with path.open("rb") as handle:
            handle.read(1)
    except OSError as error:
        raise PictureError(f"{what} {path} not readable: {error}")
    return path


# lef and def

def read_sizes(lef_paths):
    sizes = {}
    for lef in lef_paths:
        macro = None
        found = 0
        for line in readable(lef, "LEF").open(errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise PictureError(f"{lef}: SIZE of {macro} not read: {line.strip()}")
                macro = None
                found += 1
        if not found:
            raise PictureError(f"{lef}: no MACRO with a SIZE")
    return sizes


def statements(lines):
    words = []
    for line in lines:
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []


class Layout:
    def __init__(self, path):
        self.path = readable(path, "DEF")
        self.design = None
        self.units = None
        self.die = None
        self.components = []
        self.pins = []
        self.straps = []
        try:
            with self.path.open() as handle:
                self.read(handle)
        except (ValueError, IndexError) as error:
            raise PictureError(f"{self.path}: not read as DEF, {error}")
        if self.units is None or self.die is None:
            raise PictureError(f"{self.path}: no UNITS or DIEAREA, not a DEF")
        if not self.components:
            raise PictureError(f"{self.path}: no COMPONENTS")

    def read(self, handle):
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                self.design = words[1]
            elif words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(float(words[index + 1]) / self.units, float(words[index + 2]) / self.units)
                          for index, word in enumerate(words) if word == "("]
                xs, ys = zip(*points)
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                self.read_components(handle)
            elif words[0] == "PINS":
                self.read_pins(handle)
            elif words[0] == "SPECIALNETS":
                self.read_straps(handle)
            # the signal nets, most of the file, are not drawn
            elif words[0] == "NETS":
                return

    def section(self, handle, name):
        for line in handle:
            if line.split()[:2] == ["END", name]:
                return
            yield line
        raise PictureError(f"{self.path}: ends before END {name}")

    def read_components(self, handle):
        for words in statements(self.section(handle, "COMPONENTS")):
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x = float(words[index + 2]) / self.units
                    y = float(words[index + 3]) / self.units
                    self.components.append((words[1], words[2], x, y, words[index + 5]))
                    break

    def read_pins(self, handle):
        for words in statements(self.section(handle, "PINS")):
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            if "LAYER" not in words:
                continue
            layer = words.index("LAYER")
            corners = [float(word) / self.units for word in words[layer + 3:layer + 10] if re.match(r"^-?\d+$", word)]
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    x = float(words[at + 2]) / self.units
                    y = float(words[at + 3]) / self.units
                    box = (x + corners[0], y + corners[1], x + corners[2], y + corners[3])
                    self.pins.append((words[1], words[layer + 1], box))

    # paths of the special nets with a width, as boxes; vias and rectangles are left out
    def read_straps(self, handle):
        for words in statements(self.section(handle, "SPECIALNETS")):
            net = words[1]
            index = 0
            while index < len(words):
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words) \
                        and re.match(r"^\d+$", words[index + 2]):
                    layer = words[index + 1]
                    width = float(words[index + 2]) / self.units
                    points = []
                    cursor = index + 3
                    while cursor < len(words) and words[cursor] not in ("NEW", ";"):
                        if words[cursor] == "(":
                            x, y = words[cursor + 1], words[cursor + 2]
                            previous = points[-1] if points else (None, None)
                            points.append((previous[0] if x == "*" else float(x) / self.units,
                                           previous[1] if y == "*" else float(y) / self.units))
                            cursor += 4
                        else:
                            cursor += 1
                    if width > 0:
                        for (x0, y0), (x1, y1) in zip(points, points[1:]):
                            half = width / 2
                            if y0 == y1:
                                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                            else:
                                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                            self.straps.append((net, layer, box))
                    index = cursor
                else:
                    index += 1


def placed_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def cell_boxes(layout, sizes, skip=FILLER_MASTERS):
    missing = sorted({master for _, master, *_ in layout.components if master not in sizes})
    if missing:
        raise PictureError(f"{layout.path}: no SIZE for {len(missing)} masters in the LEFs given, "
                           f"such as {', '.join(missing[:5])}")
    return [(name, master, placed_box(x, y, orient, sizes[master]))
            for name, master, x, y, orient in layout.components
            if not (skip and skip.match(master))]


def classify(cells, classes):
    rules = [(re.compile(name) if name is not None else None, re.compile(master) if master else None)
             for _, _, name, master in classes]
    found = []
    for name, master, box in cells:
        for index, (name_rule, master_rule) in enumerate(rules):
            if (master_rule and master_rule.match(master)) or (name_rule and name_rule.match(name)):
                found.append(index)
                break
        else:
            found.append(None)
    return found


# drawing

class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, np.uint8)

    @property
    def width(self):
        return self.pixels.shape[1]

    @property
    def height(self):
        return self.pixels.shape[0]

    def rectangle(self, x0, y0, x1, y1, colour, alpha=1.0):
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        y0, y1 = max(0, int(y0)), min(self.height, int(y1))
        if x1 <= x0 or y1 <= y0:
            return
        area = self.pixels[y0:y1, x0:x1]
        if alpha >= 1.0:
            area[:] = colour
        else:
            area[:] = np.rint(area * (1 - alpha) + np.array(colour) * alpha).astype(np.uint8)

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.rectangle(x0, y0, x1, y0 + width, colour)
        self.rectangle(x0, y1 - width, x1, y1, colour)
        self.rectangle(x0, y0, x0 + width, y1, colour)
        self.rectangle(x1 - width, y0, x1, y1, colour)

    def ring(self, centre_x, centre_y, radius, colour, width=2.0, fill_alpha=0.0):
        x0, x1 = max(0, int(centre_x - radius - 1)), min(self.width, int(centre_x + radius + 2))
        y0, y1 = max(0, int(centre_y - radius - 1)), min(self.height, int(centre_y + radius + 2))
        if x1 <= x0 or y1 <= y0:
            return
        ys, xs = np.mgrid[y0:y1, x0:x1]
        distance = np.hypot(xs + 0.5 - centre_x, ys + 0.5 - centre_y)
        area = self.pixels[y0:y1, x0:x1]
        if fill_alpha > 0:
            inside = distance <= radius
            area[inside] = np.rint(area[inside] * (1 - fill_alpha) + np.array(colour) * fill_alpha)
        area[(distance <= radius) & (distance > radius - width)] = colour

    def text(self, x, y, string, colour=BLACK, scale=2, background=None):
        width = self.text_width(string, scale)
        if background is not None:
            self.rectangle(x - 3, y - 2, x + width + 2, y + 7 * scale + 3, background)
        for character in string:
            rows = GLYPHS.get(character, GLYPHS["?"])
            bits = [int(rows[index:index + 2], 16) for index in range(0, len(rows), 2)]
            for row, value in enumerate(bits):
                for column in range(GLYPH_WIDTH):
                    if value & (1 << (GLYPH_WIDTH - 1 - column)):
                        self.rectangle(x + column * scale, y + row * scale,
                                       x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += (GLYPH_WIDTH + 1) * scale
        return width

    @staticmethod
    def text_width(string, scale=2):
        return len(string) * (GLYPH_WIDTH + 1) * scale - scale

    # indexed colour when the picture has at most 256 colours, which keeps it small
    def save(self, path):
        path = Path(path)
        path.parent.mkdir(parents=True, exist_ok=True)
        height, width, _ = self.pixels.shape
        packed = (self.pixels[:, :, 0].astype(np.uint32) << 16) | (self.pixels[:, :, 1].astype(np.uint32) << 8) \
            | self.pixels[:, :, 2]
        colours, index = np.unique(packed, return_inverse=True)
        if len(colours) <= 256:
            palette = b"".join(struct.pack(">BBB", (c >> 16) & 255, (c >> 8) & 255, c & 255) for c in colours.tolist())
            rows = index.reshape(height, width).astype(np.uint8)
            header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
            extra = [(b"PLTE", palette)]
        else:
            rows = self.pixels.reshape(height, width * 3)
            header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
            extra = []
        raw = np.hstack([np.zeros((height, 1), np.uint8), rows]).tobytes()
        chunks = [(b"IHDR", header)] + extra + [(b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
        with path.open("wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            for tag, data in chunks:
                handle.write(struct.pack(">I", len(data)) + tag + data
                             + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff))


class View:
    def __init__(self, window, left, top, scale):
        self.window = window
        self.left = left
        self.top = top
        self.scale = scale
        self.width = int(round((window[2] - window[0]) * scale))
        self.height = int(round((window[3] - window[1]) * scale))

    def x(self, um):
        return self.left + (um - self.window[0]) * self.scale

    def y(self, um):
        return self.top + (self.window[3] - um) * self.scale

    def outline(self, canvas):
        canvas.frame(self.left - 1, self.top - 1, self.left + self.width + 1, self.top + self.height + 1, BLACK)

    # pixel rectangle of a box in um, at least min_size pixels across
    def box(self, box, min_size=1.0):
        x0, x1 = self.x(box[0]), self.x(box[2])
        y0, y1 = self.y(box[3]), self.y(box[1])
        if x1 - x0 < min_size:
            middle = (x0 + x1) / 2
            x0, x1 = middle - min_size / 2, middle + min_size / 2
        if y1 - y0 < min_size:
            middle = (y0 + y1) / 2
            y0, y1 = middle - min_size / 2, middle + min_size / 2
        return int(round(x0)), int(round(y0)), max(int(round(x0)) + 1, int(round(x1))), \
            max(int(round(y0)) + 1, int(round(y1)))


# Cells are far smaller than a pixel in the cluster, so each pixel takes the colour of
# the class that covers most of it, lightened by how much of it is empty.
def paint_cells(canvas, view, boxes, classes, colours, strength=1.0, supersample=4):
    factor = supersample
    raster = np.zeros((view.height * factor, view.width * factor), np.uint8)
    scale = view.scale * factor
    window = view.window
    for (x0, y0, x1, y1), index in zip(boxes, classes):
        if index is None or x1 <= window[0] or x0 >= window[2] or y1 <= window[1] or y0 >= window[3]:
            continue
        column0 = int(round((x0 - window[0]) * scale))
        column1 = max(column0 + 1, int(round((x1 - window[0]) * scale)))
        row0 = int(round((window[3] - y1) * scale))
        row1 = max(row0 + 1, int(round((window[3] - y0) * scale)))
        raster[max(0, row0):row1, max(0, column0):column1] = index + 1
    counts = np.stack([(raster == index + 1).reshape(view.height, factor, view.width, factor).sum(axis=(1, 3))
                       for index in range(len(colours))])
    dominant = counts.argmax(axis=0)
    cover = np.minimum(1.0, np.ceil(counts.sum(axis=0) / factor ** 2 * 4) / 4 * strength)
    palette = np.array(colours, float)
    area = canvas.pixels[view.top:view.top + view.height, view.left:view.left + view.width]
    blended = area * (1 - cover[:, :, None]) + palette[dominant] * cover[:, :, None]
    area[:] = np.rint(blended).astype(np.uint8)


def draw_straps(canvas, view, straps, layers, alpha, min_size, max_size=None):
    for net, layer, box in straps:
        if layer in layers and net in NET_COLOURS:
            x0, y0, x1, y1 = view.box(box, min_size)
            if max_size and x1 - x0 > max_size and y1 - y0 > max_size:
                if x1 - x0 < y1 - y0:
                    x0 = (x0 + x1 - max_size) // 2
                    x1 = x0 + max_size
                else:
                    y0 = (y0 + y1 - max_size) // 2
                    y1 = y0 + max_size
            canvas.rectangle(x0, y0, x1, y1, NET_COLOURS[net], alpha)


def legend_columns(entries, width):
    column_width = 54 + max(Canvas.text_width(label) for _, _, label in entries)
    columns = max(1, width // column_width)
    return columns, width // columns


def legend(canvas, left, top, entries, column_width, columns):
    for number, (kind, colour, label) in enumerate(entries):
        x = left + (number % columns) * column_width
        y = top + (number // columns) * 22
        if kind == "box":
            canvas.rectangle(x, y, x + 22, y + 14, colour)
            canvas.frame(x, y, x + 22, y + 14, (80, 80, 80))
        elif kind == "strap":
            canvas.rectangle(x, y + 5, x + 22, y + 9, colour)
        elif kind == "grid":
            canvas.rectangle(x, y, x + 22, y + 14, colour, 0.3)
            canvas.rectangle(x + 3, y, x + 6, y + 14, colour, 0.6)
            canvas.rectangle(x + 14, y, x + 17, y + 14, colour, 0.6)
        elif kind == "bump":
            canvas.ring(x + 11, y + 7, 7, colour, 2, 0.15)
        elif kind == "pin":
            for tick in range(x + 2, x + 22, 3):
                canvas.rectangle(tick, y + 1, tick + 1, y + 13, colour)
        elif kind == "tile":
            canvas.rectangle(x, y, x + 22, y + 14, TILE_FILL)
            canvas.frame(x, y, x + 22, y + 14, TILE_FRAME, 2)
        canvas.text(x + 30, y + 1, label)


def legend_rows(entries, columns):
    return (len(entries) + columns - 1) // columns


# pictures

def count_cells(found, classes):
    taps = [label for label, *_ in classes].index("taps")
    return sum(1 for index in found if index != taps)


def class_entries(classes):
    return [("box", colour, label) for label, colour, _, _ in classes]


def tile_picture(arguments):
    sizes = read_sizes(arguments.lef)
    layout = Layout(arguments.def_path)
    cells = cell_boxes(layout, sizes)
    classes = NEUTRAL_CLASSES + TILE_CLASSES
    found = classify(cells, classes)
    straps = [strap for strap in layout.straps if strap[1] in ("M5", "M6")]
    for net in RAILS:
        if not any(strap[0] == net for strap in straps):
            raise PictureError(f"{layout.path}: no M5 or M6 strap of {net} in SPECIALNETS")

    margin = 12
    pin_length = 9
    die = layout.die
    scale = (arguments.width - 2 * margin) / (die[2] - die[0])
    view = View(die, margin, TITLE_HEIGHT, scale)
    entries = class_entries(TILE_CLASSES) + class_entries(NEUTRAL_CLASSES)
    entries += [("strap", NET_COLOURS[net], f"{net} straps, M5 and M6") for net in RAILS]
    entries += pin_entries(layout.pins)
    columns, column_width = legend_columns(entries, arguments.width - 2 * margin)
    height = view.top + view.height + pin_length + 16 + legend_rows(entries, columns) * 22 + margin
    canvas = Canvas(arguments.width, height)

    canvas.text(margin, 8, f"{layout.design} placement by unit, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
                           f"{count_cells(found, classes):,} cells")
    paint_cells(canvas, view, [box for _, _, box in cells], found, [colour for _, colour, _, _ in classes])
    draw_straps(canvas, view, straps, ("M5",), 0.85, 2)
    draw_straps(canvas, view, straps, ("M6",), 0.85, 3)
    view.outline(canvas)
    draw_pins(canvas, view, layout.pins, pin_length)
    legend(canvas, margin, view.top + view.height + pin_length + 14, entries, column_width, columns)
    canvas.save(arguments.output)
    return canvas


def bumps(die):
    found = []
    for i in range(int((die[2] - die[0]) // BUMP_PITCH) + 1):
        for j in range(int((die[3] - die[1]) // BUMP_PITCH) + 1):
            x = BUMP_OFFSET + BUMP_PITCH * i
            y = BUMP_OFFSET + BUMP_PITCH * j
            half = BUMP_PAD / 2
            if die[0] <= x - half and x + half <= die[2] and die[1] <= y - half and y + half <= die[3]:
                found.append((x, y, "VDD" if (i + j) % 2 == 0 else "VSS"))
    return found


def tiles(layout, sizes):
    if TILE_MASTER not in sizes:
        raise PictureError(f"no SIZE for {TILE_MASTER} in the LEFs given; add the tile's abstract")
    found = []
    for name, master, x, y, orient in layout.components:
        if master == TILE_MASTER:
            match = TILE_NAME.match(name)
            label = f"g_tile[{match.group(1)}]" if match else plain(name)
            found.append((name, label, placed_box(x, y, orient, sizes[master])))
    if not found:
        raise PictureError(f"{layout.path}: no {TILE_MASTER} instance")
    return found


def draw_tiles(canvas, view, placed):
    for name, label, box in placed:
        x0, y0, x1, y1 = view.box(box)
        canvas.rectangle(x0, y0, x1, y1, TILE_FILL)
        canvas.frame(x0, y0, x1, y1, TILE_FRAME, 2)


def label_tiles(canvas, view, placed, second_lines=None):
    for name, label, box in placed:
        x0, y0, x1, y1 = view.box(box)
        lines = [label] + ([second_lines[name]] if second_lines else [])
        middle_y = (y0 + y1) / 2 - len(lines) * 10
        for line_number, line in enumerate(lines):
            width = canvas.text_width(line)
            canvas.text(int((x0 + x1 - width) / 2), int(middle_y + line_number * 20), line, BLACK,
                        background=WHITE)


def draw_cluster(canvas, view, die, placed, cells, found, colours, grid):
    draw_tiles(canvas, view, placed)
    # Every strap is drawn as a line of one or two pixels on its centre; at their true
    # width the M8 and M9 pairs cover most of the die and hide the tiles.
    draw_straps(canvas, view, grid, ("M7",), 0.2, 1, 1)
    draw_straps(canvas, view, grid, ("M8", "M9"), 0.4, 2, 2)
    # the spine's cells go over the grid, which would otherwise hide them
    paint_cells(canvas, view, [box for _, _, box in cells], found, colours, 2.0)
    for x, y, net in bumps(die):
        canvas.ring(view.x(x), view.y(y), BUMP_PAD / 2 * view.scale, NET_COLOURS[net], 2.5, 0.12)


def cluster_picture(arguments):
    sizes = read_sizes(arguments.lef)
    layout = Layout(arguments.def_path)
    placed = tiles(layout, sizes)
    cells = [cell for cell in cell_boxes(layout, sizes) if cell[1] != TILE_MASTER]
    classes = NEUTRAL_CLASSES + CLUSTER_CLASSES
    colours = [colour for _, colour, _, _ in classes]
    found = classify(cells, classes)
    grid = [strap for strap in layout.straps if strap[1] in ("M7", "M8", "M9")]
    for net in RAILS:
        for layer in ("M7", "M8", "M9"):
            if not any(strap[0] == net and strap[1] == layer for strap in grid):
                raise PictureError(f"{layout.path}: no {layer} strap of {net} in SPECIALNETS")
    pins = [pin for pin in layout.pins if pin[1] in ("M4", "M7")]
    if not pins:
        raise PictureError(f"{layout.path}: no signal pin on M4 or M7")

    margin = 12
    pin_length = 9
    die = layout.die
    scale = (arguments.width - 2 * margin - pin_length) / (die[2] - die[0])
    view = View(die, margin + pin_length, TITLE_HEIGHT, scale)

    # the spine and west block again, in two halves at twice the scale
    spine_low = min(box[1] for _, _, box in cells) - 2.0
    spine_high = max(box[3] for _, _, box in cells) + 2.0
    middle = (die[0] + die[2]) / 2
    halves = [(die[0], spine_low, middle, spine_high), (middle, spine_low, die[2], spine_high)]
    inset_scale = 2 * scale
    inset_height = int(round((spine_high - spine_low) * inset_scale))
    inset_top = view.top + view.height + pin_length + 12

    entries = [("tile", None, "tile instance")] + class_entries(CLUSTER_CLASSES) + class_entries(NEUTRAL_CLASSES)
    entries += [("grid", NET_COLOURS[net], f"{net} grid, M7 to M9") for net in RAILS]
    entries += [("bump", NET_COLOURS[net], f"{net} bump, 16 um pad") for net in RAILS]
    entries += pin_entries(pins)
    columns, column_width = legend_columns(entries, arguments.width - 2 * margin)
    legend_top = inset_top + len(halves) * (inset_height + 30) + 6
    canvas = Canvas(arguments.width, legend_top + legend_rows(entries, columns) * 22 + margin)

    canvas.text(margin, 8, f"{layout.design} placement by unit, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
                           f"{len(placed)} tiles and {count_cells(found, classes):,} cells")
    draw_cluster(canvas, view, die, placed, cells, found, colours, grid)
    view.outline(canvas)
    draw_pins(canvas, view, pins, pin_length)
    label_tiles(canvas, view, placed)

    for number, window in enumerate(halves):
        top = inset_top + number * (inset_height + 30)
        canvas.text(view.left, top + 4, f"spine, x {window[0]:.0f} to {window[2]:.0f} um, at twice the scale")
        inset = View(window, 0, 0, inset_scale)
        picture = Canvas(inset.width, inset.height)
        draw_cluster(picture, inset, die, placed, cells, found, colours, grid)
        width = min(inset.width, canvas.width - view.left - 1)
        canvas.pixels[top + 24:top + 24 + inset.height, view.left:view.left + width] = picture.pixels[:, :width]
        View(window, view.left, top + 24, inset_scale).outline(canvas)

    legend(canvas, margin, legend_top, entries, column_width, columns)
    canvas.save(arguments.output)
    return canvas


def pin_group(name):
    return next(group for group in PIN_GROUPS if re.match(group[2], name))


def pin_entries(pins):
    groups = {pin_group(name)[0] for name, _, _ in pins}
    return [("pin", colour, label) for label, colour, _ in PIN_GROUPS if label in groups]


def draw_pins(canvas, view, pins, length):
    die = view.window
    for name, layer, box in pins:
        colour = pin_group(name)[1]
        x0, y0, x1, y1 = view.box(box)
        centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
        # pins are half a micron long, so each is drawn as a tick just outside its edge
        if box[1] <= die[1] + 1.0:
            canvas.rectangle(centre_x, view.top + view.height + 1, centre_x + 1, view.top + view.height + 1 + length,
                             colour)
        elif box[0] <= die[0] + 1.0:
            canvas.rectangle(view.left - 1 - length, centre_y, view.left - 1, centre_y + 1, colour)
        elif box[3] >= die[3] - 1.0:
            canvas.rectangle(centre_x, view.top - 1 - length, centre_x + 1, view.top - 1, colour)
        else:
            canvas.rectangle(view.left + view.width + 1, centre_y, view.left + view.width + 1 + length,
                             centre_y + 1, colour)


# ir maps

def read_drops(path, rail):
    path = readable(path, "voltage file")
    drops = {}
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        columns = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not columns <= set(reader.fieldnames):
            raise PictureError(f"{path}: header {reader.fieldnames} lacks {sorted(columns)}")
        for row in reader:
            instance = (row["Instance"] or "").strip()
            if not instance:
                continue
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise PictureError(f"{path}, line {reader.line_num}: {row} not read")
            drop = SUPPLY_V - voltage if rail == "VDD" else voltage
            drops[instance] = max(drop, drops.get(instance, drop))
    if not drops:
        raise PictureError(f"{path}: no instance pins")
    return drops


def drop_scale(worst_mv):
    step = next((step for step in DROP_STEPS_MV if worst_mv / step <= DROP_BINS), DROP_STEPS_MV[-1])
    bins = max(1, math.ceil(worst_mv / step - 1e-9))
    anchors = np.array(DROP_COLOURS, float)
    positions = np.linspace(0, 1, len(anchors))
    colours = []
    for index in range(bins):
        where = (index + 0.5) / bins
        colours.append(tuple(int(round(np.interp(where, positions, anchors[:, channel]))) for channel in range(3)))
    return step, colours


def drop_bin(drop_mv, step, bins):
    return min(bins - 1, max(0, int(drop_mv // step)))


def ir_picture(arguments):
    run = Path(arguments.run)
    if not run.is_dir():
        raise PictureError(f"sign-off run folder {run} not found")
    def_path = arguments.def_path or run / "layout" / "final.def"
    sizes = read_sizes(arguments.lef)
    layout = Layout(def_path)
    drops = {rail: read_drops(run / "ir" / f"{rail}.voltage.csv", rail) for rail in RAILS}
    names = {name for name, *_ in layout.components}
    for rail in RAILS:
        unknown = [name for name in drops[rail] if name not in names]
        if unknown:
            raise PictureError(f"{run}/ir/{rail}.voltage.csv names {len(unknown)} instances that {layout.path} "
                               f"lacks, such as {unknown[0]}; the DEF is not the run's layout")
    placed = tiles(layout, sizes) if any(master == TILE_MASTER for _, master, *_ in layout.components) else []
    for rail in RAILS:
        for name, label, _ in placed:
            if name not in drops[rail]:
                raise PictureError(f"{run}/ir/{rail}.voltage.csv has no row for {label}")
    cells = [cell for cell in cell_boxes(layout, sizes, skip=None) if cell[1] != TILE_MASTER]

    worst_mv = 1e3 * max(max(values.values()) for values in drops.values())
    step, colours = drop_scale(worst_mv)
    margin = 12
    gap = 24
    panel_title = 44
    die = layout.die
    columns = 2 if (die[2] - die[0]) < 3 * (die[3] - die[1]) else 1
    scale = (arguments.width - 2 * margin - (columns - 1) * gap) / columns / (die[2] - die[0])
    panel_width = int(round((die[2] - die[0]) * scale))
    panel_height = int(round((die[3] - die[1]) * scale))
    rows = math.ceil(len(RAILS) / columns)
    bar_top = TITLE_HEIGHT + rows * (panel_title + panel_height + 12)
    canvas = Canvas(arguments.width, bar_top + 76 + margin)
    canvas.text(margin, 8, f"{layout.design} static IR drop at {SUPPLY_V:.2f} V, {run}")

    boxes = [box for _, _, box in cells]
    for number, rail in enumerate(RAILS):
        left = margin + (number % columns) * (panel_width + gap)
        top = TITLE_HEIGHT + (number // columns) * (panel_title + panel_height + 12)
        view = View(die, left, top + panel_title, scale)
        values = drops[rail]
        worst = max(values, key=values.get)
        canvas.text(left, top + 2, f"{rail} drop, worst {1e3 * values[worst]:.2f} mV "
                                   f"({100 * values[worst] / SUPPLY_V:.2f}%)")
        if placed:
            tile_worst = max((name for name, _, _ in placed), key=values.get)
            label = next(label for name, label, _ in placed if name == tile_worst)
            canvas.text(left, top + 22, f"worst tile pins {1e3 * values[tile_worst]:.2f} mV, {label}")
        else:
            canvas.text(left, top + 22, f"worst cell {plain(worst)}")
            for name, _, box in cells:
                if name == worst:
                    canvas.ring((view.x(box[0]) + view.x(box[2])) / 2, (view.y(box[1]) + view.y(box[3])) / 2,
                                8, BLACK, 2)
        found = [drop_bin(1e3 * values[name], step, len(colours)) if name in values else None
                 for name, _, _ in cells]
        paint_cells(canvas, view, boxes, found, colours)
        if placed:
            draw_tiles(canvas, view, placed)
            for name, label, box in placed:
                x0, y0, x1, y1 = view.box(box)
                colour = colours[drop_bin(1e3 * values[name], step, len(colours))]
                canvas.rectangle(x0 + 2, y0 + 2, x1 - 2, y1 - 2, colour, 0.5)
                canvas.frame(x0, y0, x1, y1, colour, 4)
            for x, y, net in bumps(die):
                if net == rail:
                    canvas.ring(view.x(x), view.y(y), BUMP_PAD / 2 * scale, (60, 60, 60), 1.5)
            label_tiles(canvas, view, placed, {name: f"{1e3 * values[name]:.2f} mV" for name, _, _ in placed})
        view.outline(canvas)

    bar_width = min(60, (arguments.width - 2 * margin) // (2 * len(colours)))
    canvas.text(margin, bar_top + 4, "drop, mV")
    for index, colour in enumerate(colours):
        x = margin + index * bar_width
        canvas.rectangle(x, bar_top + 24, x + bar_width, bar_top + 42, colour)
    canvas.frame(margin, bar_top + 24, margin + len(colours) * bar_width, bar_top + 42, BLACK)
    for index in range(len(colours) + 1):
        x = margin + index * bar_width
        canvas.rectangle(x, bar_top + 42, x + 1, bar_top + 47, BLACK)
        tick = f"{index * step:g}"
        canvas.text(max(0, x - canvas.text_width(tick) // 2), bar_top + 50, tick)
    notes = ["black circle: worst cell"]
    if placed:
        notes = ["tiles: tinted by the drop at their pins", "grey circles: bumps of the rail"]
    notes_left = margin + len(colours) * bar_width + 40
    for line_number, note in enumerate(notes):
        canvas.text(notes_left, bar_top + 24 + 20 * line_number, note)
    canvas.save(arguments.output)
    return canvas


def main():
    parser = argparse.ArgumentParser(description="Layout pictures of the tile and the cluster.")
    commands = parser.add_subparsers(dest="command", required=True)
    tile = commands.add_parser("tile", help="the tile's placement by unit with its M5 and M6 straps")
    cluster = commands.add_parser("cluster", help="the cluster's tiles, top cells, supply grid, bumps and pins")
    ir = commands.add_parser("ir", help="static IR drop of each rail from a sign-off run")
    for command, width in ((tile, 1300), (cluster, 1400), (ir, 1300)):
        command.add_argument("--lef", nargs="+", required=True,
                             help="the kit's cell LEFs, and the tile's abstract for the cluster")
        command.add_argument("--output", required=True, help="the PNG")
        command.add_argument("--width", type=int, default=width, help="in pixels")
    for command in (tile, cluster):
        command.add_argument("--def", dest="def_path", required=True)
    ir.add_argument("--run", required=True, help="a sign-off run folder with ir/VDD.voltage.csv and ir/VSS.voltage.csv")
    ir.add_argument("--def", dest="def_path", help="the layout of the run, by default RUN/layout/final.def")
    arguments = parser.parse_args()

    pictures = {"tile": tile_picture, "cluster": cluster_picture, "ir": ir_picture}
    try:
        canvas = pictures[arguments.command](arguments)
    except (OSError, PictureError) as error:
        print(f"layout_pictures: FAIL, {error}", file=sys.stderr)
        return 1
    size = Path(arguments.output).stat().st_size
    print(f"layout_pictures: {arguments.output}, {canvas.width} x {canvas.height} px, {size // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
