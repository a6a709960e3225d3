#!/usr/bin/env python3
"""Hand-off views of the top against its routed layout and flat timing.
Exits 1 on a mismatch and 2 when an input can't be read."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_map  # noqa: E402


class Unusable(Exception):
    pass


# Abstract

LEF_DIRECTIONS = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT", "OUTPUT TRISTATE": "OUTPUT"}


def lef_number(word, units, where):
    try:
        value = float(word) * units
    except ValueError:
        raise Unusable("%s: '%s' is not a number" % (where, word))
    if abs(value - round(value)) > 1e-6:
        raise Unusable("%s: %s is off the %d-a-micron grid" % (where, word, units))
    return int(round(value))


def read_lef(path):
    """Macro size and pins of a one-macro abstract, in database units."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unusable(str(error))
    units = macro = size = None
    pins = {}
    state = ["top"]
    pin = layer = None
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[-1] == ";":
            words = words[:-1]
            closed = True
        else:
            closed = False
        context = state[-1]
        keyword = words[0]
        if context == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and closed:
                continue
            if keyword == "UNITS" and len(words) == 1:
                state.append("units")
                continue
            if keyword == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                state.append("macro")
                continue
            if words == ["END", "LIBRARY"]:
                state.append("done")
                continue
        elif context == "units":
            if keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS" and closed:
                units = int(words[2])
                continue
            if words == ["END", "UNITS"]:
                state.pop()
                continue
        elif context == "macro":
            if units is None:
                raise Unusable("%s: macro before UNITS" % where)
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and closed:
                continue
            if words[:3] == ["ORIGIN", "0", "0"] and len(words) == 3 and closed:
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY" and closed:
                size = (lef_number(words[1], units, where), lef_number(words[3], units, where))
                continue
            if keyword == "PIN" and len(words) == 2:
                if words[1] in pins:
                    raise Unusable("%s: pin %s twice" % (where, words[1]))
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                state.append("pin")
                continue
            if keyword == "OBS" and len(words) == 1:
                state.append("obs")
                continue
            if words == ["END", macro]:
                state.pop()
                continue
        elif context == "pin":
            if keyword == "DIRECTION" and closed and " ".join(words[1:]) in LEF_DIRECTIONS:
                pin["direction"] = LEF_DIRECTIONS[" ".join(words[1:])]
                continue
            if keyword == "USE" and len(words) == 2 and closed:
                pin["use"] = words[1]
                continue
            if keyword == "SHAPE" and len(words) == 2 and closed:
                continue
            if words == ["PORT"]:
                layer = None
                state.append("port")
                continue
            if words == ["END", pin["name"]]:
                state.pop()
                continue
        elif context in ("port", "obs"):
            if keyword == "LAYER" and len(words) == 2 and closed:
                layer = words[1]
                continue
            if keyword == "RECT" and len(words) == 5 and closed:
                if layer is None:
                    raise Unusable("%s: a shape before its layer" % where)
                if context == "port":
                    x0, y0, x1, y1 = (lef_number(word, units, where) for word in words[1:])
                    pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                continue
            if words == ["END"]:
                state.pop()
                continue
        raise Unusable("%s: not read: %s" % (where, line.strip()))
    if state != ["top", "done"]:
        raise Unusable("%s: ends inside %s" % (path, state[-1]))
    if units is None or macro is None or size is None:
        raise Unusable("%s: no UNITS, MACRO or SIZE" % path)
    for name, pin in pins.items():
        if not pin["shapes"]:
            raise Unusable("%s: pin %s has no shape" % (path, name))
        if not pin["direction"]:
            raise Unusable("%s: pin %s has no direction" % (path, name))
    return {"units": units, "macro": macro, "size": size, "pins": pins}


def rst_rows(lines, start, path):
    """Rows of the simple table that starts at lines[start], and the line after it."""
    rule = lines[start]
    if not re.match(r"^=+( +=+)*$", rule):
        raise Unusable("%s:%d: no table" % (path, start + 1))
    spans = [match.span() for match in re.finditer(r"=+", rule)]

    def cells(line):
        if len(line) > spans[-1][1] and line[spans[-1][1]:].strip():
            raise Unusable("%s: '%s' is wider than its table" % (path, line))
        return [line[begin:(spans[index + 1][0] if index + 1 < len(spans) else len(line))].strip()
                for index, (begin, _) in enumerate(spans)]

    if lines[start + 2] != rule:
        raise Unusable("%s:%d: table without a header rule" % (path, start + 3))
    header = cells(lines[start + 1])
    rows = []
    at = start + 3
    while at < len(lines) and lines[at] != rule:
        rows.append(cells(lines[at]))
        at += 1
    if at == len(lines):
        raise Unusable("%s:%d: table without an end" % (path, start + 1))
    return header, rows, at + 1


