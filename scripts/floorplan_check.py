#!/usr/bin/env python3
"""Hold a placed or routed level and its layout settings to the floorplan
and scan targets: utilization, keep-outs, pin sides, macro orientation, scan
chains and routing layers. Exits 1 on any miss and 2 when an input can't be
read."""
import argparse
import collections
import re
import sys

LANES = 16

# Bits of each lane's top-level port, for the pin sides beside the tiles
TOP_LANE_PORTS = {
    "ray_lane_valid": 1, "ray_origin": 36, "ray_origin_exp": 6, "ray_direction": 24, "ray_anchor": 36,
    "ray_node_exp": 6, "ray_box_lo": 36, "ray_box_hi": 36, "ray_tag": 18,
    "res_valid": 1, "res_hit": 1, "res_distance": 12, "res_tag": 18,
}
ROW_HEIGHT = 0.27

# Scan chains of the top: two a lane, then the core chain of the middle band
# and the configuration chain
CORE_CHAIN = 2 * LANES
CONFIG_CHAIN = 2 * LANES + 1

# A lane's scan input lies within 0.5 um of the height of its tile's own
# scan input, and a chain's last flop within half a tile's height of its
# scan_out pin (Archerfish-RTU specification, "Floorplan").
SCAN_PIN_SLACK = 0.5
SCAN_END_REACH = 28.0

# Outline height over width. The tile's figure is from the Archerfish-RTU
# architecture, "Floorplan" (near 112 by 55 um), and the top's from the
# Archerfish-RTU specification, "Floorplan" (a tall rectangle of about 1:8).
# Neither document gives a tolerance, and the outline joins the limits only
# at RTL freeze, so the ratio is reported without a bound.
ASPECT_TARGETS = {"rtu_tile": 0.5, "rtu_top": 8.0}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")

# Filler and decap masters, left out of the cell area as in the layout flow
FILLER_CELLS = re.compile(r"^(FILLER|DECAP)")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def bus(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pins = collections.defaultdict(dict)
        self.pin_centre = collections.defaultdict(dict)
        for path in paths:
            macro = pin = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = words[1]
                    elif macro and words[0] == "SIZE":
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif macro and words[0] == "CLASS" and pin is None:
                        self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
                    elif macro and words[0] == "PIN":
                        pin = words[1]
                    elif pin and words[0] == "DIRECTION":
                        self.pins[macro][pin] = words[1]
                    elif pin and words[0] == "RECT" and pin not in self.pin_centre[macro]:
                        corners = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)][-4:]
                        if len(corners) == 4:
                            self.pin_centre[macro][pin] = ((corners[0] + corners[2]) / 2,
                                                           (corners[1] + corners[3]) / 2)
                    elif pin and words[:2] == ["END", pin]:
                        pin = None
                    elif macro and words[:2] == ["END", macro]:
                        macro = None


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.blockages = []
        self.regions = {}
        self.die = None
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise InputError("%s: no UNITS" % path)
        self.dbu = float(units.group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise InputError("%s: no DIEAREA" % path)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu,
                              y / self.dbu + ROW_HEIGHT))
        for item in self.section(text, "COMPONENTS", required=True):
            words = item.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            self.components[unescape(words[0])] = {
                "master": words[1],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
            }
        for item in self.section(text, "PINS", required=True):
            name = unescape(item.split()[0])
            if re.search(r"\+ USE (POWER|GROUND)", item):
                continue
            layer = re.search(r"\+ LAYER (\S+)", item)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
            }
        for item in self.section(text, "NETS", required=True):
            name, connections = self.connections(item)
            if name in self.nets:
                raise InputError("net %s given twice" % name)
            self.nets[name] = connections
        self.check_nets()
        for item in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" in item:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                    self.blockages.append(tuple(int(value) / self.dbu for value in box))
        for item in self.section(text, "REGIONS"):
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            self.regions[unescape(item.split()[0])] = [tuple(int(v) / self.dbu for v in box) for box in boxes]

    @staticmethod
    def section(text, name, required=False):
        match = re.search(r"^%s (\d+) ;(.*?)^END %s$" % (name, name), text, re.M | re.S)
        if not match:
            if required or re.search(r"^%s \d+ ;" % name, text, re.M):
                raise InputError("no complete %s section" % name)
            return []
        items = [item.strip() for item in re.split(r"^\s*- ", match.group(2), flags=re.M) if item.strip()]
        if len(items) != int(match.group(1)):
            raise InputError("%s holds %d items, its header %s" % (name, len(items), match.group(1)))
        cut = [item.split()[0] for item in items if not item.endswith(";")]
        if cut:
            raise InputError("%s: %d items without their closing semicolon %s" % (name, len(cut), cut[:3]))
        return items

    @staticmethod
    def connections(item):
        # Read only the pairs ahead of the first +, because the routed wiring
        # after it holds coordinate pairs that look like connections.
        words = re.split(r"\s\+\s|;", item, maxsplit=1)[0].split()
        name, rest = unescape(words[0]), words[1:]
        if len(rest) % 4 or any(rest[i] != "(" or rest[i + 3] != ")" for i in range(0, len(rest), 4)):
            raise InputError("net %s: unparsed connections %s" % (name, " ".join(rest[:12])))
        return name, [(unescape(rest[i + 1]), rest[i + 2]) for i in range(0, len(rest), 4)]

    def check_nets(self):
        owner = {}
        for net, connections in self.nets.items():
            for connection in connections:
                if connection[0] != "PIN" and connection[0] not in self.components:
                    raise InputError("net %s: no component %s" % (net, connection[0]))
                if connection in owner and owner[connection] != net:
                    raise InputError("%s %s on nets %s and %s" % (connection + (owner[connection], net)))
                owner[connection] = net

    def core(self):
        if not self.rows:
            raise InputError("no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.*)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\" ")
    return settings


