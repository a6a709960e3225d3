#!/usr/bin/env python3
"""Figures of the integration notes from the outputs of one run, a line each: name, value and source."""
import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys

import pin_map

GROUPS = ["clone", "layout", "chains", "signoff", "flat", "checks", "log", "handoff"]
LAYOUT_ONLY = ["clone", "layout", "chains"]
LEVELS = ["rtu_tile", "rtu_top"]
SHORT = {"rtu_tile": "tile", "rtu_top": "top"}
LANES = 16
CORNERS = ["SS", "TT", "FF"]
FLAT_SESSIONS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
FLAT_KEYS = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "tap_to_tap_skew_ps",
             "tile_top_offset_ps"]
HANDOFF_FILES = ["LEVEL.gds", "LEVEL.lef", "LEVEL_ss.lib", "LEVEL_tt.lib", "LEVEL_ff.lib", "LEVEL.v",
                 "LEVEL.spef", "LEVEL.sdc"]

# Checks that the notes name, by level
NAMED_CHECKS = {
    "rtu_tile": ["drc", "lvs", "equiv", "rtl", "bench", "gatesim", "structure", "sdc", "constrained", "exceptions",
                 "power", "ir", "clocks", "slack"],
    "rtu_top": ["drc", "lvs", "equiv", "rtl", "bench", "gatesim", "structure", "sdc", "constrained", "exceptions",
                "power", "ir", "clocks", "slack", "macros", "corners", "levels"],
}

# Port groups of the top, in the order of the notes' budget table
PORT_GROUPS = [
    ("ray_*", re.compile(r"^ray_")),
    ("fill_*", re.compile(r"^fill_")),
    ("res_*", re.compile(r"^res_")),
    ("reg_* inputs", re.compile(r"^reg_(req|write|addr|wdata)\b")),
    ("reg_ack, reg_rdata", re.compile(r"^reg_(ack|rdata)\b")),
    ("scan_in", re.compile(r"^scan_in\b")),
    ("scan_out", re.compile(r"^scan_out\b")),
    ("scan_en, test_mode", re.compile(r"^(scan_en|test_mode)$")),
    ("rst_n, cfg_rst_n", re.compile(r"^(rst_n|cfg_rst_n)$")),
    ("clk, cfg_clk", re.compile(r"^(clk|cfg_clk)$")),
]

# Single pins whose place the notes describe
NAMED_PINS = ["clk", "rst_n", "ray_valid", "ray_instance[0]", "cfg_clk", "cfg_rst_n", "scan_en", "test_mode",
              "reg_req", "reg_ack"]
NAMED_BUSES = ["ray_", "fill_", "res_", "reg_"]

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
PORT_SKEW_TEXT = re.compile(
    rf"^(?P<spread>{NUMBER}) ns \(at most (?P<limit>{NUMBER})\), (?P<pin>\S+) at (?P<at>{NUMBER}), "
    rf"mean (?P<mean>{NUMBER}); (?P<over>\d+) of (?P<count>\d+) port registers over$")
DROP_TEXT = re.compile(
    rf"^(?P<pct>{NUMBER}) % \(at most (?P<limit>{NUMBER})\), (?P<mv>{NUMBER}) mV at (?P<where>\S+) "
    rf"\((?P<x>{NUMBER}), (?P<y>{NUMBER})\)$")
POWER_TEXT = re.compile(rf"^(?P<mw>{NUMBER}) mW on the run (?P<run>\S+), mode (?P<mode>\S+), corner (?P<corner>\S+)$")
PERIOD_TEXT = re.compile(rf"^the workload (?P<run>\S+) runs (?P<clock>\S+) at (?P<run_ns>{NUMBER}) ns, "
                         rf"and the mode (?P<mode>\S+) signs it off at (?P<mode_ns>{NUMBER}) ns$")


class Unread(Exception):
    pass


class Figures:
    def __init__(self):
        self.rows = []
        self.errors = []

    def add(self, name, value, source):
        text = str(value).strip()
        if not text:
            raise Unread("%s: no value in %s" % (name, source))
        self.rows.append((name, text, source))

    def attempt(self, label, reader, *arguments):
        try:
            return reader(self, *arguments)
        except Unread as error:
            self.errors.append("%s: %s" % (label, error))
        except (OSError, ValueError, KeyError, IndexError, TypeError, pin_map.DefError) as error:
            self.errors.append("%s: %s: %s" % (label, type(error).__name__, error))
        return None


# Plain reading

def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unread("%s can't be read: %s" % (path, error.strerror or error))


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Unread("%s is %r, not a number" % (what, text))
    if value != value or value in (float("inf"), float("-inf")):
        raise Unread("%s is %r" % (what, text))
    return value


def key_values(path):
    """A report of 'key value' lines."""
    values = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise Unread("%s:%d: not a key and a value: %r" % (path, line_number, line))
        values[fields[0]] = (fields[1], line_number)
    return values


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Unread("%s can't be read: %s" % (path, error.strerror or error))
    return digest.hexdigest()


def microns(value, units):
    return "%.3f" % (value / units)


def ps(value_ns):
    return "%.1f" % (value_ns * 1000.0)


def ps_exact(value_ns):
    return "%g" % round(value_ns * 1000.0, 3)


def unescape(name):
    return name.replace("\\", "")


# DEF of a routed level