def read_pin_map(path):
    """Die size, edge summary, signal pins by edge and supply rows of the pin map."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unusable(str(error))
    if not lines or not lines[0].startswith("Generated by ``scripts/pin_map.py``"):
        raise Unusable("%s: not a generated pin map" % path)
    text = " ".join(lines[:8])
    match = re.search(r"The die is ([\d.]+) by ([\d.]+) um\.", text)
    if not match:
        raise Unusable("%s: no die size" % path)
    result = {"die": (float(match.group(1)), float(match.group(2))), "summary": {}, "pins": {}, "supplies": []}
    at = next((index for index, line in enumerate(lines) if line.startswith("=")), None)
    if at is None:
        raise Unusable("%s: no tables" % path)
    header, rows, at = rst_rows(lines, at, path)
    if header != ["edge", "pins", "layer", "shape (x by y, um)"]:
        raise Unusable("%s: summary header %s" % (path, header))
    for edge, count, layers, shapes in rows:
        result["summary"][edge] = (int(count), layers, shapes)
    while at < len(lines):
        if not lines[at].strip():
            at += 1
            continue
        title = lines[at]
        if at + 2 >= len(lines) or not re.match(r"^-+$", lines[at + 1]) or lines[at + 2]:
            raise Unusable("%s:%d: not read: %s" % (path, at + 1, title))
        header, rows, at = rst_rows(lines, at + 3, path)
        edge = title.split()[0].lower()
        if title == "Supply pins" and header == ["net", "use", "layer", "shapes", "edges"]:
            result["supplies"] = [tuple(row) for row in rows]
            continue
        if title != "%s edge" % edge.capitalize() or edge not in pin_map.EDGES \
                or header != ["pins", "dir", "layer", "first", "last", "pitch", "bits"]:
            raise Unusable("%s: section '%s' with columns %s" % (path, title, header))
        for name, direction, layer, first, last, pitch, bits in rows:
            match = re.match(r"^``(.+?)(?:\[(\d+)(?::(\d+))?\])?``$", name)
            if not match:
                raise Unusable("%s: pin row '%s'" % (path, name))
            base, low, high = match.groups()
            count = int(bits)
            if low is None:
                names = [base]
            elif high is None:
                names = ["%s[%s]" % (base, low)]
            else:
                step = 1 if int(high) >= int(low) else -1
                names = ["%s[%d]" % (base, bit) for bit in range(int(low), int(high) + step, step)]
            if len(names) != count or (count > 1) != bool(last) or (count > 1) != bool(pitch):
                raise Unusable("%s: row '%s' gives %s bits" % (path, name, bits))
            first = float(first)
            last = float(last) if last else first
            if count > 1 and abs((last - first) / (count - 1) - float(pitch)) > 0.001:
                raise Unusable("%s: row '%s' has pitch %s between %s and %s" % (path, name, pitch, first, last))
            for index, pin in enumerate(names):
                if pin in result["pins"]:
                    raise Unusable("%s: pin %s twice" % (path, pin))
                position = first + (last - first) * index / (count - 1) if count > 1 else first
                result["pins"][pin] = {"edge": edge, "direction": direction, "layer": layer, "position": position}
    return result


# The abstract is written from the same database as the DEF, so every shape
# must agree to the database unit (1 nm), which is also the resolution of
# the pin map's positions. The pin map's rows give the first and last
# positions rounded to 1 nm, and a bit between them is interpolated, so a
# bit can be off by half a nanometre there.
SHAPE_TOLERANCE = 1
MAP_TOLERANCE = 0.001


def box_text(box, units):
    return "(%s)" % " ".join(pin_map.microns(value, units) for value in box)


def close_boxes(left, right, tolerance):
    return len(left) == len(right) and all(
        a[0] == b[0] and all(abs(p - q) <= tolerance for p, q in zip(a[1], b[1]))
        for a, b in zip(sorted(left), sorted(right)))


def check_pins(lef, def_path, map_path):
    problems = []
    units, die, statements = pin_map.read_header_and_pins(def_path)
    scale = units / lef["units"]
    if scale != int(scale):
        raise Unusable("%s: %d units a micron do not divide the DEF's %d" % (def_path, lef["units"], units))
    lef_pins = {}
    for name, pin in lef["pins"].items():
        shapes = [(layer, tuple(int(value * scale) + offset for value, offset in zip(box, die[:2] * 2)))
                  for layer, box in pin["shapes"]]
        lef_pins[name] = dict(pin, shapes=shapes)
    def_pins = {}
    for tokens in statements:
        try:
            pin = pin_map.parse_pin(tokens)
        except IndexError:
            raise Unusable("%s: pin statement ends early: %s" % (def_path, " ".join(tokens[:6])))
        def_pins[pin["name"]] = pin

    size = (lef["size"][0] * scale, lef["size"][1] * scale)
    if size != (die[2] - die[0], die[3] - die[1]):
        problems.append("abstract size %s by %s, die %s by %s" % (size + (die[2] - die[0], die[3] - die[1])))
    if lef["macro"] != "rtu_top":
        problems.append("abstract macro is %s" % lef["macro"])

    # Pins against the DEF
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append("pin %s is in the DEF, not in the abstract" % name)
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append("pin %s is in the abstract, not in the DEF" % name)
    placed = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        left, right = lef_pins[name], def_pins[name]
        if left["direction"] != right["direction"] or left["use"] != right["use"]:
            problems.append("pin %s: %s %s in the abstract, %s %s in the DEF" % (
                name, left["direction"], left["use"], right["direction"], right["use"]))
        if not close_boxes(left["shapes"], right["shapes"], SHAPE_TOLERANCE):
            if len(left["shapes"]) == len(right["shapes"]) == 1:
                problems.append("pin %s: %s %s in the abstract, %s %s in the DEF" % (
                    name, left["shapes"][0][0], box_text(left["shapes"][0][1], units),
                    right["shapes"][0][0], box_text(right["shapes"][0][1], units)))
            else:
                layers = sorted({layer for layer, _ in left["shapes"]})
                problems.append("pin %s: %d shapes on %s in the abstract differ from the DEF's %d" % (
                    name, len(left["shapes"]), "/".join(layers), len(right["shapes"])))
        if left["use"] not in pin_map.SUPPLY_USES:
            try:
                placed[name] = pin_map.place_signal(left, die)
            except pin_map.DefError as error:
                problems.append("abstract: %s" % error)

    # Pins against the pin map
    documented = read_pin_map(map_path)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    if abs(documented["die"][0] - width) > MAP_TOLERANCE or abs(documented["die"][1] - height) > MAP_TOLERANCE:
        problems.append("pin map die %s by %s um, the DEF's %.3f by %.3f um" % (documented["die"] + (width, height)))
    for name in sorted(set(documented["pins"]) - set(placed)):
        problems.append("pin %s is in the pin map, not among the abstract's signal pins" % name)
    for name in sorted(set(placed) - set(documented["pins"])):
        problems.append("pin %s of the abstract is not in the pin map" % name)
    for name in sorted(set(placed) & set(documented["pins"])):
        ours, theirs = placed[name], documented["pins"][name]
        position = ours["position"] / units
        if (ours["edge"], ours["layer"], ours["direction"]) != (theirs["edge"], theirs["layer"], theirs["direction"]):
            problems.append("pin %s: %s edge, %s, %s in the abstract, %s edge, %s, %s in the pin map" % (
                name, ours["edge"], ours["layer"], ours["direction"], theirs["edge"], theirs["layer"],
                theirs["direction"]))
        elif abs(position - theirs["position"]) > MAP_TOLERANCE:
            problems.append("pin %s: at %.4f um in the abstract, %.4f um in the pin map" % (
                name, position, theirs["position"]))
    for edge, (count, layers, shapes) in documented["summary"].items():
        on_edge = [pin for pin in placed.values() if pin["edge"] == edge]
        sizes = ", ".join("%s x %s" % (pin_map.microns(x, units), pin_map.microns(y, units))
                          for x, y in sorted({pin["size"] for pin in on_edge}))
        if (len(on_edge), ", ".join(sorted({pin["layer"] for pin in on_edge})), sizes) != (count, layers, shapes):
            problems.append("%s edge: %d pins on %s of %s in the abstract, the pin map has %d on %s of %s" % (
                edge, len(on_edge), ", ".join(sorted({pin["layer"] for pin in on_edge})), sizes, count, layers, shapes))
    supplies = {(row[0], row[2]): row for row in documented["supplies"]}
    seen = set()
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] not in pin_map.SUPPLY_USES:
            continue
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
            reached = set()
            inside = 0
            for box in boxes:
                touched = pin_map.edges_touched(box, die)
                reached.update(touched)
                inside += not touched
            where = ", ".join(edge for edge in pin_map.EDGES if edge in reached)
            if inside:
                where = (where + ", " if where else "") + "%d inside" % inside
            row = (name, pin["use"].lower(), layer, str(len(boxes)), where)
            seen.add((name, layer))
            if supplies.get((name, layer)) != row:
                problems.append("supply %s on %s: %s in the abstract, %s in the pin map" % (
                    name, layer, " ".join(row[2:]), " ".join(supplies.get((name, layer), ("none",))[2:])))
    for key in sorted(set(supplies) - seen):
        problems.append("supply %s on %s is in the pin map, not in the abstract" % key)
    signals = len(placed)
    return problems, signals, len(lef_pins) - signals


# Liberty

LIBERTY_TOKENS = re.compile(r'\s+|\\\n|/\*.*?\*/|"[^"]*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    line = 1
    at = 0
    while at < len(text):
        match = LIBERTY_TOKENS.match(text, at)
        if not match:
            raise Unusable("%s:%d: not read: %s" % (path, line, text[at:at + 40].split("\n")[0]))
        word = match.group(0)
        if not (word[0].isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word, line))
        line += word.count("\n")
        at = match.end()
    return tokens


def read_liberty(path):
    """Groups of a Liberty file as (name, arguments, attributes, children)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unusable(str(error))
    tokens = liberty_tokens(text, path)
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(tokens):
            raise Unusable("%s: ends early" % path)
        word, line = tokens[at]
        if expected is not None and word != expected:
            raise Unusable("%s:%d: '%s' where '%s' belongs" % (path, line, word, expected))
        at += 1
        return word

    def group(name, arguments):
        attributes = {}
        children = []
        while tokens[at][0] != "}" if at < len(tokens) else False:
            key = take()
            mark = take()
            if mark == ":":
                value = take()
                take(";")
                attributes[key] = value.strip('"')
            elif mark == "(":
                values = []
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word != ",":
                        values.append(word.strip('"'))
                closing = take()
                if closing == "{":
                    children.append(group(key, values))
                elif closing == ";":
                    attributes.setdefault(key + "()", []).append(values)
                else:
                    raise Unusable("%s:%d: '%s' after %s(...)" % (path, tokens[at - 1][1], closing, key))
            else:
                raise Unusable("%s:%d: '%s' after %s" % (path, tokens[at - 1][1], mark, key))
        take("}")
        return (name, arguments, attributes, children)

    if take() != "library":
        raise Unusable("%s: no library group" % path)
    take("(")
    name = take()
    take(")")
    take("{")
    library = group("library", [name.strip('"')])
    if at != len(tokens):
        raise Unusable("%s:%d: text after the library" % (path, tokens[at][1]))
    return library