class Check:
    def __init__(self, level):
        self.level = level
        self.misses = []

    def expect(self, condition, item, detail):
        print("%-4s %s: %s" % ("ok" if condition else "MISS", item, detail))
        if not condition:
            self.misses.append(item)

    def note(self, item, detail):
        print("%-4s %s: %s" % ("note", item, detail))


def is_filler(component):
    return bool(FILLER_CELLS.match(component["master"]))


def area(lef, master):
    if master not in lef.size:
        raise InputError("no LEF size for %s" % master)
    width, height = lef.size[master]
    return width * height


def box_of(component, lef):
    width, height = lef.size[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b, tolerance=1e-6):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def pin_side(design, pin, tolerance=0.5):
    left, bottom, right, top = design.die
    if abs(pin["x"] - left) <= tolerance:
        return "west"
    if abs(pin["x"] - right) <= tolerance:
        return "east"
    if abs(pin["y"] - bottom) <= tolerance:
        return "south"
    if abs(pin["y"] - top) <= tolerance:
        return "north"
    return "inside"


# Utilization and keep-outs

def check_utilization(check, design, lef, settings, floorplan):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocks = [c for c in design.components.values() if lef.kind.get(c["master"], "").startswith("BLOCK")]
    cells = [c for c in design.components.values()
             if not lef.kind.get(c["master"], "").startswith("BLOCK") and not is_filler(c)]
    cell_area = sum(area(lef, c["master"]) for c in cells)
    fillers = sum(1 for c in design.components.values() if is_filler(c))
    aside = ", %d fillers and decaps aside" % fillers if fillers else ""
    target = 100.0 * float(settings["utilization"])
    if check.level == "rtu_tile":
        placed = 100.0 * cell_area / core_area
        planned = 100.0 * floorplan["cell_area_um2"] / floorplan["core_area_um2"]
        check.expect(abs(planned - target) <= 2.0, "utilization/floorplan",
                     "%.1f%% at the floorplan against %.0f%%" % (planned, target))
        check.expect(placed <= target + 10.0, "utilization/placed",
                     "%.1f%% placed%s, at most %.0f%%" % (placed, aside, target + 10.0))
        width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
        check.expect(1.6 <= width / height <= 2.4, "outline", "%.1f x %.1f um, %.2f:1" % (width, height, width / height))
    else:
        tiles = [c for c in blocks if c["master"] == "rtu_tile"]
        tile_area = sum(area(lef, c["master"]) for c in tiles)
        macro_area = sum(area(lef, c["master"]) for c in blocks if c["master"] != "rtu_tile")
        free = core_area - tile_area
        measured = 100.0 * (cell_area + macro_area) / free
        print("     top utilization %.1f%% (cells %.0f um2%s, SRAM %.0f um2, free core %.0f um2), target %.0f%%"
              % (measured, cell_area, aside, macro_area, free, target))
        check.expect(measured <= target, "utilization", "%.1f%% of the core less the tiles, at most %.0f%%"
                     % (measured, target))
        width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
        check.expect(6.0 <= height / width <= 10.0, "outline", "%.1f x %.1f um, 1:%.1f" % (width, height, height / width))


