"""Readers for LEF and DEF: cell sizes and pins, vias, placement, nets and their routed shapes."""

import re
from pathlib import Path


def lef_rect(words):
    x1, y1, x2, y2 = map(float, words[:4])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_lef(paths):
    """Routing layers in order, vias with their shapes, and macros with size, class and pin shapes."""
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
            layers[name] = {"type": kind.group(1) if kind else "", "index": len(layers),
                            "width": float(width.group(1)) if width else 0.0,
                            "pitch": float(pitch.group(1)) if pitch else 0.0}
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            shapes = []
            layer = None
            for line in body.splitlines():
                words = line.replace(";", " ").split()
                if words and words[0] == "LAYER":
                    layer = words[1]
                elif words and words[0] == "RECT" and layer:
                    shapes.append((layer, lef_rect(words[1:])))
            vias[name] = shapes
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1[ \t]*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                shapes = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if words and words[0] == "LAYER":
                        layer = words[1]
                    elif words and words[0] == "RECT" and layer:
                        shapes.append((layer, lef_rect(words[1:])))
                pins[pin] = {"direction": direction.group(1) if direction else "INPUT",
                             "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
            macros[name] = {"width": float(size.group(1)) if size else 0.0, "height": float(size.group(2)) if size else 0.0,
                            "class": kind.group(1) if kind else "", "pins": pins}
    return layers, vias, macros


def transform(orient, width, height):
    """Maps a point of a cell (its own frame) into the frame of its placed lower left corner."""
    table = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    return table[orient]


def place_rect(rect, orient, width, height, x, y):
    move = transform(orient, width, height)
    x1, y1 = move(rect[0], rect[1])
    x2, y2 = move(rect[2], rect[3])
    return (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES)\s+\d+\s*;(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(section):
    return [item.strip() for item in re.split(r";\s*\n", section) if item.strip().startswith("-")]


def read_def(path, lef_vias, routing=True):
    text = Path(path).read_text()
    design = {}
    scale = 1.0 / int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = [float(value) * scale for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = tuple(points)
    design["scale"] = scale
    parts = sections(text)

    vias = {name: list(shapes) for name, shapes in lef_vias.items()}
    for item in statements(parts.get("VIAS", "")):
        name = item.split()[1]
        shapes = []
        generated = re.search(r"\+\s*VIARULE", item)
        if generated:
            rule = {key: [int(value) for value in values.split()] for key, values in
                    re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|OFFSET|ORIGIN)\s+([-\d\s]+?)(?=\s*\+|\s*$)", item)}
            bottom, cut, top = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item).groups()
            rows, columns = rule.get("ROWCOL", [1, 1])
            width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
            height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
            bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
            shift = rule.get("ORIGIN", [0, 0])
            offset = rule.get("OFFSET", [0, 0, 0, 0])
            for layer, half_x, half_y, dx, dy in ((bottom, width / 2 + bottom_x, height / 2 + bottom_y, offset[0], offset[1]),
                                                  (cut, width / 2, height / 2, 0, 0),
                                                  (top, width / 2 + top_x, height / 2 + top_y, offset[2], offset[3])):
                cx, cy = dx + shift[0], dy + shift[1]
                shapes.append((layer, ((cx - half_x) * scale, (cy - half_y) * scale, (cx + half_x) * scale, (cy + half_y) * scale)))
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            shapes.append((layer, (min(int(x1), int(x2)) * scale, min(int(y1), int(y2)) * scale,
                                   max(int(x1), int(x2)) * scale, max(int(y1), int(y2)) * scale)))
        vias[name] = shapes
    design["vias"] = vias

    design["components"] = {}
    for item in statements(parts.get("COMPONENTS", "")):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        design["components"][words[1].replace("\\", "")] = {
            "master": words[2], "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) * scale if place else None, "y": int(place.group(3)) * scale if place else None,
            "orient": place.group(4) if place else None}

    design["pins"] = {}
    for item in statements(parts.get("PINS", "")):
        name = item.split()[1].replace("\\", "")
        net = re.search(r"\+\s*NET\s+(\S+)", item)
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        shapes = []
        for port in re.split(r"\+\s*PORT", item):
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            for layer, x1, y1, x2, y2 in re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\S+)*?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [transform(orient, 0, 0)(int(x1), int(y1)), transform(orient, 0, 0)(int(x2), int(y2))]
                xs = [x + point[0] for point in corners]
                ys = [y + point[1] for point in corners]
                shapes.append((layer, (min(xs) * scale, min(ys) * scale, max(xs) * scale, max(ys) * scale)))
        design["pins"][name] = {"net": net.group(1).replace("\\", "") if net else name,
                                "use": use.group(1) if use else "SIGNAL",
                                "direction": direction.group(1) if direction else "INPUT", "shapes": shapes}

    design["nets"] = {}
    for item in statements(parts.get("NETS", "")):
        name = item.split()[1].replace("\\", "")
        head = re.split(r"\+", item, maxsplit=1)[0]
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        net = {"pins": [(comp.replace("\\", ""), pin.replace("\\", "")) for comp, pin in
                        re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len(item.split()[0]) + len(item.split()[1]) + 2:])],
               "use": use.group(1) if use else "SIGNAL", "wires": [], "vias": [], "routed": False}
        if routing:
            routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", item)[1:]
            for route in routed:
                route = re.split(r"\+\s*(?:USE|WEIGHT|SOURCE|PROPERTY|SHIELDNET|NONDEFAULTRULE)\b", route)[0]
                for segment in re.split(r"\bNEW\b", route):
                    read_segment(segment, scale, net)
            net["routed"] = bool(net["wires"] or net["vias"])
        design["nets"][name] = net
    return design


def read_segment(segment, scale, net):
    tokens = re.findall(r"\(|\)|[^\s()]+", segment)
    if not tokens:
        return
    layer = tokens[0]
    position = 1
    width = None
    last = None
    points = []
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = last[0] if values[0] == "*" else int(values[0]) * scale
            y = last[1] if values[1] == "*" else int(values[1]) * scale
            last = (x, y)
            points.append(last)
            position = close + 1
        elif token == "RECT":
            close = tokens.index(")", position)
            dx1, dy1, dx2, dy2 = (int(value) * scale for value in tokens[position + 2:close])
            net["wires"].append((layer, (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                         last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)), True))
            position = close + 1
        elif token in ("TAPER", "VIRTUAL"):
            position += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            position += 2
        elif token == "+":
            position += 1
        elif re.fullmatch(r"\d+", token) and last is None:
            width = int(token) * scale
            position += 1
        else:
            if last is not None:
                net["vias"].append((token, last))
            position += 1
    for start, end in zip(points, points[1:]):
        net["wires"].append((layer, (start, end, width), False))


def wire_rects(net, layers):
    """Wire segments and patches of a net as (layer, box) in micrometres."""
    rects = []
    for layer, shape, patch in net["wires"]:
        if patch:
            rects.append((layer, shape))
            continue
        (x1, y1), (x2, y2), width = shape
        half = (width if width is not None else layers.get(layer, {}).get("width", 0.0)) / 2
        rects.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return rects


def via_rects(net, vias):
    rects = []
    for name, (x, y) in net["vias"]:
        if name not in vias:
            raise KeyError(f"via {name} is neither in the DEF nor in the LEF")
        for layer, (x1, y1, x2, y2) in vias[name]:
            rects.append((layer, (x + x1, y + y1, x + x2, y + y2)))
    return rects
