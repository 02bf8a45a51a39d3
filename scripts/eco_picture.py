import argparse
import fnmatch
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

ORIENTATIONS = {
    "N": db.Trans.R0,
    "W": db.Trans.R90,
    "S": db.Trans.R180,
    "E": db.Trans.R270,
    "FN": db.Trans.M90,
    "FS": db.Trans.M0,
    "FW": db.Trans.M45,
    "FE": db.Trans.M135,
}

LAYER_COLOURS = {
    "Metal1": 0x8C564B,
    "Metal2": 0x1F77B4,
    "Metal3": 0x2CA02C,
    "Metal4": 0x9467BD,
    "Metal5": 0x17BECF,
    "TopMetal1": 0xBCBD22,
    "TopMetal2": 0x7F7F7F,
}
SPARE_COLOURS = [0xE377C2, 0x393B79, 0x637939, 0x8C6D31]
NEW_NET_COLOUR = 0xD62728
NEW_CELL_COLOUR = 0xFFB000

SOLID, HOLLOW = 0, 1
PIXELS_TEXT = 17
PIXELS_TITLE = 20
PIXELS_GAP = 36


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class DefError(Exception):
    pass


# LEF READING

def read_lefs(paths):
    macros = {}
    layer_type = {}
    layer_width = {}
    vias = {}
    for path in paths:
        macro = layer = via = None
        via_layer = None
        in_properties = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0].upper()
                if in_properties:
                    in_properties = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                    continue
                if macro is not None:
                    if key == "SIZE":
                        macros[macro] = (float(words[1]), float(words[3]))
                    elif key == "END" and len(words) > 1 and words[1] == macro:
                        macro = None
                    continue
                if via is not None:
                    if key == "LAYER":
                        via_layer = words[1]
                    elif key == "RECT" and via_layer is not None:
                        x1, y1, x2, y2 = (float(value) for value in words[1:5])
                        vias[via].append((via_layer, (x1, y1, x2, y2)))
                    elif key == "END" and len(words) > 1 and words[1] == via:
                        via = None
                    continue
                if layer is not None:
                    if key == "TYPE":
                        layer_type[layer] = words[1].upper()
                    elif key == "WIDTH" and len(words) == 3 and layer not in layer_width:
                        layer_width[layer] = float(words[1])
                    elif key == "END" and len(words) > 1 and words[1] == layer:
                        layer = None
                    continue
                if key == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif key == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif key == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif key == "VIA" and len(words) >= 2:
                    via = words[1]
                    via_layer = None
                    vias[via] = []
    return macros, layer_type, layer_width, vias


# DEF READING

def statements(handle, first_line):
    # Yield the token lists of one section, one statement each.
    tokens = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            return
        tokens.extend(words)
        if tokens[-1] == ";":
            yield tokens
            tokens = []
    raise DefError(f"section opened at line {first_line} has no END")


def skip_statements(handle, wanted):
    # Net statements run over many lines: skip the unwanted ones without splitting them.
    keep = None
    tokens = []
    for line in handle:
        stripped = line.strip()
        if not stripped:
            continue
        if keep is None:
            if stripped.startswith("END NETS"):
                return
            if not stripped.startswith("- "):
                raise DefError(f"unexpected line in NETS: {stripped[:80]}")
            name = unescape(stripped.split(None, 2)[1])
            keep = name in wanted
            tokens = []
        if keep:
            tokens.extend(stripped.split())
        if stripped.endswith(";"):
            if keep:
                yield tokens
            keep = None
    raise DefError("NETS has no END")