def proportion(ratio):
    return "1:%.2f" % ratio if ratio >= 1.0 else "%.2f:1" % (1.0 / ratio)


def check_aspect(check, design, settings):
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    if width <= 0 or height <= 0:
        raise InputError("die area %s" % (design.die,))
    target = ASPECT_TARGETS[check.level]
    setting = " (setting aspect %s)" % settings["aspect"] if "aspect" in settings else ""
    check.note("outline/aspect", "%.2f x %.2f um, height/width %.3f (%s) against about %s%s, "
               "no tolerance in the documents, not bounded"
               % (width, height, height / width, proportion(height / width), proportion(target), setting))


def check_keepouts(check, design, lef, settings):
    core = design.core()
    outside = [name for name, c in design.components.items()
               if c["x"] is not None and not overlaps(box_of(c, lef), core)]
    total = len(design.components)
    check.expect(not outside, "keepout/core", "%d of %d instances outside the core (fillers included) %s"
                 % (len(outside), total, outside[:3]))
    unplaced = [name for name, c in design.components.items() if c["status"] == "UNPLACED"]
    check.expect(not unplaced, "keepout/placed", "%d of %d instances unplaced (fillers included) %s"
                 % (len(unplaced), total, unplaced[:3]))
    blocks = {name: box_of(c, lef) for name, c in design.components.items()
              if lef.kind.get(c["master"], "").startswith("BLOCK")}
    if not blocks:
        return
    halo = float(settings.get("macro_halo", 0))
    intruders = []
    for name, c in design.components.items():
        if name in blocks or c["x"] is None:
            continue
        box = box_of(c, lef)
        for block_name, block in blocks.items():
            margin = halo if design.components[block_name]["master"] != "rtu_tile" else 0.0
            if overlaps(box, (block[0] - margin, block[1] - margin, block[2] + margin, block[3] + margin)):
                intruders.append((name, block_name))
    check.expect(not intruders, "keepout/macros", "%d cells on a macro or its halo (fillers included) %s"
                 % (len(intruders), intruders[:3]))
    tiles = sorted((box for name, box in blocks.items() if design.components[name]["master"] == "rtu_tile"),
                   key=lambda box: box[1])
    gaps = [upper[1] - lower[3] for lower, upper in zip(tiles, tiles[1:])]
    wide = [gap for gap in gaps if gap > 10.0 and gap < 50.0]
    check.expect(not wide and all(gap >= -1e-6 for gap in gaps), "keepout/channels",
                 "channels between tiles %s um, at most 10" % sorted(set(round(g, 2) for g in gaps)))


# Pin sides

def expected_side_tile(name):
    if name.startswith("out_") or name == "scan_out[1]":
        return "east"
    return "west"


def check_pins_tile(check, design):
    wrong = [(name, pin_side(design, pin)) for name, pin in design.pins.items()
             if pin["x"] is None or pin_side(design, pin) != expected_side_tile(name)]
    check.expect(not wrong, "pins/sides", "%d of %d pins off their edge %s" % (len(wrong), len(design.pins), wrong[:4]))


