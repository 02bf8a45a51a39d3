#!/usr/bin/env python3
import argparse
import bisect
import csv
import hashlib
import json
import math
import os
import re
import sys
import time
import tomllib
from collections import defaultdict

# One thread for the solver's libraries, so that a run keeps to its share of the machine
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as csgraph
import scipy.sparse.linalg as sparse_linalg

NETS = ("VDD", "VSS")
ROW_HEIGHT_UM = 3.78
BUCKET = 10000  # DBU, index cell for shape look-ups


class DropError(Exception):
    pass


def fail(message):
    raise DropError(message)


# READING LEF

def read_tech_lef(path):
    layers = []  # in LEF order, bottom up
    kinds = {}
    sheet = {}
    cut = {}
    vias = {}
    current = None
    via = None
    via_layer = None
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            key = words[0].upper()
            if via is not None:
                if key == "END" and len(words) > 1 and words[1] == via["name"]:
                    vias[via["name"]] = via
                    via = None
                elif key == "LAYER":
                    via_layer = words[1]
                    via["layers"].append(via_layer)
                elif key == "RECT" and via_layer is not None:
                    via["rects"][via_layer] = via["rects"].get(via_layer, 0) + 1
                continue
            if key == "LAYER" and current is None and len(words) == 2:
                current = words[1]
                layers.append(current)
                continue
            if key == "VIA" and current is None and len(words) >= 2 and ";" not in words:
                via = {"name": words[1], "layers": [], "rects": {}}
                via_layer = None
                continue
            if current is not None:
                if key == "END" and len(words) > 1 and words[1] == current:
                    current = None
                elif key == "TYPE":
                    kinds[current] = words[1].upper()
                elif key == "RESISTANCE":
                    if len(words) > 2 and words[1].upper() == "RPERSQ":
                        sheet[current] = float(words[2])
                    else:
                        cut[current] = float(words[1])
    if not layers:
        fail(f"no layers in {path}")
    order = [name for name in layers if kinds.get(name) in ("ROUTING", "CUT")]
    tech_vias = {}
    for name, via in vias.items():
        cut_layers = [layer for layer in via["layers"] if kinds.get(layer) == "CUT"]
        metal_layers = [layer for layer in via["layers"] if kinds.get(layer) == "ROUTING"]
        if len(cut_layers) != 1 or len(metal_layers) != 2:
            continue
        bottom, top = sorted(metal_layers, key=order.index)
        tech_vias[name] = {"bottom": bottom, "cut": cut_layers[0], "top": top,
                           "cuts": via["rects"].get(cut_layers[0], 0)}
    return {"order": order, "kinds": kinds, "sheet": sheet, "cut": cut, "vias": tech_vias}


def read_macro_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as handle:
            for raw in handle:
                line = raw.split("#", 1)[0].strip()
                if not line:
                    continue
                words = line.replace(";", " ; ").split()
                key = words[0].upper()
                if name is None:
                    if key == "MACRO" and len(words) == 2:
                        name = words[1]
                        macros[name] = {"class": "", "size": None, "pins": defaultdict(list), "lef": path}
                    continue
                macro = macros[name]
                if pin is not None:
                    if key == "END" and (words[1:2] == [pin] or (pin == "__obstruction__" and len(words) == 1)):
                        pin = None
                    elif key == "LAYER":
                        layer = words[1]
                    elif key == "RECT" and layer is not None:
                        numbers = [float(word) for word in words[1:5]]
                        macro["pins"][pin].append((layer, numbers))
                    continue
                if key == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif key == "CLASS":
                    macro["class"] = words[1].upper()
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    layer = None
                elif key == "OBS":
                    pin = "__obstruction__"
                    layer = None
    return macros


# READING DEF

def def_statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        yield " ".join(buffer)


def read_def(path):
    sections = {"VIAS": [], "COMPONENTS": [], "PINS": [], "SPECIALNETS": []}
    units = None
    die = None
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = numbers[:4]
                else:
                    word = stripped.split(" ", 1)[0]
                    if word in sections:
                        section = word
                        body = []
                continue
            if stripped.startswith("END " + section):
                sections[section] = list(def_statements(body))
                section = None
                continue
            body.append(stripped)
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if section is not None:
        fail(f"{path}: section {section} has no END")
    return units, die, sections


