#!/usr/bin/env python3
"""Loads of the tile's broadcast registers (rotation, exponent and error bound),
counted through buffers and inverters, against the specification's limit of 32.
Exits 1 on a register over the limit and 2 when an input can't be read."""
import argparse
import collections
import fnmatch
import sys

from floorplan_check import PASS_CELLS, Def, InputError, Lef

LIMIT = 32
REGISTERS = ["r1_rotation*", "r[1-9]_exponent*", "r[1-9]_*error_bound*"]


def drivers_and_loads(design, lef):
    loads = collections.defaultdict(list)
    output_net = {}
    for net, terms in design.nets.items():
        if any(instance == "PIN" and pin in design.supply_ports for instance, pin in terms):
            continue
        for instance, pin in terms:
            if instance == "PIN":
                if pin not in design.pins:
                    raise InputError("net %s names no port %s" % (net, pin))
                if design.pins[pin]["direction"] == "OUTPUT":
                    loads[net].append((instance, pin))
                continue
            master = design.components[instance]["master"]
            direction = lef.pins.get(master, {}).get(pin)
            if direction is None:
                raise InputError("no direction for %s/%s (%s)" % (instance, pin, master))
            if direction == "OUTPUT":
                output_net[instance] = net
            else:
                loads[net].append((instance, pin))
    return output_net, loads


# Loads at the end of every buffer and inverter behind an output net
def leaf_loads(net, design, output_net, loads):
    count = 0
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            raise InputError("buffer loop through net %s" % current)
        seen.add(current)
        for instance, pin in loads[current]:
            master = design.components[instance]["master"] if instance != "PIN" else ""
            if PASS_CELLS.match(master) and instance in output_net:
                queue.append(output_net[instance])
            else:
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the tile")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most loads a register may drive")
    parser.add_argument("--registers", nargs="+", default=REGISTERS, help="patterns of register names")
    args = parser.parse_args()
    try:
        lef = Lef(args.lef)
        design = Def(args.def_file)
        read_port_directions(design, args.def_file)
        output_net, loads = drivers_and_loads(design, lef)
        found = collections.OrderedDict((pattern, []) for pattern in args.registers)
        for instance in sorted(design.components):
            component = design.components[instance]
            if not lef.pins.get(component["master"], {}).get("CLK"):
                continue
            for pattern in args.registers:
                if fnmatch.fnmatchcase(instance, pattern):
                    found[pattern].append(instance)
                    break
        empty = [pattern for pattern, names in found.items() if not names]
        if empty:
            raise InputError("no register matches %s" % empty)
        results = []
        for pattern, names in found.items():
            for instance in names:
                net = output_net.get(instance)
                count = leaf_loads(net, design, output_net, loads) if net else 0
                results.append((instance, design.components[instance]["master"], count))
    except (OSError, InputError, KeyError, ValueError) as error:
        print("fanout check: cannot check: %s: %s" % (type(error).__name__, error))
        return 2

    over = [result for result in results if result[2] > args.limit]
    print("register\tmaster\tloads\tverdict")
    for instance, master, count in sorted(results, key=lambda result: (-result[2], result[0])):
        print("%s\t%s\t%d\t%s" % (instance, master, count, "MISS" if count > args.limit else "ok"))
    worst = max(results, key=lambda result: result[2])
    print("%d registers, most loads %d (%s), limit %d: %d over, %s" % (
        len(results), worst[2], worst[0], args.limit, len(over), "FAIL" if over else "PASS"))
    return 1 if over else 0


# The port section of the shared DEF reader keeps no direction
def read_port_directions(design, path):
    with open(path) as handle:
        text = handle.read()
    design.supply_ports = set()
    for item in Def.section(text, "PINS"):
        name = item.split()[0].replace("\\", "")
        if name not in design.pins:
            design.supply_ports.add(name)
        else:
            direction = [word for word in item.split("+") if word.strip().startswith("DIRECTION")]
            if not direction:
                raise InputError("port %s has no direction" % name)
            design.pins[name]["direction"] = direction[0].split()[1]


if __name__ == "__main__":
    sys.exit(main())