def check_pins_top(check, design, lef):
    tiles = {}
    for name, component in design.components.items():
        match = re.match(r"^lane\[(\d+)\]\.u_tile$", name)
        if match:
            tiles[int(match.group(1))] = box_of(component, lef)
    check.expect(len(tiles) == LANES, "pins/tiles", "%d tiles found" % len(tiles))
    middle = None
    if len(tiles) == LANES:
        middle = (tiles[LANES // 2 - 1][1], tiles[LANES // 2][3])
    wrong = []
    for name, pin in design.pins.items():
        base, bit = bus(name)
        side = pin_side(design, pin) if pin["x"] is not None else "unplaced"
        if base in TOP_LANE_PORTS:
            lane = (bit or 0) // TOP_LANE_PORTS[base]
            expected = "west" if base.startswith("ray_") else "east"
            beside = lane in tiles and pin["y"] is not None and tiles[lane][1] - 1.0 <= pin["y"] <= tiles[lane][3] + 1.0
            if side != expected or not beside:
                wrong.append((name, side))
        elif base.startswith("fill_"):
            if side != "west" or 0 not in tiles or pin["y"] < tiles[0][1]:
                wrong.append((name, side))
        elif base in ("scan_in", "scan_out") and bit is not None and bit < CORE_CHAIN:
            if not scan_pin_in_place(lef, tiles, base, bit, pin, side):
                wrong.append((name, side))
        elif base in ("scan_in", "scan_out") and bit in (CORE_CHAIN, CONFIG_CHAIN):
            if side != "west" or middle is None or not middle[1] <= pin["y"] <= middle[0]:
                wrong.append((name, side))
        elif base.startswith("reg_") or base in ("cfg_clk", "cfg_rst_n", "scan_en", "test_mode"):
            if side != "north":
                wrong.append((name, side))
        elif base in ("clk", "rst_n", "ray_valid", "ray_instance"):
            if side != "west" or middle is None or not middle[1] <= pin["y"] <= middle[0]:
                wrong.append((name, side))
        else:
            wrong.append((name, "unexpected port"))
    check.expect(not wrong, "pins/sides", "%d of %d pins off their place %s" % (len(wrong), len(design.pins), wrong[:4]))


def scan_pin_in_place(lef, tiles, base, bit, pin, side):
    """A lane's scan pins: both inputs on the west edge at the heights of the
    tile's scan_in pins, chain 2i's output on the west edge and chain 2i+1's
    on the east edge, all beside the tile."""
    lane = bit // 2
    if lane not in tiles or pin["y"] is None:
        return False
    expected = "east" if base == "scan_out" and bit % 2 else "west"
    if side != expected or not tiles[lane][1] - 1.0 <= pin["y"] <= tiles[lane][3] + 1.0:
        return False
    if base == "scan_in":
        tile_pin = lef.pin_centre["rtu_tile"].get("scan_in[%d]" % (bit % 2))
        if tile_pin is None:
            raise InputError("no shape for the tile's scan_in[%d] in its LEF" % (bit % 2))
        return abs(pin["y"] - (tiles[lane][1] + tile_pin[1])) <= SCAN_PIN_SLACK
    return True


# Macro orientation

def check_macros(check, design, lef):
    blocks = {name: c for name, c in design.components.items() if lef.kind.get(c["master"], "").startswith("BLOCK")}
    turned = [(name, c["orient"]) for name, c in blocks.items() if c["orient"] != "N"]
    sram = [name for name, c in blocks.items() if c["master"].startswith("fakeram")]
    if check.level == "rtu_top":
        check.expect(len(sram) == 1, "macros/sram", "%d SRAM macros" % len(sram))
    check.expect(not turned, "macros/orientation", "%d macros not at R0 %s" % (len(turned), turned[:3]))


# Scan chains

def build_nets(design):
    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_net[connection] = net
    return pin_net


def clock_root(design, lef, pin_net, instance, pin="CLK"):
    """Follow a clock pin back through buffers, inverters and clock gates to a port."""
    for _ in range(64):
        net = pin_net.get((instance, pin))
        if net is None:
            return None
        ports = [p for i, p in design.nets[net] if i == "PIN"]
        if ports:
            return ports[0]
        drivers = [(i, p) for i, p in design.nets[net] if i != "PIN"
                   and lef.pins[design.components[i]["master"]].get(p) == "OUTPUT"]
        if len(drivers) != 1:
            return None
        instance, output = drivers[0]
        master = design.components[instance]["master"]
        pin = "CLK" if master.startswith("ICG") else "A"
    return None


def next_links(design, pin_net, start_net, is_scan_input):
    """Scan inputs and scan_out ports reached from a net through buffers and
    inverters, with the count of inverters on the way."""
    found, seen, queue = [], set(), [(start_net, 0)]
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.nets[net]:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin, inversions))
                continue
            master = design.components[instance]["master"]
            if is_scan_input(instance, master, pin):
                found.append((instance, pin, inversions))
            elif PASS_CELLS.match(master) and pin == "A":
                output = pin_net.get((instance, "Y"))
                if output:
                    queue.append((output, inversions + master.startswith("INV")))
    return found


