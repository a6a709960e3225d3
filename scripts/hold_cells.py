#!/usr/bin/env python3
"""Hold cells of a level's DEF, their area by master and their share of the
standard-cell area, against the level's bound. Exits 1 over the bound and 2
when an input can't be read."""
import argparse
import collections
import re
import sys

from floorplan_check import InputError, Lef, area as cell_area, unescape

# Most hold cells per level
BOUNDS = {
    "rtu_tile": 1600,  # release 1.1 goal, with hold met at its causes instead of by buffers
    "rtu_top": 10500,  # release 1.4 goal: less insertion delay at the input ports (12,370 in release 1.3)
}

# Hold repair names every cell that it adds hold<N>, and resizing keeps the name
HOLD_NAME = re.compile(r"^hold\d+$")

# Taps, fillers and decaps, left out of the cell area
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")


def read_components(path):
    design = None
    declared = None
    components = []
    item = None
    state = "header"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if state == "header":
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif re.match(r"^COMPONENTS \d+ ;$", text):
                    declared = int(text.split()[1])
                    state = "components"
                continue

            if state == "components":
                if item is None and text == "END COMPONENTS":
                    state = "rest"
                    continue
                if item is None:
                    if not text.startswith("- "):
                        raise InputError("%s:%d: unparsed line in COMPONENTS: %s" % (path, number, text[:80]))
                    item = text
                else:
                    if text.startswith("- ") or text.startswith("END "):
                        raise InputError("%s:%d: component without its closing semicolon" % (path, number))
                    item += " " + text
                if item.endswith(";"):
                    words = item.split()
                    if len(words) < 4:
                        raise InputError("%s:%d: unparsed component: %s" % (path, number, item[:80]))
                    components.append((unescape(words[1]), words[2]))
                    item = None
                continue

            if text == "END DESIGN":
                state = "done"

    if declared is None:
        raise InputError("%s: no COMPONENTS section" % path)
    if state == "components":
        raise InputError("%s: COMPONENTS section cut short" % path)
    if state != "done":
        raise InputError("%s: no END DESIGN, the file is cut short" % path)
    if len(components) != declared:
        raise InputError("%s: COMPONENTS declares %d and lists %d" % (path, declared, len(components)))
    if design is None:
        raise InputError("%s: no DESIGN name" % path)
    return design, components


def tally(lef, components):
    hold = collections.Counter()
    cells = 0
    area = 0.0
    left_out = collections.Counter()
    for name, master in components:
        size = cell_area(lef, master)
        kind = lef.kind.get(master, "")
        if not kind.startswith("CORE") or kind in PHYSICAL_CLASSES:
            left_out[master] += 1
            if HOLD_NAME.match(name):
                raise InputError("hold cell %s is a %s (%s)" % (name, master, kind or "no class"))
            continue
        cells += 1
        area += size
        if HOLD_NAME.match(name):
            hold[master] += 1
    if cells == 0:
        raise InputError("no standard cells")
    return hold, cells, area, left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master, macros included")
    bound = parser.add_mutually_exclusive_group()
    bound.add_argument("--max", type=int, help="most hold cells allowed (default by level: %s)" % BOUNDS)
    bound.add_argument("--no-bound", action="store_true", help="report only, as for an earlier stage")
    args = parser.parse_args()

    try:
        lef = Lef(args.lef)
        design, components = read_components(args.def_file)
        hold, cells, area, left_out = tally(lef, components)
        limit = None
        if not args.no_bound:
            limit = args.max if args.max is not None else BOUNDS.get(design)
            if limit is None:
                raise InputError("no bound for level %s, give --max or --no-bound" % design)
    except (OSError, InputError, ValueError, IndexError) as error:
        print("hold cells: cannot check: %s: %s" % (type(error).__name__, error))
        return 2

    count = sum(hold.values())
    hold_area = sum(cell_area(lef, master) * number for master, number in hold.items())
    print("Hold cells of %s in %s" % (design, args.def_file))
    print()
    print("master\tcells\tarea um2")
    for master, number in sorted(hold.items(), key=lambda entry: (-entry[1], entry[0])):
        print("%s\t%d\t%.2f" % (master, number, cell_area(lef, master) * number))
    print("total\t%d\t%.2f" % (count, hold_area))
    print()
    print("Standard cells: %d, %.2f um2" % (cells, area))
    print("Left out (taps, fillers, decaps, macros): %d components, %s" % (
        sum(left_out.values()),
        ", ".join("%s %d" % entry for entry in sorted(left_out.items())) or "none"))
    print()

    share = 100.0 * hold_area / area
    if limit is None:
        verdict, bound_text = "info", "no bound"
    else:
        verdict = "MISS" if count > limit else "ok"
        bound_text = "at most %d" % limit
    print("%s hold cells %s: %d cells, %.2f um2, %.2f%% of the cell area (%s)" % (
        verdict, design, count, hold_area, share, bound_text))
    return 1 if verdict == "MISS" else 0


if __name__ == "__main__":
    sys.exit(main())
