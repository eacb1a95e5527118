import argparse
import os
import re

import pya

WIDTH = 1200
HEIGHT = 800
CHARACTER = 8.5    # pixels, width of one letter of the bitmap font

# Routing usage bins and colours, fixed so that pictures of two runs compare
USAGE_EDGES = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9]
USAGE_COLOURS = [0xFFFFCC, 0xFFEDA0, 0xFED976, 0xFEB24C, 0xFD8D3C,
                 0xFC4E2A, 0xE31A1C, 0xBD0026, 0x800026, 0x4D0013]

CELL_EDGES = [0.2, 0.4, 0.6, 0.8]
CELL_COLOURS = [0xE4ECF4, 0xC6D6E8, 0xA3BDDA, 0x7C9FC8, 0x5580B4]

TREE_COLOURS = [0xD62728, 0x1F77B4, 0x2CA02C, 0x9467BD, 0xFF7F0E, 0x8C564B, 0xE377C2, 0x17BECF]
LEVEL_COLOURS = [0xBDBDBD, 0x1F77B4, 0x17BECF, 0x2CA02C, 0xBCBD22, 0xFF7F0E, 0xD62728, 0x9467BD, 0x8C564B]

# ECO cells, and wires by routing layer from li1 up
ECO_CELL_COLOURS = {"other": (0xDADADA, 0xB4B4B4), "regs": (0xB3D4F2, 0x7FAEDB), "new": (0xD62728, 0x7A0000)}
WIRE_COLOURS = [0x8C564B, 0x1F77B4, 0x2CA02C, 0x9467BD, 0xFF7F0E, 0x17BECF]


# DUMP FILES
# Every line must be a known record, and the last one must be "end", so that
# a truncated dump stops the picture instead of drawing half of it.
RECORDS = {
    "design": 1, "die": 4, "core": 4, "macro": 6, "tile": 3, "cells": 3, "cell_count": 1,
    "driver": 7, "edge": 6, "root": 7, "gate": 3, "layer": 2, "routed_nets": 1,
    "segments": 1, "wire": 4, "window": 4, "cell": 5, "segment": 5, "new_nets": 2,
}


def read_dump(path):
    records = {name: [] for name in RECORDS}
    ended = False
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.replace("\\[", "[").replace("\\]", "]").split()
            if ended:
                raise SystemExit(f"{path}:{number}: text after end")
            if fields == ["end"]:
                ended = True
                continue
            if not fields or fields[0] not in RECORDS or len(fields) - 1 != RECORDS[fields[0]]:
                raise SystemExit(f"{path}:{number}: cannot parse: {line.rstrip()}")
            records[fields[0]].append(fields[1:])
    if not ended:
        raise SystemExit(f"{path}: no end line, the dump is incomplete")
    for name in ("design", "die"):
        if len(records[name]) != 1:
            raise SystemExit(f"{path}: expected one {name} line")
    return records


def numbers(fields):
    return [float(field) for field in fields]


def short_macro(name, characters):
    parts = name.replace("\\", "").split(".")
    parts = [part for part in parts if part not in ("u_core", "u_sram")]
    label = ".".join(parts[-2:])
    return label if len(label) <= characters else parts[-1]


def bin_of(value, edges):
    for index, edge in enumerate(edges):
        if value < edge:
            return index
    return len(edges)