def trace_chains(design, lef):
    pin_net = build_nets(design)

    def is_scan_input(instance, master, pin):
        return (master.startswith("SDFH") and pin == "SI") or (master == "rtu_tile" and pin.startswith("scan_in"))

    chains = {}
    for port in sorted(p for p in design.pins if p.startswith("scan_in")):
        chain_number = bus(port)[1]
        net = pin_net.get(("PIN", port))
        links = []
        while True:
            if net is None:
                raise InputError("chain %s breaks after %d links" % (port, len(links)))
            successors = next_links(design, pin_net, net, is_scan_input)
            if len(successors) != 1:
                raise InputError("chain %s forks or ends after %d links: %s" % (port, len(links), successors[:3]))
            instance, pin, inversions = successors[0]
            if inversions % 2:
                raise InputError("chain %s inverts between links %d and %d" % (port, len(links), len(links) + 1))
            if instance == "PIN":
                links.append(("PIN", pin))
                break
            links.append((instance, pin))
            if len(links) > len(design.components):
                raise InputError("chain %s loops" % port)
            output = "QN" if pin == "SI" else pin.replace("scan_in", "scan_out")
            net = pin_net.get((instance, output))
        chains[chain_number] = links
    return chains, pin_net


def check_chains(check, design, lef, settings):
    try:
        chains, pin_net = trace_chains(design, lef)
    except InputError as error:
        check.expect(False, "chains/trace", str(error))
        return
    ends_right = all(links[-1] == ("PIN", "scan_out[%d]" % number) for number, links in chains.items())
    check.expect(ends_right, "chains/ends", "each chain ends at its own scan_out")
    flops = {name for name, c in design.components.items() if c["master"].startswith("SDFH")}
    members = collections.Counter(instance for links in chains.values() for instance, _ in links[:-1]
                                  if instance in flops)
    plain = sorted(name for name, c in design.components.items() if re.match(r"^DFF", c["master"]))
    twice = [name for name, count in members.items() if count > 1]
    missing = sorted(flops - set(members))
    check.expect(not twice and not missing, "chains/membership",
                 "%d scan flops, %d on no chain %s, %d on two" % (len(flops), len(missing), missing[:3], len(twice)))
    exclude = settings.get("scan_exclude", "").split()
    first_stages = [name for name in members if any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*")
                                                                    .replace("[", r"\[").replace("]", r"\]"), name)
                                                     for pattern in exclude)]
    unexpected_plain = [name for name in plain if "first_stage" not in name]
    check.expect(not first_stages and not unexpected_plain, "chains/synchronizers",
                 "%d plain flops (%s), none but synchronizer first stages, none of those on a chain"
                 % (len(plain), ", ".join(plain[:4])))
    if check.level == "rtu_tile":
        lengths = [len(chains.get(n, [])) - 1 for n in (0, 1)]
        check.expect(sorted(chains) == [0, 1] and abs(lengths[0] - lengths[1]) <= 1, "chains/count",
                     "chains %s with %s flops" % (sorted(chains), lengths))
        return
    check.expect(sorted(chains) == list(range(2 * LANES + 2)), "chains/count", "%d chains" % len(chains))
    wrong = []
    for number, links in chains.items():
        names = [instance for instance, _ in links[:-1]]
        if number < 2 * LANES:
            lane = number // 2
            tile = "lane[%d].u_tile" % lane
            strip = "lane[%d].u_ingress." % lane if number % 2 == 0 else "lane[%d].u_egress." % lane
            tile_at = 0
            others = [n for i, n in enumerate(names) if i != tile_at]
            if names.count(tile) != 1 or names[tile_at] != tile or not all(n.startswith(strip) for n in others):
                wrong.append(number)
        else:
            domain = "cfg_clk" if number == 2 * LANES + 1 else "clk"
            roots = {clock_root(design, lef, pin_net, n) for n in names}
            lanes = [n for n in names if n.startswith("lane[")]
            if roots != {domain} or lanes:
                wrong.append(number)
    check.expect(not wrong, "chains/plan", "chains off the plan: %s" % wrong)

    # Every chain but the configuration chain finishes beside its scan_out pin.
    far = []
    reaches = []
    for number, links in sorted(chains.items()):
        if number == CONFIG_CHAIN:
            continue
        last = design.components[links[-2][0]]
        end = design.pins[links[-1][1]]
        if last["x"] is None or end["x"] is None:
            far.append((number, None))
            continue
        last_box = box_of(last, lef)
        reach = (abs((last_box[0] + last_box[2]) / 2 - end["x"]) + abs((last_box[1] + last_box[3]) / 2 - end["y"]))
        reaches.append(reach)
        if reach > SCAN_END_REACH:
            far.append((number, round(reach, 1)))
    check.expect(not far and reaches, "chains/ends-near-pins",
                 "last flop to scan_out pin at most %.1f um over %d chains, limit %.0f um; far: %s"
                 % (max(reaches, default=0.0), len(reaches), SCAN_END_REACH, far[:4]))


