#!/usr/bin/env python3
"""Print a placed netlist with each register copy (NAME_cloneN) folded back into
its source: the copy goes and its output net is joined to the source's. A copy
must have the source's function (its cell but for size and
threshold voltage) and the same clock, data and scan enable behind buffers and inverters, or
the script stops with exit 1."""
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |[A-Za-z_]\S*)\s*\((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
SHARED_PINS = ("CLK", "D", "SE")
OUTPUT_PINS = ("QN", "Q")
REPEATER = re.compile(r"^(BUF|HB|INV)")


# The net and polarity behind the buffers and inverters that drive a net, since
# repair and the clock tree buffer the copy and its source apart
def source_of(net, drivers):
    inverted = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        net, flip = drivers[net]
        inverted ^= flip
    return net, inverted


# A cell's function without its drive strength and threshold voltage
def family(cell):
    return re.sub(r"x\d+\w*$", "", cell)


def fold(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip()
        pins = dict(CONNECTION.findall(match.group(3)))
        instances[name] = (match.group(1), pins, match.span())
    drivers = {}
    for cell, pins, _ in instances.values():
        if REPEATER.match(cell) and pins.get("A") and pins.get("Y"):
            drivers[pins["Y"]] = (pins["A"], cell.startswith("INV"))
    edits = []
    joins = []
    for name, (cell, pins, span) in instances.items():
        copy = re.match(r"^(.*)_clone\d+$", name)
        if not copy:
            continue
        source = copy.group(1)
        if source not in instances:
            raise ValueError("copy %s has no source %s" % (name, source))
        source_cell, source_pins, _ = instances[source]
        if family(cell) != family(source_cell):
            raise ValueError("copy %s is a %s, its source a %s" % (name, cell, source_cell))
        for pin in SHARED_PINS:
            if not pins.get(pin) or source_of(pins[pin], drivers) != source_of(source_pins.get(pin), drivers):
                raise ValueError("copy %s and its source differ on %s" % (name, pin))
        outputs = [pin for pin in OUTPUT_PINS if pins.get(pin)]
        if not outputs:
            raise ValueError("copy %s drives nothing" % name)
        for pin in outputs:
            if not source_pins.get(pin):
                raise ValueError("source %s has no net on %s" % (source, pin))
            joins.append("  assign %s = %s;\n" % (pins[pin], source_pins[pin]))
        edits.append(span)
    for start, end in sorted(edits, reverse=True):
        text = text[:start] + text[end:]
    end = text.rindex("endmodule")
    sys.stderr.write("folded %d register copies\n" % len(edits))
    return text[:end] + "".join(joins) + text[end:]


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: fold_clones.py NETLIST")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    try:
        sys.stdout.write(fold(text))
    except ValueError as error:
        sys.stderr.write("fold clones: %s\n" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