# CANVAS
class Canvas:
    def __init__(self, die, legend_width):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        x0, y0, x1, y1 = die
        margin = 0.03 * (x1 - x0)
        width = (x1 - x0) + 3 * margin + legend_width
        self.scale = width / WIDTH
        height = HEIGHT * self.scale
        title = 34 * self.scale
        bottom = y0 - (height - title - (y1 - y0)) / 2
        self.box = pya.DBox(x0 - margin, bottom, x0 - margin + width, bottom + height)
        self.legend_x = x1 + 2 * margin
        self.title_y = self.box.top - 20 * self.scale

    def pixels(self, count):
        return count * self.scale

    def layer(self, fill=None, frame=None, width=1, hollow=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        properties = pya.LayerProperties()
        properties.source_layer_index = index
        properties.source_cellview = 0
        properties.fill_color = fill if fill is not None else 0xFFFFFF
        properties.frame_color = frame if frame is not None else (fill if fill is not None else 0)
        properties.dither_pattern = 0
        properties.width = width
        self.styles.append(properties)
        return Style(self.top.shapes(index), hollow)

    def characters(self, width):
        return int(width / self.pixels(CHARACTER))

    def text(self, shapes, string, x, y, align="left"):
        label = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
        label.halign = {"left": pya.HAlign.HAlignLeft, "center": pya.HAlign.HAlignCenter,
                        "right": pya.HAlign.HAlignRight}[align]
        label.valign = pya.VAlign.VAlignCenter
        shapes.insert(label)

    def square(self, shapes, x, y, half):
        shapes.insert(pya.DBox(x - half, y - half, x + half, y + half))

    def diamond(self, shapes, x, y, half):
        points = [pya.DPoint(x - half, y), pya.DPoint(x, y + half), pya.DPoint(x + half, y), pya.DPoint(x, y - half)]
        shapes.insert(pya.DPolygon(points))

    def save(self, path):
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                            ("text-font", "0"), ("default-font-size", "2"), ("text-color", "#000000"),
                            ("apply-text-trans", "true"), ("text-lazy-rendering", "false")):
            view.set_config(name, value)
        for properties in self.styles:
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.save_image_with_options(path, WIDTH, HEIGHT, 0, 2, 0, self.box, False)


# Outlines are drawn as edges, since a box on a layer is always filled
class Style:
    def __init__(self, shapes, hollow):
        self.shapes = shapes
        self.hollow = hollow

    def insert(self, shape):
        if self.hollow and isinstance(shape, pya.DBox):
            corners = [shape.p1, pya.DPoint(shape.right, shape.bottom), shape.p2, pya.DPoint(shape.left, shape.top)]
            for index in range(4):
                self.shapes.insert(pya.DEdge(corners[index], corners[(index + 1) % 4]))
        else:
            self.shapes.insert(shape)


class Legend:
    def __init__(self, canvas, text_layer):
        self.canvas = canvas
        self.texts = text_layer
        self.y = canvas.title_y - canvas.pixels(40)

    def heading(self, string):
        self.y -= self.canvas.pixels(8)
        self.canvas.text(self.texts, string, self.canvas.legend_x, self.y)
        self.y -= self.canvas.pixels(20)

    def entry(self, shapes, string, kind="box"):
        canvas = self.canvas
        x = canvas.legend_x + canvas.pixels(8)
        if kind == "box":
            shapes.insert(pya.DBox(x - canvas.pixels(7), self.y - canvas.pixels(6), x + canvas.pixels(7), self.y + canvas.pixels(6)))
        elif kind == "line":
            shapes.insert(pya.DEdge(x - canvas.pixels(8), self.y, x + canvas.pixels(8), self.y))
        elif kind == "diamond":
            canvas.diamond(shapes, x, self.y, canvas.pixels(7))
        canvas.text(self.texts, string, x + canvas.pixels(16), self.y)
        self.y -= canvas.pixels(18)

    def line(self, string, indent=0):
        self.canvas.text(self.texts, string, self.canvas.legend_x + self.canvas.pixels(indent), self.y)
        self.y -= self.canvas.pixels(18)


def outline(canvas, records, fill_macros, label_macros):
    die = numbers(records["die"][0])
    shapes = canvas.layer(frame=0x000000, width=2, hollow=True)
    shapes.insert(pya.DBox(*die))
    if records["core"]:
        canvas.layer(frame=0x808080, hollow=True).insert(pya.DBox(*numbers(records["core"][0])))
    if fill_macros:
        macros = canvas.layer(fill=0xE8D8B0, frame=0x8C6D31, width=2)
    else:
        macros = canvas.layer(frame=0x404040, width=2, hollow=True)
    for name, master, *box in records["macro"]:
        macros.insert(pya.DBox(*numbers(box)))
    return macros


def macro_labels(canvas, records, texts):
    for name, master, *box in records["macro"]:
        x0, y0, x1, y1 = numbers(box)
        size = re.search(r"_(\d+x\d+)_", master)
        canvas.text(texts, short_macro(name, canvas.characters(x1 - x0) - 1), (x0 + x1) / 2, (y0 + y1) / 2 + canvas.pixels(8), "center")
        canvas.text(texts, size.group(1) if size else master, (x0 + x1) / 2, (y0 + y1) / 2 - canvas.pixels(8), "center")