def floats(text, where):
    try:
        return [float(word) for word in text.split(",")]
    except ValueError:
        raise Unusable("%s: '%s' is not a list of numbers" % (where, text[:40]))


class Table:
    def __init__(self, node, templates, where):
        name, arguments, attributes, children = node
        self.where = where
        template = arguments[0] if arguments else ""
        if template == "scalar":
            self.variables = []
            self.indices = []
        elif template in templates:
            self.variables, self.indices = templates[template]
        else:
            raise Unusable("%s: no template %s" % (where, template))
        self.indices = list(self.indices)
        for number in (1, 2):
            if "index_%d()" % number in attributes:
                self.indices[number - 1] = floats(attributes["index_%d()" % number][0][0], where)
        rows = attributes.get("values()")
        if not rows or len(rows) != 1:
            raise Unusable("%s: %s has no values" % (where, name))
        self.values = [floats(row, where) for row in rows[0]]
        shape = [len(index) for index in self.indices]
        if len(shape) == 0 and (len(self.values) != 1 or len(self.values[0]) != 1) \
                or len(shape) == 1 and (len(self.values) != 1 or len(self.values[0]) != shape[0]) \
                or len(shape) == 2 and (len(self.values) != shape[0]
                                        or any(len(row) != shape[1] for row in self.values)):
            raise Unusable("%s: %s values do not fit the template's %s" % (where, name, shape))

    def at(self, conditions):
        """Value at the named conditions, by linear interpolation and never
        beyond the table."""
        positions = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in conditions:
                raise Unusable("%s: no condition for %s" % (self.where, variable))
            value = conditions[variable]
            if value < index[0] - 1e-6 or value > index[-1] + 1e-6:
                raise Unusable("%s: %s %g lies outside %g..%g" % (self.where, variable, value, index[0], index[-1]))
            low = max(0, min(len(index) - 2, sum(1 for point in index if point <= value) - 1))
            if len(index) == 1:
                positions.append((0, 0, 0.0))
            else:
                positions.append((low, low + 1, (value - index[low]) / (index[low + 1] - index[low])))
        if not positions:
            return self.values[0][0]
        if len(positions) == 1:
            low, high, share = positions[0]
            row = self.values[0]
            return row[low] + (row[high] - row[low]) * share
        (low1, high1, share1), (low2, high2, share2) = positions

        def along(row):
            return self.values[row][low2] + (self.values[row][high2] - self.values[row][low2]) * share2
        return along(low1) + (along(high1) - along(low1)) * share1


CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_TREE_TYPES = {"max_clock_tree_path": "late", "min_clock_tree_path": "early"}
UNCOMPARED_TYPES = {"min_pulse_width", "minimum_period"}


def liberty_arcs(path, corner):
    """Port directions and arcs of the top's view: check tables at each input,
    clock-to-output tables (late and early) at each output, and the clock
    tree tables at each clock port."""
    library = read_liberty(path)
    name, arguments, attributes, children = library
    if arguments != ["rtu_top_%s" % corner]:
        raise Unusable("%s: library %s, not rtu_top_%s" % (path, arguments, corner))
    if attributes.get("time_unit") != "1ps" or attributes.get("capacitive_load_unit()") != [["1", "fF"]]:
        raise Unusable("%s: units are not ps and fF" % path)
    templates = {}
    cells = []
    for child in children:
        if child[0] == "lu_table_template":
            variables = [child[2][key] for key in ("variable_1", "variable_2") if key in child[2]]
            indices = [floats(child[2]["index_%d()" % number][0][0], path)
                       for number in range(1, len(variables) + 1)]
            templates[child[1][0]] = (variables, indices)
        elif child[0] == "cell":
            cells.append(child)
    if len(cells) != 1 or cells[0][1] != ["rtu_top"]:
        raise Unusable("%s: the library does not hold exactly the cell rtu_top" % path)
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(grandchild for grandchild in child[3] if grandchild[0] == "pin")
    ports = {}
    for _, (pin_name,), pin_attributes, groups in pins:
        where = "%s: pin %s" % (path, pin_name)
        port = {"direction": pin_attributes.get("direction"), "arcs": {}, "capacitance": {}}
        for edge in ("rise", "fall"):
            text = pin_attributes.get(edge + "_capacitance", pin_attributes.get("capacitance"))
            if text is None:
                raise Unusable("%s: no %s capacitance" % (where, edge))
            port["capacitance"][edge] = floats(text, where)[0]
        for group in groups:
            if group[0] != "timing":
                raise Unusable("%s: group %s" % (where, group[0]))
            kind = group[2].get("timing_type")
            related = group[2].get("related_pin", "")
            tables = {table[0]: Table(table, templates, "%s %s" % (where, kind)) for table in group[3]}
            if kind in CHECK_TYPES:
                key = (CHECK_TYPES[kind], related)
                names = ("rise_constraint", "fall_constraint")
            elif kind == "rising_edge":
                key = ("early" if group[2].get("sdf_cond") == "1'b1" else "late", related)
                names = ("cell_rise", "cell_fall")
            elif kind in CLOCK_TREE_TYPES:
                key = ("clock_" + CLOCK_TREE_TYPES[kind], related or pin_name)
                names = ("cell_rise", "cell_fall")
            elif kind in UNCOMPARED_TYPES:
                port["uncompared"] = port.get("uncompared", 0) + 1
                continue
            else:
                raise Unusable("%s: timing type %s" % (where, kind))
            if key in port["arcs"]:
                raise Unusable("%s: %s arc against %s twice" % (where, key[0], key[1]))
            missing = [table for table in names if table not in tables]
            if missing:
                raise Unusable("%s: %s arc without %s" % (where, kind, ", ".join(missing)))
            port["arcs"][key] = {"rise": tables[names[0]], "fall": tables[names[1]]}
        if pin_name in ports:
            raise Unusable("%s: pin twice" % where)
        ports[pin_name] = port
    return ports