def read_def(path, wanted_nets, want_components=True):
    design = {
        "name": "",
        "units": None,
        "components": [],
        "nets": {},
        "net_names": set(),
        "vias": {},
        "rules": {},
    }
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                design["name"] = words[1]
            elif key == "UNITS":
                design["units"] = int(words[3])
            elif key == "VIAS" and want_components:
                # Vias drawn as polygons are left out, so a net that uses one fails as unknown.
                for tokens in statements(handle, number):
                    via = parse_def_via(tokens)
                    if via:
                        design["vias"][tokens[1]] = via
            elif key == "NONDEFAULTRULES" and want_components:
                for tokens in statements(handle, number):
                    design["rules"][tokens[1]] = parse_rule(tokens)
            elif key == "COMPONENTS" and want_components:
                for tokens in statements(handle, number):
                    component = parse_component(tokens)
                    if component:
                        design["components"].append(component)
            elif key == "NETS":
                if wanted_nets is None:
                    names = design["net_names"]
                    for net_line in handle:
                        stripped = net_line.lstrip()
                        if stripped.startswith("- "):
                            names.add(unescape(stripped.split(None, 2)[1]))
                        elif stripped.startswith("END NETS"):
                            break
                else:
                    for tokens in skip_statements(handle, wanted_nets):
                        name = unescape(tokens[1])
                        design["nets"][name] = tokens
                break
    if design["units"] is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    return design


def parse_component(tokens):
    if tokens[0] != "-" or len(tokens) < 4:
        raise DefError(f"bad COMPONENTS line: {' '.join(tokens[:6])}")
    name, macro = unescape(tokens[1]), tokens[2]
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise DefError(f"component {name}: bad location")
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            orientation = tokens[index + 5]
            if orientation not in ORIENTATIONS:
                raise DefError(f"component {name}: orientation {orientation}")
            return (name, macro, x, y, orientation)
    return None


def parse_def_via(tokens):
    options = {}
    index = 2
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            values = []
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                values.append(tokens[index])
                index += 1
            options.setdefault(key, []).append(values)
        else:
            index += 1
    if "POLYGON" in options:
        return None
    shapes = []
    if "VIARULE" in options:
        cut_layer = options["LAYERS"][0][1]
        cut_x, cut_y = (int(value) for value in options["CUTSIZE"][0])
        space_x, space_y = (int(value) for value in options["CUTSPACING"][0])
        rows, columns = (int(value) for value in options.get("ROWCOL", [["1", "1"]])[0])
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", [["0", "0"]])[0])
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for row in range(rows):
            for column in range(columns):
                x1 = origin_x - width // 2 + column * (cut_x + space_x)
                y1 = origin_y - height // 2 + row * (cut_y + space_y)
                shapes.append((cut_layer, (x1, y1, x1 + cut_x, y1 + cut_y)))
        layers = options["LAYERS"][0]
    else:
        layers = []
        for values in options.get("RECT", []):
            x1, y1, x2, y2 = (int(value) for value in values[1:] if value not in ("(", ")"))
            shapes.append((values[0], (x1, y1, x2, y2)))
            layers.append(values[0])
    return shapes, layers


def parse_rule(tokens):
    widths = {}
    for index, word in enumerate(tokens):
        if word == "LAYER" and tokens[index + 2] == "WIDTH":
            widths[tokens[index + 1]] = int(tokens[index + 3])
    return widths


# NET ROUTING