def title(canvas, texts, string):
    canvas.text(texts, string, canvas.box.left + canvas.pixels(12), canvas.title_y)


def tree_order(records):
    trees = []
    for name, tree, *rest in records["driver"]:
        if tree not in trees:
            trees.append(tree)
    return sorted(trees, key=lambda tree: (tree.startswith("clk_"), tree))


# LAYOUT
def draw_layout(records, output, source):
    die = numbers(records["die"][0])
    canvas = Canvas(die, 0.40 * (die[2] - die[0]))
    if not records["tile"] or not records["cells"]:
        raise SystemExit("layout picture: the dump has no cell tiles")
    size, columns, rows = numbers(records["tile"][0])
    core = numbers(records["core"][0])
    bins = [canvas.layer(fill=colour, frame=colour) for colour in CELL_COLOURS]
    for column, row, used in records["cells"]:
        used = float(used)
        if used <= 0.0:
            continue
        x = core[0] + int(column) * size
        y = core[1] + int(row) * size
        bins[bin_of(used, CELL_EDGES)].insert(pya.DBox(x, y, min(x + size, core[2]), min(y + size, core[3])))

    macros = outline(canvas, records, True, True)

    # Clock nets between drivers, leaf nets left out
    trees = tree_order(records)
    colours = {tree: TREE_COLOURS[index % len(TREE_COLOURS)] for index, tree in enumerate(trees)}
    wires = {tree: canvas.layer(frame=colours[tree], width=1) for tree in trees}
    drivers = {tree: canvas.layer(fill=colours[tree], frame=colours[tree]) for tree in trees}
    for tree, level, *points in records["edge"]:
        if int(level) > 0:
            wires[tree].insert(pya.DEdge(*numbers(points)))
    for name, tree, level, x, y, master, fanout in records["driver"]:
        canvas.square(drivers[tree], float(x), float(y), canvas.pixels(1.5 if level == "0" else 2.5))
    gates = canvas.layer(fill=0x000000, frame=0x000000)
    for name, x, y in records["gate"]:
        canvas.diamond(gates, float(x), float(y), canvas.pixels(6))

    texts = canvas.layer(frame=0x000000)
    macro_labels(canvas, records, texts)
    design = records["design"][0][0]
    title(canvas, texts, f"{design}: cells, macros and clock drivers ({source})")

    legend = Legend(canvas, texts)
    legend.heading(f"Cell area per {size:g} um tile")
    lower = 0
    for index, upper in enumerate(CELL_EDGES + [None]):
        label = f"{lower:.0%} to {upper:.0%}" if upper is not None else f"{lower:.0%} and over"
        legend.entry(bins[index], label)
        lower = upper
    legend.entry(macros, "SRAM macro")
    legend.heading("Clock drivers")
    for tree in trees:
        count = sum(1 for driver in records["driver"] if driver[1] == tree)
        legend.entry(drivers[tree], f"{tree} ({count} drivers)")
    legend.entry(gates, "Root clock gate", "diamond")
    legend.line("Nets of level 0 are not drawn.")
    legend.line("")
    legend.line(f"{records['cell_count'][0][0]} cells counted")
    legend.line("(no fill, decap or tap cells)")
    canvas.save(output)