# Flat timing

LOG_ERRORS = re.compile(r"^(Error|\[ERROR)|^(Warning \d+:|\[WARNING STA-\d+\]).*(not found|does nothing)")
FLAT_KEYS = ["design", "corner", "netlists", "tiles", "spef_reads", "unannotated_drivers",
             "unannotated_loaded_drivers", "partially_annotated_drivers", "inputs", "outputs",
             "crossing_ports", "complete"]
PORT_COLUMNS = ["port", "direction", "clock", "tile", "load_ff", "slew_rise", "slew_fall", "setup_rise", "setup_fall",
                "hold_rise", "hold_fall", "late_rise", "late_fall", "early_rise", "early_fall"]
CLOCK_KEYS = ["clock_port", "clock_registers", "clock_slew_rise", "clock_slew_fall", "clock_early_rise",
              "clock_early_fall", "clock_late_rise", "clock_late_fall"]


def measure(text, where):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise Unusable("%s: '%s' is not a number" % (where, text))
    if not math.isfinite(value):
        raise Unusable("%s: %s" % (where, text))
    return value


def read_flat(prefix, corner, tiles):
    """Summary, port rows by port and clock, and clocks of one flat session."""
    try:
        status = open(prefix + ".status").read().strip()
        log = open(prefix + ".log", errors="replace").read().splitlines()
        lines = open(prefix + ".rpt").read().splitlines()
        table = open(prefix + ".ports.tsv").read().splitlines()
    except OSError as error:
        raise Unusable(str(error))
    if status != "0":
        raise Unusable("%s.status: the timer exited with %s" % (prefix, status or "nothing"))
    found = [line for line in log if LOG_ERRORS.search(line)]
    if found:
        raise Unusable("%s.log: %d errors or constraints that match nothing, first: %s" % (prefix, len(found), found[0]))
    report = {}
    for number, line in enumerate(lines, 1):
        fields = line.split(" ")
        if len(fields) != 2 or fields[0] in report:
            raise Unusable("%s.rpt:%d: not read: %r" % (prefix, number, line))
        report[fields[0]] = fields[1]
    for key in FLAT_KEYS:
        if key not in report:
            raise Unusable("%s.rpt: no %s" % (prefix, key))
    expected = {"design": "rtu_top", "corner": corner, "complete": "1", "tiles": str(tiles),
                "spef_reads": str(tiles + 1), "unannotated_loaded_drivers": "0", "partially_annotated_drivers": "0"}
    for key, value in expected.items():
        if report[key] != value:
            raise Unusable("%s.rpt: %s is %s, not %s" % (prefix, key, report[key], value))

    clocks = {}
    for key, value in report.items():
        if key.startswith("period."):
            clocks[key.split(".", 1)[1]] = {"period": measure(value, prefix + ".rpt")}
    if not clocks:
        raise Unusable("%s.rpt: no clocks" % prefix)
    for clock, values in clocks.items():
        for key in CLOCK_KEYS:
            text = report.get("%s.%s" % (key, clock), "none")
            values[key] = text if key == "clock_port" else measure(text, prefix + ".rpt")
            if values[key] in (None, "none"):
                raise Unusable("%s.rpt: no %s.%s" % (prefix, key, clock))

    if not table or table[0].split("\t") != PORT_COLUMNS:
        raise Unusable("%s.ports.tsv: no header" % prefix)
    ports = {}
    for number, line in enumerate(table[1:], 2):
        fields = line.split("\t")
        where = "%s.ports.tsv:%d" % (prefix, number)
        if len(fields) != len(PORT_COLUMNS) or fields[1] not in ("input", "output") \
                or fields[2] not in list(clocks) + ["none"] or fields[3] not in ("0", "1") \
                or (fields[0], fields[2]) in ports:
            raise Unusable("%s: not read: %r" % (where, line))
        row = dict(zip(PORT_COLUMNS, fields))
        row["tile"] = fields[3] == "1"
        for column in PORT_COLUMNS[4:]:
            row[column] = measure(row[column], where)
        ports[(fields[0], fields[2])] = row
    for direction in ("input", "output"):
        names = {port for (port, clock), row in ports.items() if row["direction"] == direction}
        if len(names) != int(report[direction + "s"]):
            raise Unusable("%s: %d %ss in the table, %s in the report" % (
                prefix, len(names), direction, report[direction + "s"]))
    return ports, clocks


