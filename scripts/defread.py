# ============================================================================
# defread.py   DEF and LEF reader for the flow's checks
# ============================================================================

import re


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = {}

    def core(self):
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[2] for row in self.rows)
        y1 = max(row[3] for row in self.rows)
        return x0, y0, x1, y1


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes, with_wires=False):
    design = Design()
    text = open(path).read()
    design.dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    scale = 1.0 / design.dbu
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design.die = tuple(int(value) * scale for value in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, _, count_x, count_y, step_x, _ = match.groups()
        x = int(x) * scale
        y = int(y) * scale
        width = int(count_x) * int(step_x) * scale
        design.rows.append((x, y, x + width, y + 2.72))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        status, x, y, orient = (place.group(1), int(place.group(2)) * scale, int(place.group(3)) * scale,
                                place.group(4)) if place else ("UNPLACED", None, None, None)
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        design.components[unescape(name)] = {
            "master": master, "status": status, "x": x, "y": y, "orient": orient, "w": width, "h": height,
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        design.pins[unescape(name)] = {
            "net": unescape(net),
            "x": int(place.group(1)) * scale if place else None,
            "y": int(place.group(2)) * scale if place else None,
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else None,
        }

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+ ROUTED")[0].split("+ USE")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design.nets[unescape(name)] = connections
        if with_wires:
            design.wire_layers[unescape(name)] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest))
    return design