# CLOCK TREES
def draw_clock(records, output, source, only):
    die = numbers(records["die"][0])
    canvas = Canvas(die, 0.40 * (die[2] - die[0]))
    if not records["driver"]:
        raise SystemExit("clock picture: the dump has no clock drivers")
    if only and not any(driver[1] == only for driver in records["driver"]):
        raise SystemExit(f"clock picture: no tree named {only}")
    keep = (lambda tree: tree == only) if only else (lambda tree: True)

    macros = outline(canvas, records, False, True)
    top = max(int(driver[2]) for driver in records["driver"] if keep(driver[1]))
    levels = [canvas.layer(frame=LEVEL_COLOURS[min(level, len(LEVEL_COLOURS) - 1)], width=1 if level == 0 else 2)
              for level in range(top + 1)]
    feeds = canvas.layer(frame=0x000000, width=2)
    counts = [0] * (top + 1)
    sinks = 0
    for tree, level, *points in records["edge"]:
        if keep(tree):
            levels[int(level)].insert(pya.DEdge(*numbers(points)))
            sinks += level == "0"
    markers = [canvas.layer(fill=LEVEL_COLOURS[min(level, len(LEVEL_COLOURS) - 1)], frame=0x000000)
               for level in range(top + 1)]
    for name, tree, level, x, y, master, fanout in records["driver"]:
        if keep(tree):
            counts[int(level)] += 1
            canvas.square(markers[int(level)], float(x), float(y), canvas.pixels(1.5 + 0.5 * int(level)))

    gates = canvas.layer(fill=0x000000, frame=0x000000)
    ports = canvas.layer(fill=0xFFFFFF, frame=0x000000, width=2)
    texts = canvas.layer(frame=0x000000)
    macro_labels(canvas, records, texts)
    gate_names = {name: (float(x), float(y)) for name, x, y in records["gate"]}
    placed = []
    for tree, root, source_name, sx, sy, rx, ry in records["root"]:
        if not keep(tree):
            continue
        sx, sy, rx, ry = float(sx), float(sy), float(rx), float(ry)
        feeds.insert(pya.DEdge(sx, sy, rx, ry))
        if source_name in gate_names:
            canvas.diamond(gates, sx, sy, canvas.pixels(7))
        else:
            canvas.diamond(ports, sx, sy, canvas.pixels(6))
        # Roots close together get their labels stacked
        x = min(max(rx, die[0]), die[2] - canvas.pixels(CHARACTER * (len(tree) + 2))) + canvas.pixels(10)
        y = min(max(ry, die[1] + canvas.pixels(12)), die[3] - canvas.pixels(12))
        step = canvas.pixels(14) if y < (die[1] + die[3]) / 2 else -canvas.pixels(14)
        while any(abs(x - px) < canvas.pixels(CHARACTER * 8) and abs(y - py) < canvas.pixels(14) for px, py in placed):
            y += step
        placed.append((x, y))
        canvas.text(texts, tree, x, y, "left")
    for name, (x, y) in gate_names.items():
        if not only or any(root[0] == only and root[2] == name for root in records["root"]):
            canvas.diamond(gates, x, y, canvas.pixels(7))

    design = records["design"][0][0]
    subject = f"clock tree {only}" if only else "clock trees"
    title(canvas, texts, f"{design}: {subject}, driver to load ({source})")
    legend = Legend(canvas, texts)
    legend.heading("Level (0 at the registers)")
    for level in range(top, -1, -1):
        label = f"level {level}: {counts[level]} driver{'s' if counts[level] != 1 else ''}"
        legend.entry(levels[level], label, "line")
    legend.line(f"{sinks} loads on level 0", 16)
    legend.entry(feeds, "source to root", "line")
    legend.entry(gates, "root clock gate", "diamond")
    legend.entry(ports, "clock port", "diamond")
    legend.entry(macros, "SRAM macro")
    legend.heading("Drivers per tree")
    for tree in tree_order(records):
        if keep(tree):
            count = sum(1 for driver in records["driver"] if driver[1] == tree)
            depth = max(int(driver[2]) for driver in records["driver"] if driver[1] == tree) + 1
            legend.line(f"{tree}: {count}, {depth} levels", 16)
    canvas.save(output)