def read_def_vias(statements, tech):
    vias = {}
    for statement in statements:
        words = statement.replace(";", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "VIARULE" in words:
            if "LAYERS" not in words:
                fail(f"via {name}: generated via without LAYERS")
            at = words.index("LAYERS")
            bottom, cut_layer, top = words[at + 1:at + 4]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                at = words.index("ROWCOL")
                rows, columns = int(words[at + 1]), int(words[at + 2])
            vias[name] = {"bottom": bottom, "cut": cut_layer, "top": top, "cuts": rows * columns}
            continue
        rects = re.findall(r"\+\s*RECT\s+(\S+)", statement)
        if not rects:
            fail(f"via {name}: neither VIARULE nor RECT")
        cut_layers = [layer for layer in set(rects) if tech["kinds"].get(layer) == "CUT"]
        metal_layers = [layer for layer in set(rects) if tech["kinds"].get(layer) == "ROUTING"]
        if len(cut_layers) != 1 or len(metal_layers) != 2:
            fail(f"via {name}: cannot tell its layers from {sorted(set(rects))}")
        bottom, top = sorted(metal_layers, key=tech["order"].index)
        vias[name] = {"bottom": bottom, "cut": cut_layers[0], "top": top, "cuts": rects.count(cut_layers[0])}
    return vias


def read_components(statements):
    components = {}
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if place is None:
            components[name] = {"master": match.group(2), "placed": False}
            continue
        components[name] = {"master": match.group(2), "placed": True, "x": int(place.group(2)),
                            "y": int(place.group(3)), "orient": place.group(4)}
    return components


def orient_point(orient, x, y, width, height):
    table = {
        "N": lambda: (x, y), "S": lambda: (width - x, height - y),
        "FN": lambda: (width - x, y), "FS": lambda: (x, height - y),
        "W": lambda: (height - y, x), "E": lambda: (y, width - x),
        "FW": lambda: (y, x), "FE": lambda: (height - y, width - x),
    }
    if orient not in table:
        fail(f"unknown orientation {orient}")
    return table[orient]()


def orient_box(orient, box, width, height):
    x0, y0 = orient_point(orient, box[0], box[1], width, height)
    x1, y1 = orient_point(orient, box[2], box[3], width, height)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_pins(statements, net):
    boxes = []
    for statement in statements:
        if not re.search(r"\+\s*NET\s+" + re.escape(net) + r"\b", statement):
            continue
        ports = re.split(r"\+\s*PORT\b", statement)
        for port in ports:
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not layers:
                continue
            if place is None:
                fail(f"pin of net {net} without placement")
            origin_x, origin_y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            for layer, *numbers in layers:
                x0, y0, x1, y1 = (int(value) for value in numbers)
                corners = [rotate_pin(orient, x, y) for x, y in ((x0, y0), (x1, y1))]
                boxes.append((layer, min(c[0] for c in corners) + origin_x, min(c[1] for c in corners) + origin_y,
                              max(c[0] for c in corners) + origin_x, max(c[1] for c in corners) + origin_y))
    return boxes


def rotate_pin(orient, x, y):
    table = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}
    if orient not in table:
        fail(f"unknown pin orientation {orient}")
    return table[orient]


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_special_net(statements, net, vias):
    wires = []
    placed_vias = []
    statement = None
    for candidate in statements:
        if re.match(r"-\s+" + re.escape(net) + r"\s", candidate):
            statement = candidate
            break
    if statement is None:
        fail(f"no SPECIALNETS entry for {net}")
    body = re.sub(r"\+\s*(USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|VOLTAGE|FIXEDBUMP)\s+\S+", " ",
                  statement.rstrip().rstrip(";"))
    if "+ POLYGON" in body:
        fail(f"{net}: POLYGON shapes are not read")
    for rect in re.finditer(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        layer = rect.group(1)
        x0, y0, x1, y1 = (int(rect.group(index)) for index in range(2, 6))
        x0, x1 = sorted((x0, x1))
        y0, y1 = sorted((y0, y1))
        if x1 - x0 >= y1 - y0:
            wires.append((layer, (x0, (y0 + y1) // 2), (x1, (y0 + y1) // 2), y1 - y0, "RECT"))
        else:
            wires.append((layer, ((x0 + x1) // 2, y0), ((x0 + x1) // 2, y1), x1 - x0, "RECT"))
    body = re.sub(r"\+\s*RECT\s+\S+\s*\([^)]*\)\s*\([^)]*\)", " ", body)
    pieces = re.split(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\s)", body)
    for piece in pieces[1:]:
        match = re.match(r"\s*(\S+)\s+(-?\d+)\s(.*)", piece, re.S)
        if not match:
            fail(f"{net}: cannot read wire '{piece.strip()[:80]}'")
        layer, width = match.group(1), int(match.group(2))
        shape = re.search(r"\+\s*SHAPE\s+(\S+)", piece)
        shape = shape.group(1) if shape else ""
        rest = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", match.group(3))
        if "DO " in rest:
            fail(f"{net}: via arrays (DO ... BY ...) are not read")
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", rest)
        points = []
        last = None
        for at, token in enumerate(tokens):
            if token.startswith("("):
                match = POINT.fullmatch(token)
                if not match:
                    fail(f"{net}: cannot read point {token}")
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                last = (x, y)
                points.append(last)
            else:
                if token not in vias:
                    fail(f"{net}: unknown via {token}")
                if last is None:
                    fail(f"{net}: via {token} without a point")
                placed_vias.append((token, last[0], last[1]))
                if at != len(tokens) - 1:
                    fail(f"{net}: a path that goes on after via {token} is not read")
        for start, end in zip(points, points[1:]):
            if start[0] != end[0] and start[1] != end[1]:
                fail(f"{net}: diagonal wire {start} {end}")
            if start != end:
                wires.append((layer, start, end, width, shape))
    return wires, placed_vias


# READING CONFIGURATIONS AND RUNS

def read_config(path, root, seen=None):
    seen = seen or set()
    full = os.path.join(root, path) if not os.path.isabs(path) else path
    if full in seen:
        fail(f"include loop at {path}")
    seen.add(full)
    with open(full, "rb") as handle:
        data = tomllib.load(handle)
    merged = {"sources": {}, "def": None, "files": {}}
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        sub = read_config(include, root, seen)
        merged["sources"].update(sub["sources"])
        merged["files"].update(sub["files"])
    for net, points in data.get("power", {}).get("sources", {}).items():
        merged["sources"][net] = points
    merged["files"].update(data.get("files", {}))
    merged["def"] = merged["files"].get("def")
    return merged


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return json.load(handle)


def run_drop(report, folder, net):
    """The run's worst static drop of a net in %, from its report, held against its ir log."""
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    figure = None
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
            if match:
                figure = float(match.group(1))
    log = os.path.join(folder, "ir", f"{net}.log")
    logged = None
    if os.path.exists(log):
        with open(log) as handle:
            for line in handle:
                if line.startswith("Percentage drop"):
                    logged = float(line.split(":")[1].strip().rstrip("%").strip())
    if figure is None and logged is None:
        fail(f"{folder}: no drop figure for {net} in report.json or ir/{net}.log")
    if figure is not None and logged is not None and abs(figure - logged) > 0.01:
        fail(f"{folder}: report.json gives {figure} % for {net}, its ir log {logged} %")
    return figure if figure is not None else logged


def read_power_table(path):
    rows = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != wanted:
            fail(f"{path}: columns {header}, expected {wanted}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} columns")
            try:
                rows[row[0].replace("\\", "")] = (row[1], float(row[5]))
            except ValueError:
                fail(f"{path}:{number}: cannot read power '{row[5]}'")
    return rows


def source_currents(folder, net, sources, pins, units):
    """Current leaving each feed point of a lane's own run, from its segment currents."""
    path = os.path.join(folder, "ir", f"{net}.current.csv")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    segments = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7 or not header[0].startswith("Node0 Layer"):
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                fail(f"{path}:{number}: {len(row)} columns")
            try:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 abs(float(row[6]))))
            except ValueError:
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
    nodes = defaultdict(set)
    for layer, x0, y0, other, x1, y1, _ in segments:
        nodes[layer].add((x0, y0))
        nodes[other].add((x1, y1))

    # The run feeds a point over a square of the strap's width around it. Where no node of its grid lies in
    # that square, the square is stretched to the nearest node on the strap, so the same is done here.
    boxes = []
    for layer, x, y in sources:
        strap = None
        for pin_layer, rect in pins:
            if pin_layer == layer and rect[0] - 1e-6 <= x <= rect[2] + 1e-6 and rect[1] - 1e-6 <= y <= rect[3] + 1e-6:
                if strap is None or (rect[2] - rect[0]) * (rect[3] - rect[1]) > (strap[2] - strap[0]) * (strap[3] - strap[1]):
                    strap = rect
        if strap is None:
            fail(f"lane source {layer} ({x}, {y}) of {net} is on no pin shape of the lane")
        half = min(strap[2] - strap[0], strap[3] - strap[1]) / 2 + 1e-6
        box = [x - half, y - half, x + half, y + half]
        on_strap = [(nx, ny) for nx, ny in nodes.get(layer, ())
                    if strap[0] - 1e-6 <= nx <= strap[2] + 1e-6 and strap[1] - 1e-6 <= ny <= strap[3] + 1e-6]
        if not on_strap:
            fail(f"the lane's run of {net} has no node on the strap of source {layer} ({x}, {y})")
        if not any(box[0] <= nx <= box[2] and box[1] <= ny <= box[3] for nx, ny in on_strap):
            nx, ny = min(on_strap, key=lambda point: math.hypot(point[0] - x, point[1] - y))
            box = [min(box[0], nx - 1e-6), min(box[1], ny - 1e-6), max(box[2], nx + 1e-6), max(box[3], ny + 1e-6)]
        boxes.append((layer, *box))

    def inside(layer, x, y):
        for index, box in enumerate(boxes):
            if box[0] == layer and box[1] <= x <= box[3] and box[2] <= y <= box[4]:
                return index
        return None

    totals = [0.0] * len(boxes)
    source_layers = {box[0] for box in boxes}
    for layer, x0, y0, other, x1, y1, current in segments:
        if layer not in source_layers and other not in source_layers:
            continue
        first = inside(layer, x0, y0)
        second = inside(other, x1, y1)
        if (first is None) != (second is None):
            totals[first if first is not None else second] += current
    return totals


# THE GRID

class Grid:
    def __init__(self, tech, units):
        self.tech = tech
        self.units = units
        self.keys = {}
        self.layer_of = []
        self.parent = []
        self.wires = []  # layer, horizontal, centre, low, high, width, shape
        self.along = []  # positions of nodes along each wire
        self.index = defaultdict(list)
        self.resistors = []
        self.via_nodes = []

    def node(self, layer, x, y):
        key = (layer, x, y)
        found = self.keys.get(key)
        if found is None:
            found = len(self.parent)
            self.keys[key] = found
            self.layer_of.append(layer)
            self.parent.append(found)
        return found

    def root(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def add_wire(self, layer, start, end, width, shape):
        if layer not in self.tech["sheet"]:
            fail(f"layer {layer} has no sheet resistance")
        horizontal = start[1] == end[1]
        if horizontal:
            centre, low, high = start[1], min(start[0], end[0]), max(start[0], end[0])
        else:
            centre, low, high = start[0], min(start[1], end[1]), max(start[1], end[1])
        number = len(self.wires)
        self.wires.append((layer, horizontal, centre, low, high, width, shape))
        self.along.append({low, high})
        half = width // 2
        if horizontal:
            box = (low, centre - half, high, centre + half)
        else:
            box = (centre - half, low, centre + half, high)
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.index[(layer, bx, by)].append(number)
        return number

    def wires_at(self, layer, x, y):
        found = []
        for number in self.index.get((layer, x // BUCKET, y // BUCKET), ()):
            _, horizontal, centre, low, high, width, _ = self.wires[number]
            half = width / 2
            along, across = (x, y) if horizontal else (y, x)
            if low <= along <= high and abs(across - centre) <= half:
                found.append(number)
        return found

    def attach(self, number, position):
        layer, horizontal, centre, *_ = self.wires[number]
        self.along[number].add(position)
        return self.node(layer, position, centre) if horizontal else self.node(layer, centre, position)

    def land(self, layer, x, y):
        """A node at a point, joined to every wire of the layer under it; None if no wire is there."""
        numbers = self.wires_at(layer, x, y)
        point = self.node(layer, x, y)
        for number in numbers:
            horizontal = self.wires[number][1]
            self.join(point, self.attach(number, x if horizontal else y))
        return point, bool(numbers)

    def connect_wires(self):
        """Joins wires of one layer where one ends on another or where they cross."""
        for number, (layer, horizontal, centre, low, high, width, _) in enumerate(list(self.wires)):
            for position in (low, high):
                x, y = (position, centre) if horizontal else (centre, position)
                for other in self.wires_at(layer, x, y):
                    if other != number:
                        other_horizontal = self.wires[other][1]
                        self.join(self.attach(number, position), self.attach(other, x if other_horizontal else y))
        by_layer = defaultdict(lambda: ([], []))
        for number, wire in enumerate(self.wires):
            by_layer[wire[0]][0 if wire[1] else 1].append(number)
        for layer, (horizontals, verticals) in by_layer.items():
            horizontals.sort(key=lambda number: self.wires[number][2])
            centres = [self.wires[number][2] for number in horizontals]
            for vertical in verticals:
                _, _, x, low, high, _, _ = self.wires[vertical]
                for at in range(bisect.bisect_left(centres, low), bisect.bisect_right(centres, high)):
                    horizontal = horizontals[at]
                    _, _, y, left, right, _, _ = self.wires[horizontal]
                    if left <= x <= right:
                        self.attach(vertical, y)
                        self.attach(horizontal, x)

    def add_via(self, via, x, y):
        bottom, _ = self.land(via["bottom"], x, y)
        top, _ = self.land(via["top"], x, y)
        if via["cut"] not in self.tech["cut"]:
            fail(f"cut layer {via['cut']} has no resistance")
        if via["cuts"] < 1:
            fail(f"a via on {via['cut']} has no cuts")
        self.resistors.append((bottom, top, self.tech["cut"][via["cut"]] / via["cuts"]))
        self.via_nodes.append((via, x, y, bottom))

    def build_wire_resistors(self):
        for number, (layer, horizontal, centre, *_ , width, _) in enumerate(self.wires):
            positions = sorted(self.along[number])
            sheet = self.tech["sheet"][layer]
            for first, second in zip(positions, positions[1:]):
                if width <= 0:
                    continue
                a = self.node(layer, first, centre) if horizontal else self.node(layer, centre, first)
                b = self.node(layer, second, centre) if horizontal else self.node(layer, centre, second)
                self.resistors.append((a, b, sheet * (second - first) / width))


def solve(grid, currents, sources):
    count = len(grid.parent)
    roots = np.array([grid.root(node) for node in range(count)])
    first = np.array([roots[a] for a, _, _ in grid.resistors])
    second = np.array([roots[b] for _, b, _ in grid.resistors])
    ohms = np.array([r for _, _, r in grid.resistors])
    keep = first != second
    if np.any(ohms[keep] <= 0):
        fail("a resistor of zero or negative value")
    first, second, conductance = first[keep], second[keep], 1.0 / ohms[keep]
    adjacency = sparse.coo_matrix((np.ones(len(first)), (first, second)), shape=(count, count)).tocsr()
    _, labels = csgraph.connected_components(adjacency, directed=False)
    load = np.zeros(count)
    for node, amps in currents.items():
        load[roots[node]] += amps
    fed = np.zeros(count, dtype=bool)
    for node in sources:
        fed[roots[node]] = True
    fed_labels = set(labels[fed])
    reached = np.isin(labels, list(fed_labels))
    unfed_load = load[~reached].sum()
    if abs(unfed_load) > 0:
        fail(f"{unfed_load * 1e3:.4f} mA is drawn from nodes that no feed point reaches")
    unknown = reached & ~fed & (roots == np.arange(count))
    position = -np.ones(count, dtype=int)
    position[unknown] = np.arange(unknown.sum())
    rows, columns, values = [], [], []
    diagonal = np.zeros(unknown.sum())
    for a, b, g in ((first, second, conductance), (second, first, conductance)):
        inner = unknown[a]
        np.add.at(diagonal, position[a[inner]], g[inner])
        both = inner & unknown[b]
        rows.append(position[a[both]])
        columns.append(position[b[both]])
        values.append(-g[both])
    size = int(unknown.sum())
    matrix = sparse.coo_matrix((np.concatenate(values + [diagonal]),
                                (np.concatenate(rows + [np.arange(size)]), np.concatenate(columns + [np.arange(size)]))),
                               shape=(size, size)).tocsc()
    drop_unknown = sparse_linalg.spsolve(matrix, load[unknown], permc_spec="COLAMD")
    if not np.all(np.isfinite(drop_unknown)):
        fail("the solver returned a non-finite drop")
    residual = np.abs(matrix @ drop_unknown - load[unknown]).max() if size else 0.0
    if residual > 1e-9 * max(1.0, np.abs(load).sum()):
        fail(f"the solver's residual is {residual:.3e} A")
    drop = np.zeros(count)
    drop[unknown] = drop_unknown
    return drop[roots], size + int(fed.sum()), int(keep.sum())


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Static supply drop of a top with its hardened lanes' current "
                                     "drawn at their feed points.")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--lef", action="append", default=[], help="cell, RAM and lane LEFs")
    parser.add_argument("--signoff-out", required=True, help="the top's sign-off output folder")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--edited-copy-of", help="the DEF of the sign-off run, when --def is an edited copy of it")
    parser.add_argument("--lane-macro", help="master name of the hardened lane")
    parser.add_argument("--lane-signoff-out", help="the lane's own sign-off output folder, in the top's feed")
    parser.add_argument("--lane-config", help="the lane's own sign-off configuration")
    parser.add_argument("--lanes-left-out", action="store_true", help="leave the lanes' current out")
    parser.add_argument("--root", default=".", help="project root, for the configurations' paths")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--level-limit", type=float, default=1.5, help="% of the supply, top and lane each")
    parser.add_argument("--sum-limit", type=float, default=3.0, help="% of the supply, top and lane together")
    parser.add_argument("--title", default="")
    parser.add_argument("--report", required=True)
    parser.add_argument("--drops", help="CSV of the drop at every instance and feed point")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    failures = []
    try:
        run(args, say, failures)
    except DropError as error:
        failures.append(str(error))
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        failures.append(f"{type(error).__name__}: {error}")
    for failure in failures:
        if not failure.startswith("FAIL"):
            say(f"FAIL {failure}")
    say("SUPPLY DROP " + ("FAIL" if failures else "PASS"))
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def run(args, say, failures):
    started = time.time()
    volts = args.volts
    tech = read_tech_lef(args.tech_lef)
    macros = read_macro_lefs(args.lef)
    config = read_config(args.config, args.root)
    say(f"supply drop of {args.title or args.def_path}")
    say(f"layout {args.def_path}")

    # LAYOUT OF THE RUN
    report = run_report(args.signoff_out)
    judged = args.edited_copy_of or args.def_path
    if config["def"] is None:
        fail(f"{args.config} names no [files] def")
    recorded = report.get("inputs", {}).get(config["def"])
    if recorded is None:
        fail(f"{args.signoff_out}/report.json lists no input {config['def']}")
    if sha256(judged) != recorded:
        fail(f"{judged} is not the layout that the sign-off run in {args.signoff_out} read ({config['def']})")
    say(f"the layout is the one that the sign-off run read: {config['def']} (sha256 {recorded[:12]})"
        + (f", and --def is an edited copy of it" if args.edited_copy_of else ""))

    say("")
    say("RESISTANCES (technology LEF)")
    say("  " + ", ".join(f"{layer} {tech['sheet'][layer]}" for layer in tech["order"] if layer in tech["sheet"])
        + " ohm/sq")
    say("  " + ", ".join(f"{layer} {tech['cut'][layer]}" for layer in tech["order"] if layer in tech["cut"])
        + " ohm per cut")

    units, die, sections = read_def(args.def_path)
    scale = units
    vias = dict(tech["vias"])
    vias.update(read_def_vias(sections["VIAS"], tech))
    components = read_components(sections["COMPONENTS"])
    power = read_power_table(os.path.join(args.signoff_out, "power", "instances.tsv"))

    lanes = []
    lane_power_w = None
    lane_drop = {}
    lane_report = None
    if args.lane_macro:
        lanes = sorted(name for name, component in components.items() if component["master"] == args.lane_macro)
        if not lanes:
            fail(f"no instance of {args.lane_macro} in the layout")
        if args.lane_macro not in macros:
            fail(f"no LEF of {args.lane_macro} among --lef")
        if not args.lanes_left_out:
            if not args.lane_signoff_out or not args.lane_config:
                fail("the lanes need --lane-signoff-out and --lane-config, or --lanes-left-out")
            lane_report = run_report(args.lane_signoff_out)
            lane_power_w = lane_report.get("figures", {}).get("power_mw")
            if lane_power_w is None:
                fail(f"{args.lane_signoff_out}/report.json has no power_mw")
            lane_power_w /= 1e3
            for net in NETS:
                lane_drop[net] = run_drop(lane_report, args.lane_signoff_out, net)
    else:
        unknown_blocks = sorted({c["master"] for c in components.values()
                                 if macros.get(c["master"], {}).get("class") == "BLOCK"
                                 and not c["master"].startswith("RM_IHPSG13")})
        if unknown_blocks:
            fail(f"hardened blocks {unknown_blocks} in the layout, and no --lane-macro")

    figures = {}
    totals = {}
    for net in NETS:
        say("")
        say(f"NET {net}")
        net_started = time.time()
        grid = Grid(tech, units)
        wires, placed_vias = read_special_net(sections["SPECIALNETS"], net, vias)
        for layer, start, end, width, shape in wires:
            grid.add_wire(layer, start, end, width, shape)
        grid.connect_wires()
        for name, x, y in placed_vias:
            grid.add_via(vias[name], x, y)

        # FEED POINTS OF THE TOP
        source_nodes = []
        if net in config["sources"]:
            for layer, x, y in config["sources"][net]:
                px, py = round(x * scale), round(y * scale)
                node, on_wire = grid.land(layer, px, py)
                if not on_wire:
                    fail(f"{net} source {layer} ({x}, {y}) is on no wire of the net")
                source_nodes.append(node)
            feed = f"{len(source_nodes)} points of power.sources"
            pin_boxes = None
        else:
            boxes = read_pins(sections["PINS"], net)
            if not boxes:
                fail(f"{net} has neither block pins nor power.sources")
            highest = max((box[0] for box in boxes), key=tech["order"].index)
            pin_boxes = [box for box in boxes if box[0] == highest]
            feed = f"{len(pin_boxes)} pin shapes on {highest}"

        # TOP CELLS AND RAMS
        currents = defaultdict(float)
        cell_nodes = {}
        clamped = 0
        top_amps = 0.0
        lane_rows = []
        for instance, (cell, watts) in power.items():
            if watts < 0:
                clamped += 1
                watts = 0.0
            component = components.get(instance)
            if component is None:
                if watts > 0:
                    fail(f"{instance} ({cell}) has {watts:.3e} W and is not in the layout")
                continue
            if component["master"] != cell:
                fail(f"{instance} is {cell} in the power table and {component['master']} in the layout")
            if args.lane_macro and cell == args.lane_macro:
                lane_rows.append((instance, watts))
                continue
            if watts == 0:
                continue
            amps = watts / volts
            macro = macros.get(cell)
            if macro is None or macro["size"] is None:
                fail(f"no LEF size of {cell} ({instance})")
            if not component["placed"]:
                fail(f"{instance} is not placed")
            width = round(macro["size"][0] * scale)
            height = round(macro["size"][1] * scale)
            if macro["class"] == "BLOCK":
                orient = component["orient"]
                if orient in ("N", "S", "FN", "FS"):
                    outline = (component["x"], component["y"], component["x"] + width, component["y"] + height)
                else:
                    outline = (component["x"], component["y"], component["x"] + height, component["y"] + width)
                points = sorted({(x, y, node) for via, x, y, node in grid.via_nodes
                                 if outline[0] <= x <= outline[2] and outline[1] <= y <= outline[3]
                                 and not grid.wires_at(via["bottom"], x, y)})
                if not points:
                    fail(f"{instance} ({cell}) draws {amps * 1e3:.3f} mA and no via of {net} lands inside it")
                lowest = min(tech["order"].index(grid.layer_of[node]) for _, _, node in points)
                points = [p for p in points if tech["order"].index(grid.layer_of[p[2]]) == lowest]
                for _, _, node in points:
                    currents[node] += amps / len(points)
                cell_nodes[instance] = [node for _, _, node in points]
                top_amps += amps
                continue
            if abs(height - round(ROW_HEIGHT_UM * scale)) > 1:
                fail(f"{instance} ({cell}) is {macro['size'][1]} um high, not one row")
            orient = component["orient"]
            low_rail = (net == "VSS") == (orient in ("N", "FN"))
            rail = component["y"] if low_rail else component["y"] + height
            centre = component["x"] + width // 2
            node = rail_node(grid, rail, centre, component["x"], component["x"] + width)
            if node is None:
                fail(f"{instance} ({cell}) has no Metal1 rail of {net} at y {rail / scale} under it")
            currents[node] += amps
            cell_nodes[instance] = [node]
            top_amps += amps

        # LANES
        feed_nodes = {}
        each_lane = defaultdict(float)
        lane_amps = 0.0
        if args.lane_macro and not args.lanes_left_out:
            if sorted(name for name, _ in lane_rows) != lanes:
                fail(f"the power table lists {sorted(n for n, _ in lane_rows)}, the layout {lanes}")
            lane_config = read_config(args.lane_config, args.root)
            lane_sources = lane_config["sources"].get(net)
            if not lane_sources:
                fail(f"{args.lane_config} gives no power.sources for {net}")
            macro = macros[args.lane_macro]
            pins = macro["pins"].get(net)
            if not pins:
                fail(f"the LEF of {args.lane_macro} has no {net} pin shapes")
            per_source = source_currents(args.lane_signoff_out, net, lane_sources, pins, units)
            total = sum(per_source)
            expected = lane_power_w / volts
            say(f"  lane's own run: {len(per_source)} feed points carry {total * 1e3:.3f} mA, "
                f"its power {lane_power_w * 1e3:.2f} mW gives {expected * 1e3:.3f} mA")
            if abs(total - expected) > 0.01 * expected:
                fail(f"{net}: the lane's feed points carry {total * 1e3:.3f} mA, not its "
                     f"{expected * 1e3:.3f} mA within 1%")
            width_um, height_um = macro["size"]
            for lane in lanes:
                component = components[lane]
                nodes = []
                for (layer, x, y), amps in zip(lane_sources, per_source):
                    lx, ly = orient_point(component["orient"], x, y, width_um, height_um)
                    px, py = round(component["x"] + lx * scale), round(component["y"] + ly * scale)
                    meets = False
                    for pin_layer, rect in pins:
                        if pin_layer != layer:
                            continue
                        box = orient_box(component["orient"], rect, width_um, height_um)
                        box = [component["x"] + box[0] * scale, component["y"] + box[1] * scale,
                               component["x"] + box[2] * scale, component["y"] + box[3] * scale]
                        if box[0] - 1 <= px <= box[2] + 1 and box[1] - 1 <= py <= box[3] + 1:
                            meets = True
                    if not meets:
                        fail(f"{lane}: feed point {layer} ({px / scale}, {py / scale}) is on no pin shape of the lane")
                    node, on_wire = grid.land(layer, px, py)
                    if not on_wire:
                        on_wire = any(v["bottom"] == layer or v["top"] == layer
                                      for v, vx, vy, _ in grid.via_nodes if (vx, vy) == (px, py))
                    if not on_wire:
                        failures.append(f"FAIL {net} {lane}: feed point not on the top's grid, {layer} "
                                        f"({px / scale:.3f}, {py / scale:.3f}) from lane point ({x}, {y})")
                        say(failures[-1])
                        continue
                    currents[node] += amps
                    nodes.append(node)
                    lane_amps += amps
                    each_lane[lane] += amps
                feed_nodes[lane] = nodes
            if any(f.startswith(f"FAIL {net}") for f in failures):
                fail(f"{net}: feed point not on the top's grid, so the check cannot go on")
        elif args.lane_macro:
            say(f"  the current of {len(lanes)} lanes is left out")

        grid.build_wire_resistors()
        if pin_boxes is not None:
            on_layer = [(x, y, node) for (layer, x, y), node in grid.keys.items() if layer == pin_boxes[0][0]]
            xs = np.array([x for x, _, _ in on_layer])
            ys = np.array([y for _, y, _ in on_layer])
            numbers = np.array([node for _, _, node in on_layer])
            for layer, x0, y0, x1, y1 in pin_boxes:
                inside = (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)
                if not inside.any():
                    fail(f"{net}: no wire of the net in its pin shape {layer} ({x0 / scale}, {y0 / scale}) "
                         f"({x1 / scale}, {y1 / scale})")
                source_nodes.extend(int(node) for node in numbers[inside])
        drop, node_count, resistor_count = solve(grid, currents, source_nodes)

        # FIGURES
        def worst(nodes):
            return max((drop[node] for node in nodes), default=0.0)

        if args.drops:
            with open(args.drops, "w" if net == NETS[0] else "a") as handle:
                if net == NETS[0]:
                    handle.write("net,instance,drop_mv\n")
                for instance, nodes in cell_nodes.items():
                    handle.write(f"{net},{instance},{worst(nodes) * 1e3:.4f}\n")
                for lane, nodes in feed_nodes.items():
                    handle.write(f"{net},{lane},{worst(nodes) * 1e3:.4f}\n")

        top_worst = 0.0
        top_where = "-"
        for instance, nodes in cell_nodes.items():
            value = worst(nodes)
            if value > top_worst:
                top_worst, top_where = value, instance
        per_lane = {lane: worst(nodes) for lane, nodes in feed_nodes.items()}
        say(f"  fed over {feed}; {node_count} nodes, {resistor_count} resistors, {time.time() - net_started:.1f} s")
        if clamped:
            say(f"  {clamped} instances with a negative total power count as zero")
        say(f"  currents: top cells and RAMs {top_amps * 1e3:.3f} mA, lanes {lane_amps * 1e3:.3f} mA"
            + "".join(f" ({lane} {each_lane[lane] * 1e3:.3f})" for lane in lanes if lane in each_lane)
            + f", total {(top_amps + lane_amps) * 1e3:.3f} mA")
        say(f"  top cells: worst {percent(top_worst, volts):.4f} % ({top_worst * 1e3:.3f} mV) at {top_where}")
        for lane, value in per_lane.items():
            say(f"  {lane} feed points: worst {percent(value, volts):.4f} % ({value * 1e3:.3f} mV); "
                f"with the lane's own {lane_drop[net]:.4f} %: {percent(value, volts) + lane_drop[net]:.4f} %")
        if lane_drop:
            say(f"  lane's own run: {lane_drop[net]:.4f} % ({lane_drop[net] * volts * 10:.3f} mV)")
        signed = {}
        for item in report.get("checks", {}).get("ir", {}).get("items", []):
            if item.get("name") == f"drop/{net}":
                signed = item.get("text", "")
        say(f"  the sign-off's ir check of this top: {signed or 'no figure'}")
        figures[net] = {"top": percent(top_worst, volts),
                        "feed": max((percent(v, volts) for v in per_lane.values()), default=None),
                        "lane": lane_drop.get(net),
                        "sum": max((percent(v, volts) + lane_drop[net] for v in per_lane.values()), default=None)}
        totals[net] = (top_amps, lane_amps)

    # VERDICT
    say("")
    say("LIMITS")
    for net in NETS:
        figure = figures[net]
        top_level = max(figure["top"], figure["feed"] or 0.0)
        judge(say, failures, f"{net} top", top_level, args.level_limit, volts,
              "top cells and lane feed points on the top's grid")
        if figure["lane"] is not None:
            judge(say, failures, f"{net} lane", figure["lane"], args.level_limit, volts, "the lane's own run")
            judge(say, failures, f"{net} sum", figure["sum"], args.sum_limit, volts, "feed point drop and the lane's own")
        else:
            say(f"NOT CHECKED {net} lane and sum: no lane current in this run")
    say(f"run time {time.time() - started:.0f} s")


def rail_node(grid, rail, centre, left, right):
    best = None
    for bx in range(left // BUCKET, right // BUCKET + 1):
        for number in grid.index.get(("Metal1", bx, rail // BUCKET), ()):
            layer, horizontal, y, low, high, _, _ = grid.wires[number]
            if not horizontal or y != rail or high < left or low > right:
                continue
            x = min(max(centre, low), high)
            if best is None or abs(x - centre) < abs(best[1] - centre):
                best = (number, x)
    if best is None:
        return None
    return grid.attach(best[0], best[1])


def percent(volts_drop, supply):
    return 100.0 * volts_drop / supply


def judge(say, failures, name, value, limit, volts, what):
    verdict = "PASS" if value <= limit else "FAIL"
    line = f"{verdict} {name} {value:.4f} % ({value * volts * 10:.3f} mV), at most {limit} % ({what})"
    say(line)
    if verdict == "FAIL":
        failures.append(line)


if __name__ == "__main__":
    sys.exit(main())