SECTION_HEADS = {"COMPONENTS": "components", "PINS": "pins", "SPECIALNETS": "special", "NETS": "nets"}
COMPONENT_LINE = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
SPECIAL_WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
NET_WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (?:TAPER |STYLE \d+ )?\( \S+ \S+(?: \S+)? \)( \()?")


def read_def(path):
    layout = {"path": path, "units": None, "die": None, "die_line": None, "pin_statements": [],
              "declared_pins": None, "placed": {}, "special": [], "wires": collections.Counter(),
              "landings": collections.Counter()}
    section = None
    seen = set()
    statement = []
    special_net = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unread("%s can't be read: %s" % (path, error.strerror or error))
    with handle:
        for line_number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    coordinates = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(coordinates) != 4:
                        raise Unread("%s:%d: the die is not a rectangle" % (path, line_number))
                    xs, ys = sorted(coordinates[0::2]), sorted(coordinates[1::2])
                    layout["die"] = (xs[0], ys[0], xs[1], ys[1])
                    layout["die_line"] = line_number
                elif words[0] in SECTION_HEADS:
                    section = SECTION_HEADS[words[0]]
                    seen.add(section)
                    if section == "pins":
                        layout["declared_pins"] = int(words[1])
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT_LINE.match(line)
                if match:
                    layout["placed"][unescape(match.group(1))] = (
                        match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "pins":
                statement.extend(line.split())
                while ";" in statement:
                    end = statement.index(";")
                    layout["pin_statements"].append(statement[:end])
                    statement = statement[end + 1:]
            elif section == "special":
                head = re.match(r"^\s*- (\S+)", line)
                if head:
                    special_net = head.group(1)
                for match in SPECIAL_WIRE.finditer(line):
                    layer, width, shape = match.group(1), int(match.group(2)), match.group(3)
                    if width == 0:
                        continue
                    x1, y1 = int(match.group(4)), int(match.group(5))
                    x2 = x1 if match.group(6) == "*" else int(match.group(6))
                    y2 = y1 if match.group(7) == "*" else int(match.group(7))
                    layout["special"].append((special_net, layer, width, shape, x1, y1, x2, y2))
            elif section == "nets":
                for match in NET_WIRE.finditer(line):
                    if match.group(2):
                        layout["wires"][match.group(1)] += 1
                    else:
                        layout["landings"][match.group(1)] += 1
    if section is not None:
        raise Unread("%s ends inside its %s section" % (path, section))
    if seen != set(SECTION_HEADS.values()):
        raise Unread("%s: no %s section" % (path, " or ".join(sorted(set(SECTION_HEADS.values()) - seen))))
    if layout["units"] is None or layout["die"] is None:
        raise Unread("%s: no UNITS or DIEAREA" % path)
    if layout["declared_pins"] is None or len(layout["pin_statements"]) != layout["declared_pins"]:
        raise Unread("%s: PINS declares %s, %d read" % (path, layout["declared_pins"], len(layout["pin_statements"])))
    if not layout["wires"]:
        raise Unread("%s: no routed wire in NETS" % path)
    return layout


def signal_pins(layout):
    pins = []
    for tokens in layout["pin_statements"]:
        try:
            pin = pin_map.parse_pin(tokens)
        except IndexError:
            raise Unread("%s: a pin statement ends early: %s" % (layout["path"], " ".join(tokens[:6])))
        if pin["use"] not in pin_map.SUPPLY_USES:
            pins.append(pin_map.place_signal(pin, layout["die"]))
    if not pins:
        raise Unread("%s: no signal pin" % layout["path"])
    return {pin["name"]: pin for pin in pins}


def layer_list(layers):
    return " ".join(sorted(layers, key=lambda name: (len(name), name)))


def layout_figures(figures, args, level, layouts):
    short = SHORT[level]
    path = os.path.join(args.build, level, "final.def")
    layout = read_def(path)
    layouts[level] = layout
    units, die = layout["units"], layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    source = "%s DIEAREA, line %d" % (path, layout["die_line"])
    figures.add("%s.die_um" % short, "%s x %s" % (microns(width, units), microns(height, units)), source)
    figures.add("%s.die_area_um2" % short, "%.1f" % (width * height / units / units), source)
    if level == "rtu_top":
        figures.add("top.aspect", "1:%.2f" % (height / width), source)
    figures.add("%s.signal_wire_layers" % short, layer_list(layout["wires"]),
                "%s NETS, layers with routed wires" % path)
    landings_only = set(layout["landings"]) - set(layout["wires"])
    figures.add("%s.signal_via_only_layers" % short, layer_list(landings_only) or "none",
                "%s NETS, layers with via landings and no wire" % path)


def report_figures(figures, args, level):
    short = SHORT[level]
    path = os.path.join(args.build, level, "final.rpt")
    values = key_values(path)
    for key in ["instances", "cells", "cell_area_um2", "utilization_pct"]:
        if key not in values:
            raise Unread("%s: no %s" % (path, key))
        value, line_number = values[key]
        number(value, "%s %s" % (path, key))
        figures.add("%s.final.%s" % (short, key), value, "%s %s, line %d" % (path, key, line_number))


def flow_clock_figures(figures, args, level):
    path = os.path.join(args.build, level, "clock.rpt")
    lines = read_text(path).splitlines()
    header = ["corner", "registers", "mean_ps", "min_ps", "max_ps", "skew_ps"]
    if not lines or lines[0].split("\t") != header:
        raise Unread("%s: the header is not %s" % (path, " ".join(header)))
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unread("%s:%d: %d fields, not %d" % (path, line_number, len(fields), len(header)))
        for field, name in zip(fields[1:], header[1:]):
            number(field, "%s:%d %s" % (path, line_number, name))
        rows[fields[0]] = (fields, line_number)
    for corner in ["ss", "ff"]:
        if corner not in rows:
            raise Unread("%s: no row for %s" % (path, corner))
        fields, line_number = rows[corner]
        figures.add("%s.tree_clock.%s" % (SHORT[level], corner),
                    "mean %s ps, %s to %s ps, skew %s ps, %s registers" % (fields[2], fields[3], fields[4],
                                                                          fields[5], fields[1]),
                    "%s line %d (clock tree stage, the level's own registers)" % (path, line_number))


def tap_figures(figures, args):
    path = os.path.join(args.build, "rtu_top", "final_taps.tsv")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["tile", "ss", "ff"]:
        raise Unread("%s: the header is not 'tile ss ff'" % path)
    tiles = [line for line in lines[1:] if line and not line.startswith("#")]
    if len(tiles) != LANES:
        raise Unread("%s: %d tile rows, not %d" % (path, len(tiles), LANES))
    for corner in ["ss", "ff"]:
        found = [(line_number, line) for line_number, line in enumerate(lines, 1)
                 if re.match(r"^# %s tap-to-tap %s ps$" % (corner, NUMBER), line)]
        if len(found) != 1:
            raise Unread("%s: no single '# %s tap-to-tap' line" % (path, corner))
        line_number, line = found[0]
        figures.add("top.eco_tap_skew.%s_ps" % corner, line.split()[3],
                    "%s line %d (post-route ECO's estimate)" % (path, line_number))


def pin_figures(figures, layouts):
    layout = layouts["rtu_top"]
    pins = signal_pins(layout)
    units = layout["units"]
    source = "%s PINS" % layout["path"]
    for edge in pin_map.EDGES:
        on_edge = [pin for pin in pins.values() if pin["edge"] == edge]
        layers = sorted({pin["layer"] for pin in on_edge})
        figures.add("top.pins.%s" % edge, "%d on %s" % (len(on_edge), " ".join(layers)) if on_edge else "none",
                    source)
    for name in NAMED_PINS:
        if name not in pins:
            raise Unread("%s: no pin %s" % (layout["path"], name))
        pin = pins[name]
        figures.add("top.pin.%s" % name, "%s %s at %s um" % (pin["edge"], pin["layer"],
                                                             microns(pin["position"], units)), source)
    for prefix in NAMED_BUSES:
        members = [pin for pin in pins.values() if pin["name"].startswith(prefix)]
        if not members:
            raise Unread("%s: no pin named %s*" % (layout["path"], prefix))
        parts = []
        for edge in pin_map.EDGES:
            positions = [pin["position"] for pin in members if pin["edge"] == edge]
            if positions:
                parts.append("%d %s, %s to %s um" % (len(positions), edge, microns(min(positions), units),
                                                      microns(max(positions), units)))
        figures.add("top.pins.%s*" % prefix, "; ".join(parts), source)
    return pins


def tile_spans(layouts):
    """South and north edge of each lane's tile in the top, in um."""
    top, tile = layouts["rtu_top"], layouts["rtu_tile"]
    tile_die = tile["die"]
    spans = {}
    for lane in range(LANES):
        name = "lane[%d].u_tile" % lane
        if name not in top["placed"]:
            raise Unread("%s: no placed %s" % (top["path"], name))
        _, _, y, orient = top["placed"][name]
        if orient not in ("N", "S", "FN", "FS"):
            raise Unread("%s: %s is turned (%s)" % (top["path"], name, orient))
        height = tile_die[3] - tile_die[1]
        spans[lane] = (y / top["units"], (y + height) / top["units"])
    return spans


def scan_pin_figures(figures, layouts, pins):
    spans = tile_spans(layouts)
    units = layouts["rtu_top"]["units"]
    source = "%s PINS and COMPONENTS lane[i].u_tile, with the tile's height from %s" % (
        layouts["rtu_top"]["path"], layouts["rtu_tile"]["path"])
    for parity, label in [(0, "2i"), (1, "2i+1")]:
        for port in ["scan_in", "scan_out"]:
            edges = set()
            offsets = []
            for lane in range(LANES):
                name = "%s[%d]" % (port, 2 * lane + parity)
                if name not in pins:
                    raise Unread("%s: no pin %s" % (layouts["rtu_top"]["path"], name))
                pin = pins[name]
                edges.add(pin["edge"])
                if pin["edge"] in ("west", "east"):
                    offsets.append((lane, pin["position"] / units - spans[lane][0]))
            text = " and ".join(sorted(edges))
            if offsets:
                inside = sum(1 for lane, offset in offsets if 0 <= offset <= spans[lane][1] - spans[lane][0])
                text += ", %.2f to %.2f um above the tile's south edge, %d of %d within the tile's rows" % (
                    min(offset for _, offset in offsets), max(offset for _, offset in offsets), inside, len(offsets))
            figures.add("top.scan.chain_%s.%s" % (label, port), text, source)

    # middle band: the widest gap between consecutive tiles
    ordered = sorted(spans.values())
    gaps = [(ordered[index + 1][0] - ordered[index][1], ordered[index][1], ordered[index + 1][0])
            for index in range(len(ordered) - 1)]
    _, band_low, band_high = max(gaps)
    figures.add("top.middle_band_um", "%.3f to %.3f" % (band_low, band_high),
                "%s COMPONENTS lane[i].u_tile, widest gap between tiles" % layouts["rtu_top"]["path"])
    for chain in [2 * LANES, 2 * LANES + 1]:
        for port in ["scan_in", "scan_out"]:
            name = "%s[%d]" % (port, chain)
            if name not in pins:
                raise Unread("%s: no pin %s" % (layouts["rtu_top"]["path"], name))
            pin = pins[name]
            position = pin["position"] / units
            where = "in the band" if band_low <= position <= band_high else "outside the band"
            figures.add("top.scan.chain_%d.%s" % (chain, port), "%s at %.3f um, %s" % (pin["edge"], position, where),
                        source)


def grid_figures(figures, layouts, bumps):
    layout = layouts["rtu_top"]
    units = layout["units"]
    source = "%s SPECIALNETS" % layout["path"]
    by_layer = collections.defaultdict(list)
    for wire in layout["special"]:
        by_layer[wire[1]].append(wire)
    if not by_layer:
        raise Unread("%s: no supply wire" % layout["path"])
    figures.add("top.supply_wire_layers", layer_list(by_layer), source)
    for layer in sorted(by_layer, key=lambda name: (len(name), name)):
        stripes = [wire for wire in by_layer[layer] if wire[3] == "STRIPE"]
        if not stripes:
            shapes = sorted({"%s %s um" % (wire[3].lower(), microns(wire[2], units)) for wire in by_layer[layer]})
            figures.add("top.grid.%s" % layer, ", ".join(shapes), source)
            continue
        parts = []
        for width in sorted({wire[2] for wire in stripes}):
            chosen = [wire for wire in stripes if wire[2] == width]
            vertical = sum(1 for wire in chosen if wire[4] == wire[6])
            direction = "north-south" if vertical * 2 >= len(chosen) else "east-west"
            steps = collections.Counter()
            for net in {wire[0] for wire in chosen}:
                centres = sorted({wire[4] if direction == "north-south" else wire[5]
                                  for wire in chosen if wire[0] == net})
                steps.update(b - a for a, b in zip(centres, centres[1:]))
            pitch = "most common step %s um between straps of one net" % microns(steps.most_common(1)[0][0], units) \
                if steps else "one strap"
            parts.append("%s um %s, %s" % (microns(width, units), direction, pitch))
        figures.add("top.grid.%s" % layer, "; ".join(parts), source)

    # M9 straps under each bump column
    columns = sorted({(x, net) for net, x, _ in bumps})
    counts = collections.Counter()
    foreign = 0
    for net, layer, width, shape, x1, y1, x2, y2 in by_layer.get("M9", []):
        if shape != "STRIPE" or x1 != x2:
            continue
        x = x1 / units
        column_x, column_net = min(columns, key=lambda column: abs(column[0] - x))
        counts[(column_x, column_net)] += 1
        foreign += net != column_net
    if not counts:
        raise Unread("%s: no M9 stripe" % layout["path"])
    text = ", ".join("%s at x %.1f: %d" % (net, x, counts[(x, net)]) for x, net in columns)
    if foreign:
        text += "; %d straps of the other rail" % foreign
    figures.add("top.m9_straps_by_bump_column", text, source + ", M9 stripes by nearest bump column")


def bump_figures(figures, args):
    path = os.path.join(args.build, "rtu_top", "bumps.tsv")
    lines = [line for line in read_text(path).splitlines() if line.strip()]
    header = ["net", "x_um", "y_um", "size_um", "layer", "straps_um"]
    if not lines or lines[0].split("\t") != header:
        raise Unread("%s: the header is not %s" % (path, " ".join(header)))
    bumps = []
    pads = collections.Counter()
    straps = collections.Counter()
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unread("%s:%d: %d fields, not %d" % (path, line_number, len(fields), len(header)))
        x = number(fields[1], "%s:%d x" % (path, line_number))
        y = number(fields[2], "%s:%d y" % (path, line_number))
        size = number(fields[3], "%s:%d size" % (path, line_number))
        bumps.append((fields[0], x, y))
        pads[(size, fields[4])] += 1
        straps[len(fields[5].split())] += 1
    if not bumps:
        raise Unread("%s: no bumps" % path)
    for net in sorted({bump[0] for bump in bumps}):
        xs = sorted({x for name, x, _ in bumps if name == net})
        ys = sorted({y for name, _, y in bumps if name == net})
        count = sum(1 for bump in bumps if bump[0] == net)
        steps = {round(b - a, 3) for a, b in zip(xs, xs[1:])} | {round(b - a, 3) for a, b in zip(ys, ys[1:])}
        figures.add("top.bumps.%s" % net,
                    "%d in %d columns of %d rows, first at (%.1f, %.1f) um, pitch %s um" % (
                        count, len(xs), len(ys), xs[0], ys[0], " and ".join("%g" % step for step in sorted(steps))),
                    path)
    figures.add("top.bumps.pad", ", ".join("%g um on %s: %d" % (size, layer, count)
                                           for (size, layer), count in sorted(pads.items())), path)
    figures.add("top.bumps.straps_under_each_pad", ", ".join("%d straps: %d bumps" % item
                                                             for item in sorted(straps.items())), path)
    return bumps


def handoff_sdc_figures(figures, args, level):
    short = SHORT[level]
    path = os.path.join(args.build, level, "%s.final.sdc" % level)
    text = read_text(path).replace("\\\n", " ")
    commands = [" ".join(line.split()) for line in text.splitlines() if line.strip() and not line.startswith("#")]
    source = "%s (written by the final stage, times in ps)" % path
    clocks = {}
    for command in commands:
        match = re.match(rf"^create_clock -name (\S+) -period ({NUMBER})", command)
        if match:
            clocks[match.group(1)] = number(match.group(2), "%s period" % path)
    if "clk" not in clocks:
        raise Unread("%s: no create_clock for clk" % path)
    for clock, period in sorted(clocks.items()):
        uncertainty = {}
        for command in commands:
            match = re.match(rf"^set_clock_uncertainty -(setup|hold) ({NUMBER}) {re.escape(clock)}$", command)
            if match:
                uncertainty[match.group(1)] = float(match.group(2))
        if set(uncertainty) != {"setup", "hold"}:
            raise Unread("%s: no setup and hold uncertainty for %s" % (path, clock))
        figures.add("%s.handoff_sdc.clock.%s" % (short, clock),
                    "period %g ps, uncertainty setup %g ps, hold %g ps" % (
                        period, uncertainty["setup"], uncertainty["hold"]), source)
    derates = sorted({command[len("set_timing_derate "):] for command in commands
                      if command.startswith("set_timing_derate ")})
    if not derates:
        raise Unread("%s: no set_timing_derate" % path)
    figures.add("%s.handoff_sdc.derates" % short, "; ".join(derates), source)

    # A delay written with neither -min nor -max holds for both
    minimum = collections.defaultdict(collections.Counter)
    for command in commands:
        match = re.match(rf"^set_(input|output)_delay ({NUMBER}) -clock \[get_clocks {{(\S+)}}\]((?: -\w+)*) ",
                         command)
        if not match:
            continue
        options = match.group(4).split()
        if "-min" in options or "-max" not in options:
            minimum[(match.group(1), match.group(3))][float(match.group(2))] += 1
    if not minimum:
        raise Unread("%s: no minimum input or output delay" % path)
    for (kind, clock), values in sorted(minimum.items()):
        figures.add("%s.handoff_sdc.min_%s_delay.%s" % (short, kind, clock),
                    ", ".join("%g ps on %d ports" % item for item in sorted(values.items())), source)
    flow_only = [command for command in commands if command.startswith("set_false_path -setup")]
    figures.add("%s.handoff_sdc.setup_false_paths" % short, "; ".join(flow_only) or "none", source)
    cases = [command for command in commands if command.startswith("set_case_analysis")]
    figures.add("%s.handoff_sdc.case_analysis" % short, "; ".join(cases) or "none", source)


def vt_figures(figures, args, level):
    path = os.path.join(args.build, level, "%s.final.v" % level)
    masters = re.findall(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(", read_text(path), re.M)
    if not masters:
        raise Unread("%s: no kit cell instances" % path)
    flavours = collections.Counter(flavour for _, flavour in masters)
    names = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
    figures.add("%s.netlist.cells_by_vt" % SHORT[level], ", ".join(
        "%s %d" % (names[flavour], flavours[flavour]) for flavour in ["L", "SL", "R"]),
        "%s kit cell instances by suffix" % path)
    rvt = collections.Counter(cell for cell, flavour in masters if flavour == "R")
    figures.add("%s.netlist.rvt_masters" % SHORT[level],
                ", ".join("%s %d" % item for item in sorted(rvt.items())) or "none",
                "%s instances of *_ASAP7_75t_R" % path)


def lef_figures(figures, path, name):
    text = read_text(path)
    size = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", text, re.M)
    if not size:
        raise Unread("%s: no SIZE" % path)
    width, height = float(size.group(1)), float(size.group(2))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        raise Unread("%s: no OBS section" % path)
    whole = []
    partial = []
    for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER |\Z)", obstruction.group(1), re.S):
        covered = False
        for rect in re.findall(rf"RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", body):
            x1, y1, x2, y2 = (float(value) for value in rect)
            covered |= x1 <= 0.001 and y1 <= 0.001 and x2 >= width - 0.001 and y2 >= height - 0.001
        (whole if covered else partial).append(layer)
    figures.add("%s.lef.obstructed_whole" % name, " ".join(whole) or "none", "%s OBS" % path)
    figures.add("%s.lef.obstructed_in_part" % name, " ".join(partial) or "none", "%s OBS" % path)
    layers = collections.defaultdict(set)
    for _, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        kind = use.group(1).lower() if use and use.group(1) in ("POWER", "GROUND") else "signal"
        layers[kind].update(re.findall(r"LAYER (\S+) ;", body))
    if not layers:
        raise Unread("%s: no PIN" % path)
    figures.add("%s.lef.pin_layers" % name, "; ".join("%s %s" % (kind, " ".join(sorted(found)))
                                                      for kind, found in sorted(layers.items())), "%s PIN" % path)


# Scan chain maps

def read_chain_map(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        raise Unread("%s: the header is not 'chain position instance'" % path)
    chains = collections.defaultdict(dict)
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Unread("%s:%d: unparsed line %r" % (path, line_number, line))
        chain, position = int(fields[0]), int(fields[1])
        if position in chains[chain]:
            raise Unread("%s:%d: position %d of chain %d twice" % (path, line_number, position, chain))
        chains[chain][position] = unescape(fields[2])
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise Unread("%s: chains are not numbered from 0 without gaps" % path)
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise Unread("%s: chain %d has gaps" % (path, chain))
    return {chain: [positions[index] for index in range(len(positions))] for chain, positions in chains.items()}


def count_scan_flops(path):
    text = read_text(path)
    return len(re.findall(r"^\s*SDFH\w+\s+\S+\s*\(", text, re.M))


def range_text(values):
    low, high = min(values), max(values)
    return "%d" % low if low == high else "%d to %d" % (low, high)


def chain_lengths(args):
    """Length of every top chain, each tile entry counted as the tile's own chain."""
    tile_path = os.path.join(args.build, "rtu_tile", args.chain_map)
    top_path = os.path.join(args.build, "rtu_top", args.chain_map)
    tile_chains = read_chain_map(tile_path)
    top_chains = read_chain_map(top_path)
    lengths = {}
    for chain, members in top_chains.items():
        length = 0
        for member in members:
            if re.fullmatch(r"lane\[\d+\]\.u_tile", member):
                length += len(tile_chains[chain % len(tile_chains)])
            else:
                length += 1
        lengths[chain] = length
    return tile_chains, top_chains, lengths, tile_path, top_path


def chain_figures(figures, args):
    tile_chains, top_chains, lengths, tile_path, top_path = chain_lengths(args)
    figures.add("tile.scan.chains", "%d: %s registers" % (
        len(tile_chains), ", ".join(str(len(members)) for _, members in sorted(tile_chains.items()))), tile_path)
    if len(top_chains) != 2 * LANES + 2:
        raise Unread("%s: %d chains, not %d" % (top_path, len(top_chains), 2 * LANES + 2))
    figures.add("top.scan.chains", str(len(top_chains)), top_path)

    source = "%s, tiles counted by %s" % (top_path, tile_path)
    for parity, label, strip in [(0, "2i", "u_ingress"), (1, "2i+1", "u_egress")]:
        totals, tile_parts, own, other, tile_first = [], [], [], [], 0
        for lane in range(LANES):
            chain = 2 * lane + parity
            members = top_chains[chain]
            tile = "lane[%d].u_tile" % lane
            tile_first += members[0] == tile
            tile_parts.append(len(tile_chains[chain % len(tile_chains)]) * members.count(tile))
            own.append(sum(1 for member in members if member.startswith("lane[%d].%s." % (lane, strip))))
            other.append(len(members) - members.count(tile) - own[-1])
            totals.append(lengths[chain])
        figures.add("top.scan.chain_%s.registers" % label, range_text(totals), source)
        figures.add("top.scan.chain_%s.contents" % label,
                    "tile chain %d (%s) first in %d of %d lanes, then %s lane[i].%s registers, %s others" % (
                        parity, range_text(tile_parts), tile_first, LANES, range_text(own), strip,
                        range_text(other)), source)
        figures.add("top.scan.chain_%s.parity" % label,
                    " and ".join(sorted({"even" if total % 2 == 0 else "odd" for total in totals})), source)
    for chain in [2 * LANES, 2 * LANES + 1]:
        members = top_chains[chain]
        lanes = sum(1 for member in members if member.startswith("lane["))
        figures.add("top.scan.chain_%d.registers" % chain, str(lengths[chain]), top_path)
        figures.add("top.scan.chain_%d.parity" % chain, "even" if lengths[chain] % 2 == 0 else "odd", top_path)
        figures.add("top.scan.chain_%d.lane_members" % chain, str(lanes), top_path)

    own_top = sum(1 for members in top_chains.values() for member in members
                  if not re.fullmatch(r"lane\[\d+\]\.u_tile", member))
    own_tile = sum(len(members) for members in tile_chains.values())
    figures.add("top.scan.own_registers", str(own_top), top_path)
    figures.add("top.scan.all_registers", str(sum(lengths.values())), source)
    figures.add("top.scan.longest", "%d (clk), %d (cfg_clk, chain %d)" % (
        max(length for chain, length in lengths.items() if chain != 2 * LANES + 1), lengths[2 * LANES + 1],
        2 * LANES + 1), source)
    for level, mapped in [("rtu_tile", own_tile), ("rtu_top", own_top)]:
        netlist = os.path.join(args.build, level, "%s.final.v" % level)
        flops = count_scan_flops(netlist)
        figures.add("%s.scan.netlist_registers" % SHORT[level],
                    "%d, %s the chain map's %d" % (flops, "equal to" if flops == mapped else "NOT equal to", mapped),
                    "%s SDFH instances" % netlist)


# Sign-off reports

REPORTS = {}


def level_report(args, level):
    """The sign-off report of a level, checked to be that level's."""
    path = os.path.join(signoff_folder(args, level), "report.json")
    if path not in REPORTS:
        try:
            with open(path) as handle:
                report = json.load(handle)
        except OSError as error:
            raise Unread("%s can't be read: %s" % (path, error.strerror or error))
        except ValueError as error:
            raise Unread("%s is not JSON: %s" % (path, error))
        expected = args.top_name if level == "rtu_top" else level
        if not isinstance(report, dict) or report.get("name") != expected:
            raise Unread("%s is not a report of %s" % (path, level))
        REPORTS[path] = report
    return REPORTS[path], path


def check_of(report, path, name):
    checks = report.get("checks")
    if not isinstance(checks, dict) or name not in checks:
        raise Unread("%s: no check %s" % (path, name))
    return checks[name]


def item_text(report, path, check, item):
    for entry in check_of(report, path, check).get("items", []):
        if entry.get("name") == item:
            return entry.get("text", ""), entry.get("status", "")
    raise Unread("%s: check %s has no item %s" % (path, check, item))


def figure_of(report, path, key):
    value = report.get("figures", {}).get(key)
    if value is None:
        raise Unread("%s: no figure %s" % (path, key))
    return number(value, "%s figure %s" % (path, key))


def parse(pattern, text, what):
    match = pattern.match(text)
    if not match:
        raise Unread("%s: unparsed text %r" % (what, text))
    return match


def signoff_folder(args, level):
    return args.tile_signoff if level == "rtu_tile" else args.top_signoff


def verdict_figures(figures, args, level):
    short = SHORT[level]
    report, path = level_report(args, level)
    for key in ["verdict", "not_run", "checks"]:
        if key not in report:
            raise Unread("%s: no %s" % (path, key))
    figures.add("%s.signoff.verdict" % short, report["verdict"], "%s verdict" % path)
    figures.add("%s.signoff.not_run" % short, " ".join(report["not_run"]) or "none", "%s not_run" % path)
    statuses = collections.Counter(check.get("status", "?") for check in report["checks"].values())
    figures.add("%s.signoff.statuses" % short, ", ".join("%s %d" % item for item in sorted(statuses.items())),
                "%s checks.*.status" % path)
    for name in NAMED_CHECKS[level]:
        check = check_of(report, path, name)
        figures.add("%s.check.%s" % (short, name), check.get("status", "?"), "%s checks.%s.status" % (path, name))
        for index, note in enumerate(check.get("notes") or []):
            figures.add("%s.check.%s.note" % (short, name), note, "%s checks.%s.notes[%d]" % (path, name, index))


def input_figures(figures, args, level):
    """The files that the sign-off run read, against this build and clone."""
    report, path = level_report(args, level)
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise Unread("%s: no inputs" % path)
    differing = []
    for name, digest in sorted(inputs.items()):
        if name.startswith("build/"):
            local = os.path.join(args.build, name[len("build/"):])
        else:
            local = os.path.join(args.repo, name)
        if sha256(local) != digest:
            differing.append(name)
    if differing:
        raise Unread("%s: %d of %d inputs differ from this build and clone: %s" % (
            path, len(differing), len(inputs), ", ".join(differing[:5])))
    figures.add("%s.signoff.inputs" % SHORT[level], "%d of %d equal to this build and clone" % (
        len(inputs), len(inputs)), "%s inputs (sha256)" % path)


def clock_figures(figures, args, level):
    short = SHORT[level]
    report, path = level_report(args, level)
    clocks = ["clk"] if level == "rtu_tile" else ["clk", "cfg_clk"]
    for clock in clocks:
        counts, limits = set(), set()
        for corner in CORNERS:
            item = "port_skew/func/%s/%s" % (corner, clock)
            text, status = item_text(report, path, "clocks", item)
            match = parse(PORT_SKEW_TEXT, text, "%s %s" % (path, item))
            source = "%s checks.clocks.items[%s].text" % (path, item)
            figures.add("%s.%s.%s.insertion_delay_ps" % (short, clock, corner), ps(float(match.group("mean"))),
                        source + " (mean)")
            figures.add("%s.%s.%s.port_register_spread_ps" % (short, clock, corner),
                        "%s (%s, %s over)" % (ps(float(match.group("spread"))), status, match.group("over")), source)
            counts.add(match.group("count"))
            limits.add(ps_exact(float(match.group("limit"))))
        figures.add("%s.%s.port_registers" % (short, clock), " or ".join(sorted(counts)),
                    "%s checks.clocks.items[port_skew/func/*/%s].text" % (path, clock))
        figures.add("%s.%s.port_register_limit_ps" % (short, clock), " or ".join(sorted(limits)),
                    "%s checks.clocks.items[port_skew/func/*/%s].text" % (path, clock))


def drop_figures(figures, args, level):
    short = SHORT[level]
    report, path = level_report(args, level)
    for net in ["VDD", "VSS"]:
        item = "drop/%s" % net
        text, status = item_text(report, path, "ir", item)
        match = parse(DROP_TEXT, text, "%s %s" % (path, item))
        source = "%s checks.ir.items[%s].text" % (path, item)
        figures.add("%s.drop.%s" % (short, net), "%.2f%% (%s mV), at most %s%%, %s" % (
            float(match.group("pct")), match.group("mv"), match.group("limit"), status), source)
        figures.add("%s.drop.%s.worst_point" % (short, net), "%s at (%s, %s) um" % (
            match.group("where"), match.group("x"), match.group("y")), source)


def power_figures(figures, args, level):
    short = SHORT[level]
    report, path = level_report(args, level)
    figures.add("%s.power_mw" % short, "%.3f" % figure_of(report, path, "power_mw"), "%s figures.power_mw" % path)
    text, _ = item_text(report, path, "power", "total")
    match = parse(POWER_TEXT, text, "%s power/total" % path)
    figures.add("%s.power.run" % short, "%s, mode %s, corner %s" % (
        match.group("run"), match.group("mode"), match.group("corner")),
        "%s checks.power.items[total].text" % path)
    text, _ = item_text(report, path, "power", "period/clk")
    match = parse(PERIOD_TEXT, text, "%s power/period/clk" % path)
    figures.add("%s.power.clk_period_ps" % short, ps(float(match.group("run_ns"))),
                "%s checks.power.items[period/clk].text" % path)
    if level == "rtu_top":
        figures.add("top.power.macro_mw", "%.3f" % figure_of(report, path, "macro_power_mw"),
                    "%s figures.macro_power_mw" % path)


def macro_power_figures(figures, args):
    """The SRAM's power, which the sign-off configuration states and no run measures."""
    path = os.path.join(args.repo, "signoff", "rtu_top.limits.toml")
    found = [(line_number, line) for line_number, line in enumerate(read_text(path).splitlines(), 1)
             if re.match(r"^\s*macro_mw\s*=", line)]
    if len(found) != 1:
        raise Unread("%s: no single macro_mw line" % path)
    line_number, line = found[0]
    match = re.search(rf"fakeram_256x128\s*=\s*({NUMBER})", line)
    if not match:
        raise Unread("%s:%d: no fakeram_256x128 in %r" % (path, line_number, line))
    figures.add("config.sram_power_mw", match.group(1), "%s line %d (an input of sign-off, not measured)" % (
        path, line_number))


def slack_figures(figures, args, level):
    short = SHORT[level]
    report, path = level_report(args, level)
    for kind in ["setup", "hold"]:
        key = "%s_slack_ns" % kind
        figures.add("%s.%s_slack_ps" % (short, kind), "%+.1f" % (figure_of(report, path, key) * 1000.0),
                    "%s figures.%s" % (path, key))
    corners = [corner for corner in CORNERS
               if any(entry.get("name") == "setup/shift/%s" % corner
                      for entry in check_of(report, path, "slack").get("items", []))]
    figures.add("%s.shift_timed_corners" % short, " ".join(corners) or "none",
                "%s checks.slack.items[setup/shift/*]" % path)
    if level == "rtu_top":
        figures.add("top.latency_cycles", "%g" % figure_of(report, path, "bench_latency_cycles"),
                    "%s figures.bench_latency_cycles" % path)


def read_sta_constraints(path):
    rows = []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("sdc\t"):
            rows.append((line_number, line.split("\t")[1:]))
    if not rows:
        raise Unread("%s: no sdc rows" % path)
    return rows


def port_group(port):
    for label, pattern in PORT_GROUPS:
        if pattern.search(port):
            return label
    return re.sub(r"\[\d+\]$", "", port)


def constraint_figures(figures, args, level, mode):
    level_report(args, level)
    path = os.path.join(signoff_folder(args, level), "timing", mode, "SS", "sta.tsv")
    rows = read_sta_constraints(path)
    source = "%s, sdc rows (the constraints as sign-off read them)" % path
    periods, uncertainty, derates, cases = {}, collections.defaultdict(dict), [], []
    delays = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    ports = collections.defaultdict(set)
    drivers, loads = collections.Counter(), collections.Counter()
    for line_number, fields in rows:
        command, rest = fields[0], fields[1:]
        target = rest[-1] if rest else ""
        port = target[len("ports:"):] if target.startswith("ports:") else None
        if command == "create_clock":
            periods[rest[rest.index("-name") + 1]] = number(rest[rest.index("-period") + 1],
                                                              "%s:%d period" % (path, line_number))
        elif command == "set_clock_uncertainty":
            uncertainty[rest[2]][rest[0].lstrip("-")] = number(rest[1], "%s:%d uncertainty" % (path, line_number))
        elif command == "set_timing_derate":
            derates.append(" ".join(rest))
        elif command == "set_case_analysis":
            cases.append("%s %s" % (target, rest[0]))
        elif command in ("set_input_delay", "set_output_delay") and port:
            clock = rest[rest.index("-clock") + 1].replace("clocks:", "")
            value = number(rest[0], "%s:%d delay" % (path, line_number))
            sides = [side for side in ("min", "max") if "-" + side in rest] or ["min", "max"]
            kind = command.split("_")[1]
            group = port_group(port)
            ports[(group, kind)].add(port)
            for side in sides:
                delays[(group, kind)][(clock, side)][value] += 1
        elif command == "set_driving_cell" and port:
            drivers[rest[rest.index("-lib_cell") + 1]] += 1
        elif command == "set_load" and port:
            loads[number(rest[rest.index("-pin_load") + 1], "%s:%d load" % (path, line_number))] += 1
    if not periods:
        raise Unread("%s: no create_clock row" % path)
    for clock, period in sorted(periods.items()):
        if set(uncertainty[clock]) != {"setup", "hold"}:
            raise Unread("%s: no setup and hold uncertainty for %s" % (path, clock))
        figures.add("%s.sdc.%s.clock.%s" % (SHORT[level], mode, clock),
                    "period %s ps, uncertainty setup %s ps, hold %s ps" % (
                        ps(period), ps(uncertainty[clock]["setup"]), ps(uncertainty[clock]["hold"])), source)
    figures.add("%s.sdc.%s.derates" % (SHORT[level], mode), "; ".join(sorted(set(derates))) or "none", source)
    figures.add("%s.sdc.%s.case_analysis" % (SHORT[level], mode), ", ".join(sorted(cases)) or "none", source)
    figures.add("%s.sdc.%s.drivers" % (SHORT[level], mode),
                ", ".join("%s on %d ports" % item for item in sorted(drivers.items())) or "none", source)
    figures.add("%s.sdc.%s.loads" % (SHORT[level], mode),
                ", ".join("%g fF on %d ports" % item for item in sorted(loads.items())) or "none", source)
    if not delays:
        raise Unread("%s: no port delay rows" % path)
    order = [label for label, _ in PORT_GROUPS]
    for group, kind in sorted(delays, key=lambda key: (order.index(key[0]) if key[0] in order else len(order),
                                                       key[0], key[1])):
        parts = []
        for (clock, side), values in sorted(delays[(group, kind)].items()):
            if clock not in periods:
                raise Unread("%s: delay on %s against unknown clock %s" % (path, group, clock))
            parts.append("%s %s %s" % (clock, side, " or ".join(
                "%s ps (%.1f%%)" % (ps(value), 100.0 * value / periods[clock]) for value in sorted(values))))
        figures.add("%s.sdc.%s.budget.%s.%s" % (SHORT[level], mode, group, kind), "%s; ports: %d" % (
            ", ".join(parts), len(ports[(group, kind)])), source)


# Flat timing and the project's checks

def flat_figures(figures, args):
    path = os.path.join(args.build, "flat", "flat_timing.rpt")
    values = key_values(path)
    nonnegative = True
    for session in FLAT_SESSIONS:
        for key in FLAT_KEYS:
            full = "%s.%s" % (session, key)
            if full not in values:
                raise Unread("%s: no %s" % (path, full))
            value, line_number = values[full]
            parsed = number(value, "%s %s" % (path, full))
            if key in ("setup_wns_ps", "hold_wns_ps"):
                nonnegative &= parsed >= 0
            figures.add("flat.%s" % full, value, "%s line %d" % (path, line_number))
    figures.add("flat.slack_nonnegative", "yes" if nonnegative else "no",
                "%s *.setup_wns_ps and *.hold_wns_ps" % path)


def scan_flush_figures(figures, args):
    tile_chains, _, lengths, _, _ = chain_lengths(args)
    tile_lengths = {chain: len(members) for chain, members in tile_chains.items()}
    for level, expected in [("rtu_tile", tile_lengths), ("rtu_top", lengths)]:
        path = os.path.join(args.build, "checks", "scan_%s_final" % SHORT[level], "simulation.log")
        lines = read_text(path).splitlines()
        verdicts = [(line_number, line) for line_number, line in enumerate(lines, 1)
                    if re.match(r"^SCAN (PASS|FAIL)\b", line)]
        if len(verdicts) != 1:
            raise Unread("%s: %d verdict lines, not one" % (path, len(verdicts)))
        line_number, verdict = verdicts[0]
        flushed = {}
        for line in lines:
            match = re.match(r"^SCAN chain (\d+): (\d+) flops on (\S+),", line)
            if match:
                flushed[int(match.group(1))] = int(match.group(2))
        if flushed != expected:
            raise Unread("%s: the flushed chain lengths are not those of the chain map %s" % (path, args.chain_map))
        figures.add("%s.scan.flush" % SHORT[level], "%s; lengths as in the chain map" % verdict[len("SCAN "):],
                    "%s line %d" % (path, line_number))


def four_state_figures(figures, args):
    for folder, label in [("four_state", "rtl"), ("four_state_routed", "routed")]:
        for run in ["short", "long"]:
            path = os.path.join(args.build, "checks", folder, "simulation_%s.log" % run)
            lines = read_text(path).splitlines()
            verdicts = [(line_number, line) for line_number, line in enumerate(lines, 1)
                        if re.match(r"^FOUR-STATE (PASS|FAIL)\b", line)]
            if len(verdicts) != 1:
                raise Unread("%s: %d verdict lines, not one" % (path, len(verdicts)))
            line_number, verdict = verdicts[0]
            figures.add("four_state.%s.%s" % (label, run), verdict[len("FOUR-STATE "):],
                        "%s line %d" % (path, line_number))
            first = [(number_, line) for number_, line in enumerate(lines, 1)
                     if line.startswith("FOUR-STATE reset 1, ")]
            if len(first) != 1:
                raise Unread("%s: no single 'FOUR-STATE reset 1' line" % path)
            figures.add("four_state.%s.%s.first_reset" % (label, run),
                        first[0][1][len("FOUR-STATE reset 1, "):], "%s line %d" % (path, first[0][0]))


def perf_figures(figures, args):
    for name, label in [("perf.rpt", "rtl"), ("perf_routed.rpt", "routed")]:
        path = os.path.join(args.build, "perf", name)
        lines = read_text(path).splitlines()
        latencies = []
        for line in lines:
            match = re.match(r"^(ok|MISS)\s+latency/(\S+)(?: seed \d+)?: (\d+) cycles", line)
            if match:
                latencies.append(int(match.group(3)))
        closing = [line for line in lines if re.match(r"^perf: \d+ misses", line)]
        if not latencies or len(closing) != 1:
            raise Unread("%s: no latency lines or no single closing 'perf:' line" % path)
        figures.add("perf.%s.latency_cycles" % label, "%s in %d runs; %s" % (
            range_text(latencies), len(latencies), closing[0]), path)


def floorplan_check_figures(figures, args, level):
    path = os.path.join(args.build, level, "floorplan_final.rpt")
    lines = read_text(path).splitlines()
    closing = [(line_number, line) for line_number, line in enumerate(lines, 1)
               if re.match(r"^%s: \d+ misses" % level, line)]
    if len(closing) != 1:
        raise Unread("%s: no single closing '%s: N misses' line" % (path, level))
    figures.add("%s.floorplan_check" % SHORT[level], closing[0][1].split(": ", 1)[1],
                "%s line %d" % (path, closing[0][0]))
    items = ["chains/synchronizers", "chains/membership"]
    if level == "rtu_top":
        items += ["chains/plan", "chains/ends-near-pins"]
    for item in items:
        found = [(line_number, line) for line_number, line in enumerate(lines, 1)
                 if re.match(r"^(ok|MISS)\s+%s: " % re.escape(item), line)]
        if len(found) != 1:
            raise Unread("%s: no single %s line" % (path, item))
        line_number, line = found[0]
        figures.add("%s.floorplan_check.%s" % (SHORT[level], item), " ".join(line.split()),
                    "%s line %d" % (path, line_number))


def hold_cell_figures(figures, args, level):
    path = os.path.join(args.build, level, "hold_cells.rpt")
    lines = read_text(path).splitlines()
    closing = [(line_number, line) for line_number, line in enumerate(lines, 1)
               if re.match(r"^(ok|MISS|info) hold cells %s: " % level, line)]
    if len(closing) != 1:
        raise Unread("%s: no single closing 'hold cells %s' line" % (path, level))
    figures.add("%s.hold_cells" % SHORT[level], closing[0][1], "%s line %d" % (path, closing[0][0]))
    masters = []
    for line in lines:
        fields = line.split("\t")
        if len(fields) == 3 and fields[0] not in ("master", "total") and fields[1].isdigit():
            masters.append((int(fields[1]), fields[0]))
    figures.add("%s.hold_cells.masters" % SHORT[level],
                ", ".join("%s %d" % (master, count) for count, master in sorted(masters, reverse=True)) or "none",
                "%s, master table" % path)


# The make signoff log

def log_figures(figures, args):
    if not args.signoff_log:
        raise Unread("no --signoff-log given")
    path = args.signoff_log
    lines = read_text(path).splitlines()
    for label, pattern in [("pin_map_check", r"^pin map: "),
                           ("bump_sources_check", r"^signoff/rtu_top\.bumps\.toml "),
                           ("make_signoff", r"^make signoff: ")]:
        found = [(line_number, line) for line_number, line in enumerate(lines, 1) if re.match(pattern, line)]
        if len(found) != 1:
            raise Unread("%s: %d lines match %r, not one" % (path, len(found), pattern))
        line_number, line = found[0]
        figures.add("log.%s" % label, line, "%s line %d" % (path, line_number))


# Hand-off

def handoff_figures(figures, args):
    folder = os.path.join(args.build, "handoff")
    path = os.path.join(folder, "SHA256SUMS")
    sums = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r"^([0-9a-f]{64})\s+\*?(\S+)$", line)
        if not match:
            raise Unread("%s:%d: unparsed line %r" % (path, line_number, line))
        sums[match.group(2)] = (match.group(1), line_number)
    for level in LEVELS:
        for pattern in HANDOFF_FILES:
            name = "%s/%s" % (level, pattern.replace("LEVEL", level))
            if name not in sums:
                raise Unread("%s: no sum for %s" % (path, name))
            digest, line_number = sums[name]
            figures.add("handoff.sha256.%s" % name, digest, "%s line %d" % (path, line_number))
        built = os.path.join(args.build, level, "final.gds")
        same = sha256(built) == sums["%s/%s.gds" % (level, level)][0]
        figures.add("handoff.%s.gds_is_final_gds" % level, "yes" if same else "NO",
                    "%s against sha256 of %s" % (path, built))
    lef_figures(figures, os.path.join(args.build, "rtu_top", "views", "rtu_top.lef"), "top")


def clone_figures(figures, args):
    def git(*command):
        try:
            result = subprocess.run(["git", "-C", args.repo] + list(command), capture_output=True, text=True,
                                    timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Unread("git %s: %s" % (" ".join(command), error))
        if result.returncode != 0:
            raise Unread("git %s: %s" % (" ".join(command), result.stderr.strip()))
        return result.stdout.strip()

    head = git("rev-parse", "--short", "HEAD")
    if not args.commit:
        figures.add("run.commit", head, "git rev-parse HEAD in %s" % args.repo)
    else:
        # The clone may have moved on after the run, so the run's own commit is given and compared with its HEAD
        commit = git("rev-parse", "--short", args.commit)
        figures.add("run.commit", commit, "--commit, resolved in %s" % args.repo)
        figures.add("run.clone_head", head, "git rev-parse HEAD in %s" % args.repo)
        if commit != head:
            moved = [line for line in git("diff", "--name-only", commit, "HEAD").splitlines() if line]
            figures.add("run.files_changed_since_commit", "%d: %s" % (len(moved), " ".join(moved)) if moved
                        else "0", "git diff --name-only %s HEAD in %s" % (commit, args.repo))
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    figures.add("run.tracked_files_changed", "%d%s" % (len(changed), "".join(
        ", " + line.split(None, 1)[1] for line in changed)), "git status in %s" % args.repo)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build", help="build folder of the run")
    parser.add_argument("--tile-signoff", default=None, help="sign-off folder of the tile (BUILD/signoff/rtu_tile)")
    parser.add_argument("--top-signoff", default=None, help="sign-off folder of the top (BUILD/signoff/rtu_top)")
    parser.add_argument("--top-name", default="rtu_top",
                        help="name in the top's sign-off report (rtu_top-eco for release 1.3's ECO'd top)")
    parser.add_argument("--repo", default=".", help="the clone the run was made in, for its commit and sources")
    parser.add_argument("--commit", default=None, help="the run's commit, when the clone has moved on since")
    parser.add_argument("--signoff-log", default=None, help="output of make signoff, for the checks that leave no file")
    parser.add_argument("--chain-map", default="scan_chains_cts.tsv", help="chain map of each level in BUILD/LEVEL")
    parser.add_argument("--skip", default="", help="comma-separated groups left unread: %s" % ", ".join(GROUPS))
    parser.add_argument("--layout-only", action="store_true",
                        help="read only %s (skips sign-off, flat timing, checks, the log and hand-off)" % ", ".join(
                            LAYOUT_ONLY))
    args = parser.parse_args()
    args.tile_signoff = args.tile_signoff or os.path.join(args.build, "signoff", "rtu_tile")
    args.top_signoff = args.top_signoff or os.path.join(args.build, "signoff", "rtu_top")

    skipped = [group for group in args.skip.split(",") if group]
    unknown = [group for group in skipped if group not in GROUPS]
    if unknown:
        parser.error("unknown group %s (groups: %s)" % (", ".join(unknown), ", ".join(GROUPS)))
    if args.layout_only:
        skipped += [group for group in GROUPS if group not in LAYOUT_ONLY and group not in skipped]
    wanted = [group for group in GROUPS if group not in skipped]

    figures = Figures()
    layouts = {}
    if "clone" in wanted:
        figures.attempt("clone", clone_figures, args)
    if "layout" in wanted:
        for level in LEVELS:
            figures.attempt("layout %s" % level, layout_figures, args, level, layouts)
            figures.attempt("layout %s" % level, report_figures, args, level)
            figures.attempt("layout %s" % level, flow_clock_figures, args, level)
        figures.attempt("layout rtu_top", tap_figures, args)
        bumps = figures.attempt("layout rtu_top", bump_figures, args)
        if len(layouts) == len(LEVELS):
            pins = figures.attempt("layout rtu_top", pin_figures, layouts)
            if pins:
                figures.attempt("layout rtu_top", scan_pin_figures, layouts, pins)
            if bumps:
                figures.attempt("layout rtu_top", grid_figures, layouts, bumps)
        for level in LEVELS:
            figures.attempt("layout %s" % level, handoff_sdc_figures, args, level)
            figures.attempt("layout %s" % level, vt_figures, args, level)
        figures.attempt("layout rtu_tile", lef_figures, os.path.join(args.build, "rtu_tile", "views", "rtu_tile.lef"),
                        "tile")
    if "chains" in wanted:
        figures.attempt("chains", chain_figures, args)
    if "signoff" in wanted:
        for level in LEVELS:
            label = "signoff %s" % level
            figures.attempt(label, verdict_figures, args, level)
            figures.attempt(label, input_figures, args, level)
            figures.attempt(label, clock_figures, args, level)
            figures.attempt(label, drop_figures, args, level)
            figures.attempt(label, power_figures, args, level)
            figures.attempt(label, slack_figures, args, level)
            for mode in ["func", "shift"]:
                figures.attempt("%s %s constraints" % (label, mode), constraint_figures, args, level, mode)
        figures.attempt("signoff configuration", macro_power_figures, args)
    if "flat" in wanted:
        figures.attempt("flat", flat_figures, args)
    if "checks" in wanted:
        figures.attempt("checks scan flush", scan_flush_figures, args)
        figures.attempt("checks four-state", four_state_figures, args)
        figures.attempt("checks perf", perf_figures, args)
        for level in LEVELS:
            figures.attempt("checks floorplan %s" % level, floorplan_check_figures, args, level)
            figures.attempt("checks hold cells %s" % level, hold_cell_figures, args, level)
    if "log" in wanted:
        figures.attempt("log", log_figures, args)
    if "handoff" in wanted:
        figures.attempt("handoff", handoff_figures, args)

    for row in figures.rows:
        print("\t".join(row))
    for error in dict.fromkeys(figures.errors):
        print("integration figures: cannot read: %s" % error, file=sys.stderr)
    summary = "integration figures: %d figures from %s" % (len(figures.rows), ", ".join(wanted) or "nothing")
    if skipped:
        summary += "; NOT READ (skipped on request): %s" % ", ".join(skipped)
    if figures.errors:
        summary += "; %d sources or fields missing or unreadable" % len(set(figures.errors))
    print(summary, file=sys.stderr)
    return 2 if figures.errors else 0


if __name__ == "__main__":
    sys.exit(main())