# Margins, in ps
# A check value is read at the tables' first row and column (no port
# driver, an ideal clock edge), so it is a table entry. A clock-to-output
# value is read at the constraints' load plus the pin's own capacitance,
# which is the wire inside, as a timer reads the view, and interpolated
# between the table's first two load points. The views are written by the
# router's timer and flat timing is OpenSTA's, and on the top's own paths
# the two agreed within 1 ps at every corner.
MARGIN = 2.0
# The views were written with each tile's own Liberty view in place of its
# netlist, and the two timers part further inside the tile (one full adder
# stage there takes 98 ps in the router's timer and 67 ps in OpenSTA at
# SS). A port whose logic runs into a tile, which the scan inputs do, may
# therefore be pessimistic by up to 25 ps, and optimistic by the common
# margin only.
TILE_PESSIMISM = 25.0
# The side on which a view value larger than flat timing's is safe
SAFE_SIDE = {"setup": 1, "hold": 1, "late": 1, "early": -1, "clock_late": 1, "clock_early": -1}


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    match = re.match(r"^(ray|fill|reg|res)_", base)
    if match:
        return match.group(1) + "_*"
    if base in ("scan_in", "scan_out"):
        return base + "*"
    return base


def compare_corner(corner, view, flat_ports, clocks):
    """Rows (port, direction, check, view, flat, through a tile) and problems of one corner."""
    problems = []
    rows = []
    clock_ports = {values["clock_port"]: clock for clock, values in clocks.items()}
    netlist = {port for port, _ in flat_ports} | set(clock_ports)
    for name in sorted(set(view) - netlist):
        problems.append("%s: pin %s is in the view, not in the netlist" % (corner, name))
    for name in sorted(netlist - set(view)):
        problems.append("%s: port %s is not in the view" % (corner, name))

    for port, clock in sorted(clock_ports.items()):
        if port not in view:
            continue
        arcs = view[port]["arcs"]
        if set(arcs) != {("clock_late", port), ("clock_early", port)}:
            problems.append("%s: clock %s has arcs %s" % (corner, port, sorted(arcs)))
            continue
        for (kind, _), tables in sorted(arcs.items()):
            for edge in ("rise", "fall"):
                value = tables[edge].at({"input_net_transition": clocks[clock]["clock_slew_" + edge]})
                rows.append((port, "clock", "%s_%s" % (kind, edge), value,
                             clocks[clock]["%s_%s" % (kind, edge)], False))

    timed = {}
    for (port, clock), flat in flat_ports.items():
        if port not in view:
            continue
        if view[port]["direction"] != flat["direction"]:
            problems.append("%s: %s is an %s in the view, an %s in the netlist" % (
                corner, port, view[port]["direction"], flat["direction"]))
            continue
        checks = ("setup", "hold") if flat["direction"] == "input" else ("late", "early")
        for check in checks:
            values = {edge: flat["%s_%s" % (check, edge)] for edge in ("rise", "fall")}
            if clock == "none" or all(value is None for value in values.values()):
                continue
            timed.setdefault(port, set()).add((check, clock))
            if (check, clock) not in view[port]["arcs"]:
                problems.append("%s: %s has no %s arc against %s" % (corner, port, check, clock))
                continue
            tables = view[port]["arcs"][(check, clock)]
            clock_slew = clocks[clock]["clock_slew_rise"]
            for edge, value in values.items():
                if value is None:
                    problems.append("%s: %s has a %s %s arc against %s and no such path in flat timing" % (
                        corner, port, edge, check, clock))
                    continue
                if flat["direction"] == "input":
                    conditions = {"related_pin_transition": clock_slew,
                                  "constrained_pin_transition": flat["slew_" + edge]}
                else:
                    conditions = {"input_net_transition": clock_slew,
                                  "total_output_net_capacitance": flat["load_ff"] + view[port]["capacitance"][edge]}
                rows.append((port, flat["direction"], "%s_%s" % (check, edge),
                             tables[edge].at(conditions), value, flat["tile"]))
    for port, lib in sorted(view.items()):
        if port in clock_ports:
            continue
        for key in sorted(set(lib["arcs"]) - timed.get(port, set())):
            problems.append("%s: %s has a %s arc against %s and no such path in flat timing" % (
                corner, port, key[0], key[1]))

    for port, direction, check, lib_value, flat_value, tile in rows:
        safe = SAFE_SIDE[check.rsplit("_", 1)[0]] * (lib_value - flat_value)
        if safe < -MARGIN or safe > (TILE_PESSIMISM if tile else MARGIN):
            problems.append("%s: %s %s is %.1f ps in the view, %.1f ps in flat timing%s" % (
                corner, port, check, lib_value, flat_value, " (through a tile)" if tile else ""))
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the top's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="routed top DEF")
    parser.add_argument("--pin-map", required=True, help="pin map of the routed top")
    parser.add_argument("--views", required=True, help="folder and prefix of the Liberty views")
    parser.add_argument("--flat", required=True, help="folder of the flat sessions' reports")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff", "tt"], help="corners to compare")
    parser.add_argument("--tiles", type=int, default=16, help="tile instances in the top")
    parser.add_argument("--out", help="table of every compared value")
    args = parser.parse_args()

    unusable = []
    problems = []
    try:
        lef = read_lef(args.lef)
        pin_problems, signals, supplies = check_pins(lef, args.def_file, args.pin_map)
        problems += pin_problems
        print("abstract: %d signal and %d supply pins against %s and %s, %d differ" % (
            signals, supplies, args.def_file, args.pin_map, len(pin_problems)))
    except (Unusable, pin_map.DefError, ValueError, IndexError) as error:
        unusable.append("abstract: %s" % error)

    table = []
    summary = {}
    for corner in args.corners:
        try:
            view = liberty_arcs("%s_%s.lib" % (args.views, corner), corner)
            flat_ports, clocks = read_flat(os.path.join(args.flat, corner), corner, args.tiles)
            rows, corner_problems = compare_corner(corner, view, flat_ports, clocks)
        except (Unusable, ValueError, KeyError, IndexError) as error:
            unusable.append("%s: %s" % (corner, error))
            continue
        uncompared = sum(port.get("uncompared", 0) for port in view.values())
        print("%s: %d view values against flat timing, %d minimum period and pulse width arcs not compared" % (
            corner, len(rows), uncompared))
        problems += corner_problems
        for port, direction, check, lib_value, flat_value, tile in rows:
            kind = check.rsplit("_", 1)[0]
            table.append((corner, port, check, lib_value, flat_value, int(tile)))
            entry = summary.setdefault((group_of(port), direction, kind), {})
            worst = entry.setdefault(corner, [0, None, None, None, None, 0])
            worst[0] += 1
            pick = max if SAFE_SIDE[kind] > 0 else min
            worst[1] = lib_value if worst[1] is None else pick(worst[1], lib_value)
            worst[2] = flat_value if worst[2] is None else pick(worst[2], flat_value)
            safe = SAFE_SIDE[kind] * (lib_value - flat_value)
            worst[3] = safe if worst[3] is None else min(worst[3], safe)
            worst[4] = safe if worst[4] is None else max(worst[4], safe)
            worst[5] += tile

    if args.out:
        with open(args.out, "w") as out:
            out.write("corner\tport\tcheck\tview_ps\tflat_ps\ttile\n")
            for corner, port, check, lib_value, flat_value, tile in table:
                out.write("%s\t%s\t%s\t%.2f\t%.2f\t%d\n" % (corner, port, check, lib_value, flat_value, tile))

    if summary:
        print("Worst value of each group in the view and in flat timing, and the view's")
        print("least and most pessimism over the group (ps)")
        print("%-10s %-6s %-11s %-6s %6s %5s %8s %8s %7s %7s" % (
            "group", "dir", "check", "corner", "values", "tile", "view", "flat", "least", "most"))
        for (group, direction, check), corners in sorted(summary.items()):
            for corner in args.corners:
                if corner in corners:
                    count, lib_value, flat_value, least, most, tiles = corners[corner]
                    print("%-10s %-6s %-11s %-6s %6d %5d %8.1f %8.1f %7.2f %7.2f" % (
                        group, direction, check, corner, count, tiles, lib_value, flat_value, least, most))
    for message in unusable:
        print("handoff views: cannot use: %s" % message)
    for message in problems[:50]:
        print("handoff views: FAIL %s" % message)
    if len(problems) > 50:
        print("handoff views: FAIL and %d more" % (len(problems) - 50))
    if unusable:
        return 2
    if problems:
        return 1
    print("handoff views: pass, abstract and %d corners" % len(args.corners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