# ROUTING USAGE
def draw_routing(records, output, source, layers):
    die = numbers(records["die"][0])
    canvas = Canvas(die, 0.40 * (die[2] - die[0]))
    pitch = {name: float(value) for name, value in records["layer"]}
    missing = [layer for layer in layers if layer not in pitch]
    if missing:
        raise SystemExit(f"routing picture: no layer {' '.join(missing)} in the technology")
    if not records["wire"] or not records["tile"]:
        raise SystemExit("routing picture: the dump has no wire tiles")
    size = float(records["tile"][0][0])

    # Usage is routed length over the tracks that fit in the tile, summed
    # over the routing layers. Power straps and macro blockages are not
    # taken off the tracks.
    capacity = sum(size * size / pitch[layer] for layer in layers)
    used = {}
    totals = {}
    for layer, column, row, length in records["wire"]:
        length = float(length)
        totals[layer] = totals.get(layer, 0.0) + length
        if layer in layers:
            key = (int(column), int(row))
            used[key] = used.get(key, 0.0) + length
    bins = [canvas.layer(fill=colour, frame=colour) for colour in USAGE_COLOURS]
    for (column, row), length in used.items():
        x = die[0] + column * size
        y = die[1] + row * size
        bins[bin_of(length / capacity, USAGE_EDGES)].insert(pya.DBox(x, y, min(x + size, die[2]), min(y + size, die[3])))

    macros = outline(canvas, records, False, True)
    texts = canvas.layer(frame=0x000000)
    macro_labels(canvas, records, texts)
    design = records["design"][0][0]
    title(canvas, texts, f"{design}: routed wire per {size:g} um tile, {layers[0]} to {layers[-1]} ({source})")

    legend = Legend(canvas, texts)
    legend.heading("Share of the tracks used")
    lower = 0.0
    for index, upper in enumerate(USAGE_EDGES + [None]):
        label = f"{lower:.0%} to {upper:.0%}" if upper is not None else f"{lower:.0%} and over"
        legend.entry(bins[index], label)
        lower = upper
    legend.entry(macros, "SRAM macro")
    peak = max(used.values()) / capacity
    legend.line(f"highest tile {peak:.0%}")
    legend.heading("Signal wire per layer")
    for layer in sorted(totals, key=lambda name: list(pitch).index(name) if name in pitch else 99):
        legend.line(f"{layer}: {totals[layer] / 1000:.1f} mm", 16)
    legend.line(f"total: {sum(totals.values()) / 1000:.1f} mm", 16)
    legend.line(f"{records['routed_nets'][0][0]} routed nets")
    canvas.save(output)


# ECO CELLS
# The window is drawn large on the left and the whole die small in the
# legend column, so the canvas is sized by the window and not by the die.
class WindowCanvas(Canvas):
    def __init__(self, window, legend_pixels):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        x0, y0, x1, y1 = window
        margin = 12
        title = 34
        area_width = WIDTH - legend_pixels - 3 * margin
        area_height = HEIGHT - title - 2 * margin
        self.scale = max((x1 - x0) / area_width, (y1 - y0) / area_height)
        left = x0 - self.pixels(margin) - (self.pixels(area_width) - (x1 - x0)) / 2
        bottom = y0 - self.pixels(margin) - (self.pixels(area_height) - (y1 - y0)) / 2
        self.box = pya.DBox(left, bottom, left + self.pixels(WIDTH), bottom + self.pixels(HEIGHT))
        self.legend_x = left + self.pixels(2 * margin + area_width)
        self.title_y = self.box.top - self.pixels(20)


def clip(box, window):
    x0, y0, x1, y1 = box
    w0, v0, w1, v1 = window
    clipped = (max(x0, w0), max(y0, v0), min(x1, w1), min(y1, v1))
    return clipped if clipped[0] <= clipped[2] and clipped[1] <= clipped[3] else None


