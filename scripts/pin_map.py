#!/usr/bin/env python3
"""Pin map of a routed top from its DEF, as an rst fragment: the signal pins
by edge and in order along it, evenly spaced runs of a bus in one row. Exits
1 when --check finds the map out of date and 2 when the DEF can't be read or
a pin can't be put on an edge."""
import argparse
import difflib
import re
import sys
import textwrap

EDGES = ["west", "north", "east", "south"]
ALONG = {"west": "y", "east": "y", "north": "x", "south": "x"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}
SUPPLY_USES = {"POWER", "GROUND"}

# pin attributes that carry no geometry
IGNORED = {"NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY",
           "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
           "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA",
           "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "PORT"}


class DefError(Exception):
    pass


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise DefError("a point is not ( x y )")
    return int(tokens[at + 1]), int(tokens[at + 2])


def read_header_and_pins(path):
    """Units, die box and the statements of the PINS section."""
    units = die = None
    declared = None
    statements = []
    current = []
    state = "header"
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            if state == "header" and not line.startswith(("UNITS", "DIEAREA", "PINS")):
                continue
            words = line.split()
            if state == "header":
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    coordinates = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(coordinates) != 4:
                        raise DefError("%s:%d: the die is not a rectangle" % (path, number))
                    die = tuple(coordinates)
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                    state = "pins"
            elif state == "pins":
                if words[:2] == ["END", "PINS"]:
                    state = "done"
                    break
                current.extend(words)
                while ";" in current:
                    end = current.index(";")
                    statements.append(current[:end])
                    current = current[end + 1:]
    if units is None:
        raise DefError("%s: no UNITS DISTANCE MICRONS" % path)
    if die is None:
        raise DefError("%s: no DIEAREA" % path)
    if declared is None:
        raise DefError("%s: no PINS section" % path)
    if state != "done":
        raise DefError("%s: the PINS section has no END PINS" % path)
    if current:
        raise DefError("%s: unfinished pin statement at END PINS: %s" % (path, " ".join(current[:6])))
    if len(statements) != declared:
        raise DefError("%s: PINS %d declared, %d found" % (path, declared, len(statements)))
    xs, ys = sorted(die[0::2]), sorted(die[1::2])
    return units, (xs[0], ys[0], xs[1], ys[1]), statements


def parse_pin(tokens):
    """Name, direction, use and absolute shapes (layer, box) of one pin."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError("pin statement does not start with '- name': %s" % " ".join(tokens[:4]))
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL"}
    ports = []
    shapes = None
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise DefError("pin %s: unread word '%s'" % (pin["name"], tokens[at]))
        keyword = tokens[at + 1]
        at += 2
        if keyword == "PORT" or shapes is None and keyword in ("LAYER", "POLYGON"):
            shapes = {"shapes": [], "place": None}
            ports.append(shapes)
        if keyword == "DIRECTION":
            pin["direction"] = tokens[at]
            at += 1
        elif keyword == "USE":
            pin["use"] = tokens[at]
            at += 1
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[at]
            at += 1
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            points = []
            while at < len(tokens) and tokens[at] == "(":
                points.append(point(tokens, at))
                at += 4
            if keyword == "LAYER" and len(points) != 2 or len(points) < 2:
                raise DefError("pin %s: a %s shape has %d points" % (pin["name"], keyword, len(points)))
            shapes["shapes"].append((layer, points))
        elif keyword == "VIA":
            raise DefError("pin %s: via shapes are not read" % pin["name"])
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if shapes is None:
                shapes = {"shapes": [], "place": None}
                ports.append(shapes)
            x, y = point(tokens, at)
            shapes["place"] = (x, y, tokens[at + 4])
            at += 5
        elif keyword in IGNORED:
            while at < len(tokens) and tokens[at] != "+":
                at += 1
        else:
            raise DefError("pin %s: unknown attribute '+ %s'" % (pin["name"], keyword))

    pin["shapes"] = []
    for port in ports:
        if port["place"] is None:
            raise DefError("pin %s is not placed" % pin["name"])
        if not port["shapes"]:
            raise DefError("pin %s has a placement and no shape" % pin["name"])
        x0, y0, orient = port["place"]
        if orient not in ("N", "S", "W", "E", "FN", "FS", "FW", "FE"):
            raise DefError("pin %s: orientation '%s'" % (pin["name"], orient))
        for layer, points in port["shapes"]:
            moved = [transform(orient, x, y) for x, y in points]
            xs = [x0 + x for x, _ in moved]
            ys = [y0 + y for _, y in moved]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not pin["shapes"]:
        raise DefError("pin %s has no shape" % pin["name"])
    return pin


def edges_touched(box, die):
    touched = []
    if box[0] <= die[0]:
        touched.append("west")
    if box[2] >= die[2]:
        touched.append("east")
    if box[1] <= die[1]:
        touched.append("south")
    if box[3] >= die[3]:
        touched.append("north")
    return touched


def bus_bit(name):
    match = re.match(r"^(.*[^\\])\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def place_signal(pin, die):
    boxes = [box for _, box in pin["shapes"]]
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    touched = edges_touched(box, die)
    if len(touched) != 1:
        where = "no edge" if not touched else "the %s edges" % " and ".join(touched)
        raise DefError("pin %s can't be placed on an edge: its shapes reach %s" % (pin["name"], where))
    edge = touched[0]
    centre = (box[1] + box[3]) / 2 if ALONG[edge] == "y" else (box[0] + box[2]) / 2
    base, bit = bus_bit(pin["name"])
    if pin["direction"] not in DIRECTIONS:
        raise DefError("pin %s has no direction" % pin["name"])
    return {
        "name": pin["name"], "base": base, "bit": bit, "edge": edge, "position": centre,
        "layer": "/".join(sorted({layer for layer, _ in pin["shapes"]})),
        "direction": DIRECTIONS[pin["direction"]],
        "size": (box[2] - box[0], box[3] - box[1]),
    }


def runs(pins):
    """Rows of an edge: consecutive pins of one bus whose bits step by one
    and whose positions step by one pitch, or single pins."""
    rows = []
    for pin in pins:
        row = rows[-1] if rows else None
        if row and pin["bit"] is not None and row["base"] == pin["base"] \
                and row["layer"] == pin["layer"] and row["direction"] == pin["direction"] \
                and row["bits"][-1] is not None:
            step = pin["bit"] - row["bits"][-1]
            pitch = pin["position"] - row["positions"][-1]
            if pitch > 0 and len(row["bits"]) == 1 and step in (1, -1) or \
                    len(row["bits"]) > 1 and step == row["bits"][1] - row["bits"][0] \
                    and pitch == row["positions"][1] - row["positions"][0]:
                row["bits"].append(pin["bit"])
                row["positions"].append(pin["position"])
                continue
        rows.append({"base": pin["base"], "layer": pin["layer"], "direction": pin["direction"],
                     "bits": [pin["bit"]], "positions": [pin["position"]]})
    return rows


def microns(value, units):
    return "%.3f" % (value / units)


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def heading(title, mark):
    return [title, mark * len(title), ""]


def pin_map(path):
    units, die, statements = read_header_and_pins(path)
    signals = []
    supplies = []
    for tokens in statements:
        try:
            pin = parse_pin(tokens)
        except IndexError:
            raise DefError("%s: pin statement ends early: %s" % (path, " ".join(tokens[:6])))
        if pin["use"] in SUPPLY_USES:
            supplies.append(pin)
        else:
            signals.append(place_signal(pin, die))
    if not signals:
        raise DefError("%s: the PINS section holds no signal pin" % path)

    width, height = die[2] - die[0], die[3] - die[1]
    text = [
        "Generated by ``scripts/pin_map.py`` from ``%s``; do not edit." % path,
        "",
        textwrap.fill(
            "The die is %s by %s um. A position is the pin centre's distance from the die's "
            "south edge (west and east edges) or west edge (north and south edges), in um, and "
            "the rows of an edge run in increasing position. A row of several bits gives them "
            "as ``[first:last]`` in the order of their positions, evenly spaced at the pitch."
            % (microns(width, units), microns(height, units)), width=90),
        "",
    ]

    summary = []
    for edge in EDGES:
        on_edge = [pin for pin in signals if pin["edge"] == edge]
        if not on_edge:
            continue
        sizes = sorted({pin["size"] for pin in on_edge})
        shapes = ", ".join("%s x %s" % (microns(x, units), microns(y, units)) for x, y in sizes)
        layers = ", ".join(sorted({pin["layer"] for pin in on_edge}))
        summary.append([edge, str(len(on_edge)), layers, shapes])
    text += table(["edge", "pins", "layer", "shape (x by y, um)"], summary) + [""]

    for edge in EDGES:
        on_edge = sorted((pin for pin in signals if pin["edge"] == edge),
                         key=lambda pin: (pin["position"], pin["name"]))
        if not on_edge:
            continue
        rows = []
        for row in runs(on_edge):
            count = len(row["bits"])
            if row["bits"][0] is None:
                name = row["base"]
            elif count == 1:
                name = "%s[%d]" % (row["base"], row["bits"][0])
            else:
                name = "%s[%d:%d]" % (row["base"], row["bits"][0], row["bits"][-1])
            first, last = row["positions"][0], row["positions"][-1]
            rows.append(["``%s``" % name, row["direction"], row["layer"], microns(first, units),
                         microns(last, units) if count > 1 else "",
                         microns(row["positions"][1] - first, units) if count > 1 else "", str(count)])
        title = "%s edge" % edge.capitalize()
        text += heading(title, "-")
        text += table(["pins", "dir", "layer", "first", "last", "pitch", "bits"], rows) + [""]

    if supplies:
        rows = []
        for pin in supplies:
            for layer in sorted({layer for layer, _ in pin["shapes"]}):
                boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
                reached = set()
                inside = 0
                for box in boxes:
                    touched = edges_touched(box, die)
                    reached.update(touched)
                    inside += not touched
                where = ", ".join(edge for edge in EDGES if edge in reached)
                if inside:
                    where = (where + ", " if where else "") + "%d inside" % inside
                rows.append([pin["name"], pin["use"].lower(), layer, str(len(boxes)), where])
        text += heading("Supply pins", "-")
        text += table(["net", "use", "layer", "shapes", "edges"], rows) + [""]
    return "\n".join(text).rstrip("\n") + "\n", len(signals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/rtu_top/final.def", help="routed top DEF")
    parser.add_argument("--out", default="doc/pin_map.rst", help="rst fragment to write")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()
    try:
        text, count = pin_map(args.def_file)
    except (OSError, ValueError, IndexError, DefError) as error:
        print("pin map: error: %s" % error)
        return 2
    if args.check:
        try:
            with open(args.out) as old:
                committed = old.read()
        except OSError as error:
            print("pin map: %s can't be read: %s" % (args.out, error))
            return 1
        if committed != text:
            diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                             args.out, args.def_file, lineterm="", n=0))
            print("\n".join(diff[:20]))
            print("pin map: %s is not what %s gives: run make pin-map" % (args.out, args.def_file))
            return 1
        print("pin map: %s matches %s (%d signal pins)" % (args.out, args.def_file, count))
        return 0
    with open(args.out, "w") as out:
        out.write(text)
    print("pin map: %s written from %s (%d signal pins)" % (args.out, args.def_file, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