# Routing layers

def layer_range(text):
    low, high = text.split("-")
    return LAYERS.index(low), LAYERS.index(high)


def check_layers(check, design, settings):
    top_signal = "M6" if check.level == "rtu_tile" else "M7"
    low, high = layer_range(settings["signal_layers"])
    clock_low, clock_high = layer_range(settings["clock_layers"])
    check.expect(high <= LAYERS.index(top_signal) and clock_high <= LAYERS.index(top_signal), "layers/routing",
                 "signals %s, clock %s, at most %s" % (settings["signal_layers"], settings["clock_layers"], top_signal))
    high_pins = [name for name, pin in design.pins.items()
                 if pin["layer"] is None or LAYERS.index(pin["layer"]) > LAYERS.index(top_signal)]
    check.expect(not high_pins, "layers/pins", "%d pins above %s %s" % (len(high_pins), top_signal, high_pins[:3]))
    if check.level == "rtu_tile":
        check.expect(settings.get("supply_pin_layer") == "M6", "layers/supply",
                     "supply pins on %s" % settings.get("supply_pin_layer"))


def read_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    for key in ("cell_area_um2", "core_area_um2"):
        if key not in figures:
            raise InputError("%s: no %s" % (path, key))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["rtu_tile", "rtu_top"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="the level's setup.tcl")
    parser.add_argument("--report", required=True, help="the floorplan stage's report")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    args = parser.parse_args()
    check = Check(args.level)
    try:
        lef = Lef(args.lef)
        design = Def(args.def_file)
        settings = read_settings(args.settings)
        floorplan = read_report(args.report)
        missing = sorted({c["master"] for c in design.components.values()} - set(lef.size))
        if missing:
            raise InputError("no LEF for %s" % missing[:5])
        for key in ("utilization", "signal_layers", "clock_layers"):
            if key not in settings:
                raise InputError("%s: no setting %s" % (args.settings, key))
        print("%s: %s" % (args.level, args.def_file))
        check_utilization(check, design, lef, settings, floorplan)
        check_aspect(check, design, settings)
        check_keepouts(check, design, lef, settings)
        if args.level == "rtu_tile":
            check_pins_tile(check, design)
        else:
            check_pins_top(check, design, lef)
        check_macros(check, design, lef)
        check_chains(check, design, lef, settings)
        check_layers(check, design, settings)
    except (OSError, InputError, KeyError, IndexError, ValueError, ZeroDivisionError) as error:
        print("floorplan check: cannot check: %s: %s" % (type(error).__name__, error))
        return 2
    print("%s: %d misses%s" % (args.level, len(check.misses), (": " + ", ".join(check.misses)) if check.misses else ""))
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
