#!/usr/bin/env python3
"""Share of SLVT cells in a level's DEF, against the specification's 35%.
Taps, fillers and decaps are left out. Exits 1 over the limit and 2 when the
DEF can't be read."""
import argparse
import re
import sys

LIMIT_PCT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count(path):
    counts = {"L": 0, "SL": 0, "R": 0}
    in_components = False
    declared = None
    seen = 0
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                in_components = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            seen += 1
            master = match.group(2)
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if PHYSICAL.match(master) or not flavour:
                continue
            counts[flavour.group(1)] += 1
    if declared is None or seen != declared:
        raise ValueError("%s: COMPONENTS declares %s and lists %d" % (path, declared, seen))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.defs:
        try:
            counts = count(path)
        except (OSError, ValueError) as error:
            print("error: %s" % error)
            return 2
        cells = counts["L"] + counts["SL"] + counts["R"]
        if cells == 0:
            print("error: %s: no standard cells" % path)
            return 2
        share = 100.0 * counts["SL"] / cells
        verdict = "ok" if share <= LIMIT_PCT else "MISS"
        if share > LIMIT_PCT:
            status = 1
        print("%s slvt/share %s: %d of %d cells, %.1f%% (at most %.0f%%), %d of them RVT"
              % (verdict, path, counts["SL"], cells, share, LIMIT_PCT, counts["R"]))
    return status


if __name__ == "__main__":
    sys.exit(main())