def draw_eco(records, output, source):
    if not records["window"] or not records["new_nets"]:
        raise SystemExit("eco picture: the dump has no window")
    die = numbers(records["die"][0])
    window = numbers(records["window"][0])
    kinds = [kind for kind, *box in records["cell"]]
    if "new" not in kinds:
        raise SystemExit("eco picture: the dump has no new cell")
    canvas = WindowCanvas(window, 330)

    # Cells. A new cell is drawn at least 4 pixels wide, so that a small
    # gate still shows in a wide window, and above the wires.
    cells = {kind: canvas.layer(fill=fill, frame=frame) for kind, (fill, frame) in ECO_CELL_COLOURS.items() if kind != "new"}
    for kind, *box in records["cell"]:
        box = clip(numbers(box), window)
        if box and kind != "new":
            cells[kind].insert(pya.DBox(*box))

    macros = canvas.layer(fill=0xE8D8B0, frame=0x8C6D31, width=2)
    texts = canvas.layer(frame=0x000000)
    for name, master, *box in records["macro"]:
        box = clip(numbers(box), window)
        if box and box[2] > box[0] and box[3] > box[1]:
            macros.insert(pya.DBox(*box))
            label = short_macro(name, canvas.characters(box[2] - box[0]) - 1)
            if box[3] - box[1] > canvas.pixels(24) and len(label) < canvas.characters(box[2] - box[0]):
                canvas.text(texts, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, "center")

    # Wires of the nets on new cells, by layer from the lowest up
    order = [name for name, pitch in records["layer"]]
    wires = {name: canvas.layer(frame=WIRE_COLOURS[index % len(WIRE_COLOURS)], width=2)
             for index, name in enumerate(order)}
    lengths = {}
    for layer, *points in records["segment"]:
        if layer not in wires:
            raise SystemExit(f"eco picture: no layer {layer} in the dump")
        x0, y0, x1, y1 = numbers(points)
        wires[layer].insert(pya.DEdge(x0, y0, x1, y1))
        lengths[layer] = lengths.get(layer, 0.0) + (x1 - x0) + (y1 - y0)

    fill, frame = ECO_CELL_COLOURS["new"]
    cells["new"] = canvas.layer(fill=fill, frame=frame)
    least = canvas.pixels(4)
    for kind, *box in records["cell"]:
        if kind == "new":
            x0, y0, x1, y1 = numbers(box)
            grow_x = max(0.0, least - (x1 - x0)) / 2
            grow_y = max(0.0, least - (y1 - y0)) / 2
            cells["new"].insert(pya.DBox(*clip((x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y), window)))
    canvas.layer(frame=0x000000, width=2, hollow=True).insert(pya.DBox(*window))

    width = window[2] - window[0]
    height = window[3] - window[1]
    design = records["design"][0][0]
    title(canvas, texts, f"{design}: new cells of the ECO and their wires, {width:.0f} x {height:.0f} um ({source})")

    legend = Legend(canvas, texts)
    legend.heading("Cells in the window")
    legend.entry(cells["new"], f"new cell ({kinds.count('new')})")
    legend.entry(cells["regs"], f"u_regs cell ({kinds.count('regs')})")
    legend.entry(cells["other"], f"other cell ({kinds.count('other')})")
    legend.entry(macros, "SRAM macro")
    legend.line("(no fill, decap or tap cells)")
    nets, routed = records["new_nets"][0]
    legend.heading("Wire in the window, by layer")
    for layer in order:
        if layer in lengths:
            legend.entry(wires[layer], f"{layer}: {lengths[layer]:.0f} um", "line")
    if not lengths:
        legend.line("none in the window")
    legend.line(f"{routed} of {nets} nets routed")

    # Whole die, with the window marked
    inset_width = canvas.pixels(300)
    factor = inset_width / (die[2] - die[0])
    origin_x = canvas.legend_x + canvas.pixels(8)
    origin_y = canvas.box.bottom + canvas.pixels(16)

    def inset(box):
        x0, y0, x1, y1 = box
        return pya.DBox(origin_x + (x0 - die[0]) * factor, origin_y + (y0 - die[1]) * factor,
                        origin_x + (x1 - die[0]) * factor, origin_y + (y1 - die[1]) * factor)

    inset_macros = canvas.layer(fill=0xE8D8B0, frame=0x8C6D31)
    for name, master, *box in records["macro"]:
        inset_macros.insert(inset(numbers(box)))
    canvas.layer(frame=0x000000, width=2, hollow=True).insert(inset(die))
    canvas.layer(fill=ECO_CELL_COLOURS["new"][0], frame=0x000000, width=2).insert(inset(window))
    canvas.text(texts, "Whole die, window in red", origin_x - canvas.pixels(8),
                origin_y + (die[3] - die[1]) * factor + canvas.pixels(14))
    canvas.save(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["layout", "clock", "routing", "eco"])
    parser.add_argument("dump")
    parser.add_argument("output")
    parser.add_argument("--source", required=True)
    parser.add_argument("--tree")
    parser.add_argument("--layers", default="met1 met2 met3 met4")
    arguments = parser.parse_args()
    records = read_dump(arguments.dump)
    source = os.path.basename(arguments.source)
    if arguments.kind == "layout":
        draw_layout(records, arguments.output, source)
    elif arguments.kind == "clock":
        draw_clock(records, arguments.output, source, arguments.tree)
    elif arguments.kind == "routing":
        draw_routing(records, arguments.output, source, arguments.layers.split())
    else:
        draw_eco(records, arguments.output, source)
    if not os.path.isfile(arguments.output) or os.path.getsize(arguments.output) == 0:
        raise SystemExit(f"{arguments.output} was not written")


main()