def parse_routing(name, tokens, layer_width, rules, via_layers):
    # Return wires as (layer, points, width, extensions), patches as (layer, box) and vias.
    rule = None
    for index, word in enumerate(tokens):
        if word == "NONDEFAULTRULE":
            rule = rules.get(tokens[index + 1])
            if rule is None:
                raise DefError(f"net {name}: unknown rule {tokens[index + 1]}")
    wires, shapes, vias = [], [], []

    def width_of(layer, taper):
        if layer not in layer_width:
            raise DefError(f"net {name}: no width for layer {layer}")
        if rule and not taper and layer in rule:
            return rule[layer]
        return layer_width[layer]

    def close(layer, points, extensions, taper):
        if len(points) > 1:
            wires.append((layer, list(points), width_of(layer, taper), list(extensions)))

    index = 0
    count = len(tokens)
    while index < count:
        if not (tokens[index] == "+" and index + 1 < count
                and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
            index += 1
            continue
        index += 2
        finished = False
        while not finished:
            layer = tokens[index]
            index += 1
            taper = False
            points, extensions = [], []
            last = None
            while True:
                word = tokens[index]
                if word == "TAPER":
                    taper = True
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif word == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    if len(values) not in (2, 3) or ("*" in values[:2] and last is None):
                        raise DefError(f"net {name}: bad point ( {' '.join(values)} )")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    points.append(last)
                    extensions.append(int(values[2]) if len(values) == 3 else None)
                    index = end + 1
                elif word == "RECT":
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                        raise DefError(f"net {name}: bad RECT")
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                    shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                    index += 7
                elif word == "VIRTUAL":
                    close(layer, points, extensions, taper)
                    points, extensions = [], []
                    index += 1
                elif word == "NEW":
                    close(layer, points, extensions, taper)
                    index += 1
                    break
                elif word in (";", "+"):
                    close(layer, points, extensions, taper)
                    finished = True
                    break
                else:
                    if last is None:
                        raise DefError(f"net {name}: via {word} before any point")
                    if word not in via_layers:
                        raise DefError(f"net {name}: unknown via {word}")
                    close(layer, points, extensions, taper)
                    vias.append((word, last))
                    index += 1
                    if tokens[index] in ORIENTATIONS:
                        raise DefError(f"net {name}: rotated via {word} is not handled")
                    others = [other for other in via_layers[word] if other != layer]
                    if len(others) != 1:
                        raise DefError(f"net {name}: via {word} does not join {layer} to one other layer")
                    layer = others[0]
                    points, extensions = [last], [None]
    return wires, shapes, vias


def nets_from_log(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("ECO nets routed again:"):
                head, names = line.split(":", 1)[1].split(":", 1)
                names = names.split()
                if int(head) != len(names):
                    raise DefError(f"{path}: count {head} but {len(names)} names")
                return names
    raise DefError(f"{path}: no 'ECO nets routed again:' line")


# CLUSTERS

def group_boxes(boxes, distance):
    groups = []
    for box in boxes:
        joined = [group for group in groups
                  if any(box.enlarged(distance, distance).overlaps(other) for other in group)]
        merged = [box]
        for group in joined:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    result = []
    for group in groups:
        bound = db.Box()
        for box in group:
            bound += box
        result.append(bound)
    return sorted(result, key=lambda box: (box.left, box.bottom))


# DRAWING

class Picture:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("eco_picture")
        self.styles = []
        self.layers = {}
        self.extent = db.Box()

    def layer(self, key, fill, frame, pattern, width=1):
        # Layers registered first are drawn on top.
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
            self.styles.append((self.layers[key], fill, frame, pattern, width))

    def add(self, key, shape):
        self.top.shapes(self.layers[key]).insert(shape)
        if not isinstance(shape, db.Text):
            self.extent += shape.bbox()

    def text(self, string, size, x, y):
        text = db.Text(string, db.Trans(x, y))
        text.size = size
        text.halign = db.Text.HAlignLeft
        text.valign = db.Text.VAlignBottom
        self.add("text", text)
        box = text_box(string, size, x, y)
        self.extent += box
        return box

    def render(self, path, width_pixels, box):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-visible", "true"), ("text-font", "2"), ("text-color", "#000000"),
                           ("apply-text-trans", "true"), ("default-text-size", "1"),
                           ("drawing-workers", "1")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern, width in reversed(self.styles):
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height_pixels = round(width_pixels * box.height() / box.width())
        view.save_image_with_options(path, width_pixels, height_pixels, 0, 2, 0,
                                     db.DBox.from_ibox(box) * self.layout.dbu, False)
        return height_pixels


def text_box(string, size, x, y):
    # The stroke font advances about 0.85 of the text size per character.
    return db.Box(x, y - size // 4, x + round(0.85 * size * len(string)), y + size)


def label_place(string, size, cell, panel, taken, wires):
    pad = size // 3
    width = text_box(string, size, 0, 0).width()
    centre = cell.center()
    corners = [
        (cell.right + pad, centre.y - size // 2),
        (cell.left - pad - width, centre.y - size // 2),
        (centre.x - width // 2, cell.top + pad + size // 4),
        (centre.x - width // 2, cell.bottom - pad - size),
        (cell.right + pad, cell.top + pad + size // 4),
        (cell.right + pad, cell.bottom - pad - size),
        (cell.left - pad - width, cell.top + pad + size // 4),
        (cell.left - pad - width, cell.bottom - pad - size),
    ]
    # further rows above and below, for a cluster of small cells
    for row in (1, 2):
        step = round(1.5 * size * row)
        corners += [(centre.x - width // 2, cell.top + pad + size // 4 + step),
                    (centre.x - width // 2, cell.bottom - pad - size - step)]
    best = None
    for order, (x, y) in enumerate(corners):
        box = text_box(string, size, x, y)
        score = 0.0
        if not panel.contains(box.p1) or not panel.contains(box.p2):
            score += 1000
        score += 100 * sum(1 for other in taken if other.overlaps(box))
        score += (wires & db.Region(box)).area() / max(box.area(), 1) * 10 + order * 0.01
        if best is None or score < best[0]:
            best = (score, x, y, box)
    return best[1:]


def title(panel, units):
    return (f"x {panel.left / units:.0f} to {panel.right / units:.0f} um",
            f"y {panel.bottom / units:.0f} to {panel.top / units:.0f} um")


def main():
    parser = argparse.ArgumentParser(description="Picture of the cells and wires an ECO changed.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--new", nargs="+", required=True,
                        help="glob patterns of new instances, matched without DEF escapes")
    parser.add_argument("--nets-from-log")
    parser.add_argument("--net", nargs="+", default=[])
    parser.add_argument("--start", help="DEF before the ECO, to tell new nets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, default=15.0)
    parser.add_argument("--group", type=float, default=40.0)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--marked", nargs=2, default=["new cell", "new cells"],
                        help="what the marked cells are, one and many")
    arguments = parser.parse_args()
    started = time.time()

    net_names = list(arguments.net)
    if arguments.nets_from_log:
        net_names += nets_from_log(arguments.nets_from_log)
    if not net_names:
        parser.error("give --nets-from-log or --net")
    net_names = sorted(set(unescape(name) for name in net_names))

    macros, layer_type, layer_width_um, lef_vias = read_lefs(arguments.lef)
    design = read_def(arguments.def_path, set(net_names))
    units = design["units"]
    layer_width = {layer: round(width * units) for layer, width in layer_width_um.items()
                   if layer_type.get(layer) == "ROUTING"}
    if not layer_width:
        raise DefError("no LEF gives routing layers, so the technology LEF is missing")

    # via cuts and layers
    via_cuts, via_layers = {}, {}
    vias = {name: ([(layer, tuple(round(value * units) for value in box)) for layer, box in shapes],
                   [layer for layer, _ in shapes])
            for name, shapes in lef_vias.items()}
    vias.update(design["vias"])
    for name, (shapes, layers) in vias.items():
        via_cuts[name] = [(layer, box) for layer, box in shapes if layer_type.get(layer) == "CUT"]
        via_layers[name] = [layer for layer in dict.fromkeys(layers)
                            if layer_type.get(layer) == "ROUTING"]

    missing = sorted(name for name in net_names if name not in design["nets"])
    if missing:
        raise DefError(f"nets not in the DEF: {' '.join(missing)}")

    new_names = set()
    if arguments.start:
        known = read_def(arguments.start, None, want_components=False)["net_names"]
        new_names = set(name for name in net_names if name not in known)

    # cell boxes
    cells = []
    unsized = set()
    for name, macro, x, y, orientation in design["components"]:
        if macro not in macros:
            unsized.add(macro)
            continue
        width, height = (round(value * units) for value in macros[macro])
        trans = ORIENTATIONS[orientation]
        body = db.Box(0, 0, width, height).transformed(trans)
        place = db.Trans(x - body.left, y - body.bottom) * trans
        cells.append({
            "name": name,
            "box": db.Box(0, 0, width, height).transformed(place),
            "origin": place,
            "size": (width, height),
            "new": any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.new),
            "filler": macro.startswith(("sg13g2_fill_", "sg13g2_decap_")),
        })
    if unsized:
        raise DefError(f"no LEF gives the size of {' '.join(sorted(unsized))}")
    new_cells = [cell for cell in cells if cell["new"]]
    if not new_cells:
        raise DefError("no placed instance matches --new")

    # wires of the listed nets
    routing = {}
    for name in net_names:
        wires, shapes, vias = parse_routing(name, design["nets"][name], layer_width,
                                            design["rules"], via_layers)
        if not wires and not shapes:
            raise DefError(f"net {name} has no routing")
        routing[name] = (wires, shapes, vias)

    # panels and scale
    margin = round(arguments.margin * units)
    clusters = group_boxes([cell["box"] for cell in new_cells], round(arguments.group * units))
    panels = [cluster.enlarged(margin, margin) for cluster in clusters]
    for _ in range(3):
        total = sum(panel.width() for panel in panels)
        per_pixel = total / (arguments.width - PIXELS_GAP * (len(panels) + 1))
        gap = round(PIXELS_GAP * per_pixel)
        text_size = round(PIXELS_TEXT * per_pixel)
        title_size = round(PIXELS_TITLE * per_pixel)
        for index, panel in enumerate(panels):
            need = max(text_box(line, title_size, 0, 0).width() for line in title(panel, units))
            if panel.width() < need:
                panels[index] = panel.enlarged((need - panel.width() + 1) // 2, 0)

    picture = Picture(units)
    # The text layer's own colour paints only the text origin, so it is kept white.
    picture.layer("text", 0xFFFFFF, 0xFFFFFF, SOLID)
    picture.layer("label", 0xFFFFFF, 0xFFFFFF, SOLID)
    picture.layer("frame", 0x000000, 0x000000, HOLLOW, 2)
    picture.layer("marks", 0x000000, 0x000000, SOLID)
    picture.layer("cuts", 0x000000, 0x000000, SOLID)
    picture.layer("new net", NEW_NET_COLOUR, NEW_NET_COLOUR, SOLID)
    layer_order = list(layer_width)
    used_layers = sorted(set(wire[0] for wires, _, _ in routing.values() for wire in wires)
                         | set(shape[0] for _, shapes, _ in routing.values() for shape in shapes),
                         key=layer_order.index)
    spare = iter(SPARE_COLOURS)
    for layer in reversed(used_layers):
        colour = LAYER_COLOURS.get(layer) or next(spare)
        picture.layer(layer, colour, colour, SOLID)
    picture.layer("new cell", NEW_CELL_COLOUR, 0x6B4100, SOLID, 2)
    picture.layer("cell", 0xEDEDED, 0x8A8A8A, SOLID)
    picture.layer("filler", 0xFFFFFF, 0xD0D0D0, HOLLOW)

    prefix = common_prefix([cell["name"] for cell in new_cells])
    x_offset = 0
    lowest = 0
    for panel in panels:
        move = db.Trans(x_offset - panel.left, -panel.top)
        x_offset += panel.width() + gap
        window = db.Region(panel)

        # cells
        inside = [cell for cell in cells if cell["box"].overlaps(panel)]
        for cell in inside:
            key = "new cell" if cell["new"] else "filler" if cell["filler"] else "cell"
            picture.add(key, (cell["box"] & panel).transformed(move))

        # wires
        drawn = db.Region()
        for name in net_names:
            wires, shapes, vias = routing[name]
            for layer, points, width, extensions in wires:
                key = "new net" if name in new_names else layer
                begin = width // 2 if extensions[0] is None else extensions[0]
                end = width // 2 if extensions[-1] is None else extensions[-1]
                path = db.Path([db.Point(x, y) for x, y in points], width, begin, end)
                clipped = db.Region(path) & window
                drawn += clipped
                for polygon in clipped.each():
                    picture.add(key, polygon.transformed(move))
            for layer, box in shapes:
                key = "new net" if name in new_names else layer
                clipped = db.Box(*box) & panel
                if not clipped.empty():
                    drawn.insert(clipped)
                    picture.add(key, clipped.transformed(move))
            for via, (x, y) in vias:
                for layer, box in via_cuts[via]:
                    cut = db.Box(*box).moved(x, y) & panel
                    if not cut.empty():
                        picture.add("cuts", cut.transformed(move))
        drawn.merge()

        # new cell labels and origin marks
        taken = [cell["box"] for cell in inside if cell["new"]]
        for cell in sorted((cell for cell in inside if cell["new"]), key=lambda cell: cell["name"]):
            mark = min(cell["size"]) // 3
            corner = db.Polygon([db.Point(0, 0), db.Point(mark, 0), db.Point(0, mark)])
            picture.add("marks", corner.transformed(cell["origin"]).transformed(move))
            label = cell["name"][len(prefix):]
            x, y, box = label_place(label, text_size, cell["box"], panel, taken, drawn)
            taken.append(box)
            picture.add("label", box.enlarged(text_size // 6, text_size // 6).transformed(move))
            shown = move * db.Point(x, y)
            picture.text(label, text_size, shown.x, shown.y)

        # frame and title
        placed = panel.transformed(move)
        picture.add("frame", placed)
        first, second = title(panel, units)
        picture.text(second, title_size, placed.left, placed.top + title_size // 2)
        picture.text(first, title_size, placed.left, placed.top + round(title_size * 2.0))
        lowest = min(lowest, placed.bottom)

    # heading and legend
    heading = (f"{design['name']}: {len(new_cells)} {arguments.marked[1]}, {len(net_names)} nets routed again"
               + (f", {len(new_names)} of them new" if arguments.start else ""))
    picture.text(heading, title_size, 0, round(title_size * 4.5))
    entries = [("new cell", f"{arguments.marked[0]}, mark at its origin"
                            + (f", labels after {prefix}" if prefix else "")), ("cell", "cell"), ("filler", "filler")]
    entries += [(layer, f"{layer}, rerouted net") for layer in used_layers]
    if new_names:
        entries.append(("new net", "net new in the ECO"))
    entries.append(("cuts", "via cut"))
    right = x_offset - gap
    x = 0
    y = lowest - gap - text_size
    for key, label in entries:
        box = text_box(label, text_size, 0, 0)
        if x > 0 and x + 2 * text_size + box.width() > right:
            x = 0
            y -= round(1.8 * text_size)
        picture.add(key, db.Box(x, y, x + 2 * text_size, y + text_size))
        x = picture.text(label, text_size, x + round(2.5 * text_size), y).right + 2 * text_size
    bar = 10 * units
    if x > 0 and x + bar + 6 * text_size > right:
        x = 0
        y -= round(1.8 * text_size)
    picture.add("marks", db.Box(x, y + text_size // 3, x + bar, y + 2 * text_size // 3))
    picture.text("10 um", text_size, x + bar + text_size // 2, y)

    whole = picture.extent.enlarged(gap // 2, gap // 2)
    height = picture.render(arguments.output, arguments.width, whole)

    # summary
    for panel, cluster in zip(panels, clusters):
        names = [cell["name"][len(prefix):] for cell in new_cells if cell["box"].overlaps(cluster)]
        print(f"panel ({panel.left / units:.2f}, {panel.bottom / units:.2f}) to "
              f"({panel.right / units:.2f}, {panel.top / units:.2f}) um: {' '.join(names)}")
    print(f"nets drawn: {len(net_names)}, new in the ECO: {len(new_names)}"
          + (f" ({' '.join(sorted(new_names))})" if new_names else ""))
    print(f"wrote {arguments.output} ({arguments.width} x {height} px) in {time.time() - started:.1f} s")
    return 0


def common_prefix(names):
    first, last = min(names), max(names)
    length = 0
    while length < min(len(first), len(last)) and first[length] == last[length]:
        length += 1
    if len(names) == 1:
        length = len(first)
    # Hierarchical names are cut at a dot, spare cells' names after their group (spare_19_dwell_control_).
    return first[:max(first.rfind(".", 0, length), first.rfind("_", 0, length)) + 1]


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError) as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        sys.exit(1)
