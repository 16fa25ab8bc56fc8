#!/usr/bin/env python3
"""Print the signal pins of a placed DEF by bus, or its supply straps, as reStructuredText list-tables.

usage: pin_table.py [--supplies] DEF

Coordinates are pin centres in um along the edge, from the die origin.
"""

import re
import sys

EDGES = ["south", "east", "north", "west"]
SUPPLY_USES = {"POWER", "GROUND"}

# orientation of a pin's shapes about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def number(token, where):
    try:
        return float(token)
    except ValueError:
        fail(f"{where}: expected a number, found {token!r}")


def read_points(tokens, index, where):
    # points in parentheses, where a '*' repeats the previous point's value
    points = []
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            fail(f"{where}: unclosed point")
        values = []
        for offset, token in enumerate(tokens[index + 1:index + 3]):
            if token == "*" and points:
                values.append(points[-1][offset])
            else:
                values.append(number(token, where))
        points.append(tuple(values))
        index += 4
    return points, index


def skip_options(tokens, index):
    while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        index += 2
    return index


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{where}: unparsed statement {' '.join(tokens[:6])!r}")
    pin = {"name": tokens[1], "special": False, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            fail(f"{where}: pin {pin['name']}: unexpected {tokens[index]!r}")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index = skip_options(tokens, index + 1)
            points, index = read_points(tokens, index, f"{where}: pin {pin['name']}")
            if len(points) < 2:
                fail(f"{where}: pin {pin['name']}: shape on {layer} without two points")
            port["shapes"].append((layer, points))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            points, index = read_points(tokens, index, f"{where}: pin {pin['name']}")
            if len(points) != 1 or index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                fail(f"{where}: pin {pin['name']}: bad placement")
            port["place"] = (points[0], tokens[index])
            index += 1
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return pin


def read_def(path):
    units = None
    die = None
    statements = []
    declared = None
    try:
        with open(path, errors="replace") as design:
            for line in design:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    units = number(words[3], f"{path}: UNITS")
                elif words[0] == "DIEAREA":
                    points, _ = read_points(TOKEN.findall(line)[1:], 0, f"{path}: DIEAREA")
                    if len(points) < 2:
                        fail(f"{path}: DIEAREA without two points")
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    declared = int(number(words[1], f"{path}: PINS"))
                    text = []
                    for body in design:
                        if body.split()[:2] == ["END", "PINS"]:
                            break
                        text.append(body)
                    else:
                        fail(f"{path}: no END PINS")
                    statements = [s for s in " ".join(text).split(";") if s.strip()]
                    break
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA, not a DEF")
    if declared is None:
        fail(f"{path}: no PINS section")
    pins = [parse_pin(TOKEN.findall(statement), path) for statement in statements]
    if len(pins) != declared:
        fail(f"{path}: PINS declares {declared} pins, {len(pins)} found")
    return units, die, pins


def locate(port, die, name):
    # each shape on its own, since one port may hold the strap ends at both edges
    if port["place"] is None or not port["shapes"]:
        fail(f"pin {name} has no placed shape")
    (origin_x, origin_y), orientation = port["place"]
    turn = ORIENTATIONS[orientation]
    for layer, points in port["shapes"]:
        corners = [turn(x, y) for x, y in points]
        x0 = origin_x + min(x for x, _ in corners)
        x1 = origin_x + max(x for x, _ in corners)
        y0 = origin_y + min(y for _, y in corners)
        y1 = origin_y + max(y for _, y in corners)
        gaps = {"south": y0 - die[1], "north": die[3] - y1, "west": x0 - die[0], "east": die[2] - x1}
        edge = min(EDGES, key=lambda side: gaps[side])
        along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        yield edge, layer, along


def um(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def signal_table(units, die, pins):
    groups = {}
    for pin in pins:
        if pin["special"] or pin["use"] in SUPPLY_USES:
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        bus = match.group(1) if match else pin["name"]
        for port in pin["ports"]:
            for edge, layer, along in locate(port, die, pin["name"]):
                group = groups.setdefault((bus, edge, layer), {"bits": set(), "along": []})
                group["bits"].add(pin["name"])
                group["along"].append(along / units)
    if not groups:
        fail("no signal pins")

    order = sorted(groups, key=lambda key: (EDGES.index(key[1]), min(groups[key]["along"]), key[0]))
    rows = []
    for bus, edge, layer in order:
        group = groups[(bus, edge, layer)]
        rows.append([f"``{bus}``", edge, layer, str(len(group["bits"])), um(min(group["along"])),
                     um(max(group["along"]))])
    return list_table(["bus", "edge", "layer", "bits", "first (um)", "last (um)"], rows)


def supply_table(units, die, pins):
    groups = {}
    for pin in pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        for port in pin["ports"]:
            for edge, layer, along in locate(port, die, pin["name"]):
                groups.setdefault((pin["name"], edge, layer), set()).add(round(along))
    if not groups:
        fail("no supply pins")

    rows = []
    for net, edge, layer in sorted(groups, key=lambda key: (key[0], EDGES.index(key[1]))):
        centres = sorted(groups[(net, edge, layer)])
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if len(steps) == 1:
            pitch = um(steps.pop() / units)
        else:
            pitch = "varies" if steps else "\\-"
        rows.append([net, edge, layer, str(len(centres)), um(centres[0] / units), um(centres[-1] / units),
                     pitch])
    return list_table(["net", "edge", "layer", "straps", "first (um)", "last (um)", "pitch (um)"], rows)


def main():
    arguments = sys.argv[1:]
    supplies = "--supplies" in arguments
    paths = [argument for argument in arguments if argument != "--supplies"]
    if len(paths) != 1:
        fail("usage: pin_table.py [--supplies] DEF")

    units, die, pins = read_def(paths[0])
    print(supply_table(units, die, pins) if supplies else signal_table(units, die, pins))


if __name__ == "__main__":
    main()
