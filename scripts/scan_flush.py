#!/usr/bin/env python3
"""Scan flush of a stitched netlist: chain lengths from the chain map, simulation, and its verdict."""

import argparse
import collections
import pathlib
import re
import shlex
import subprocess
import sys
import time

PREFIX = "SCAN"


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


def read_chains(path):
    """Chain map rows (chain, position, instance), checked for gaps."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        sys.exit(f"scan flush: {path}: no header 'chain position instance'")
    chains = collections.defaultdict(dict)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"scan flush: {path}:{number}: unparsed line '{line}'")
        chain, position, instance = int(fields[0]), int(fields[1]), plain(fields[2])
        if position in chains[chain]:
            sys.exit(f"scan flush: {path}:{number}: repeated position")
        chains[chain][position] = instance
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan flush: {path}: chains not numbered 0 to {len(chains) - 1}")
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            sys.exit(f"scan flush: {path}: chain {chain} has gaps")
    return {chain: [positions[p] for p in range(len(positions))] for chain, positions in chains.items()}


def instances(netlist, cell_pattern):
    """Instance names of the cells whose name matches cell_pattern."""
    found = re.findall(rf"^\s*({cell_pattern})\s+(\S+)\s*\(", pathlib.Path(netlist).read_text(), re.M)
    return [(cell, plain(name)) for cell, name in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulate", required=True, help="simulator command line that reads OUT/files.f")
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--chains", required=True, help="the level's chain map")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS",
                        help="a hardened block in the netlist and its own chain map")
    parser.add_argument("--cfg-chain", default="", help="chain on cfg_clk: a number or 'last'")
    parser.add_argument("--scan-cell", default="SDFH[A-Za-z0-9_]+", help="scan flop cell names")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    parser.add_argument("sources", nargs="+", help="benches, models and netlists")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for source in args.sources + [args.netlist, args.chains]:
        if not pathlib.Path(source).is_file():
            sys.exit(f"scan flush: missing file {source}")

    # lengths in flops, with each block's entry counted as the block's own chain
    chains = read_chains(args.chains)
    blocks = {}
    for entry in args.block:
        module, _, path = entry.partition("=")
        blocks[module] = read_chains(path)
    block_of = {name: cell for cell, name in instances(args.netlist, "|".join(blocks) or "(?!)")}

    lengths = {}
    block_entries = 0
    for chain, members in chains.items():
        length = 0
        for instance in members:
            if instance in block_of:
                # Chain 2i enters block chain 0 and chain 2i+1 block chain 1,
                # as the specification's Test section lays the chains out.
                block_chains = blocks[block_of[instance]]
                length += len(block_chains[chain % len(block_chains)])
                block_entries += 1
            else:
                length += 1
        lengths[chain] = length
    flops_mapped = sum(len(members) for members in chains.values()) - block_entries

    # every scan flop of the netlist must be on a chain
    scan_flops = {name for _, name in instances(args.netlist, args.scan_cell)}
    members = [name for names in chains.values() for name in names if name not in block_of]
    mapped = set(members)
    repeated = len(members) - len(mapped)
    unmapped = scan_flops - mapped
    missing = mapped - scan_flops
    print(f"scan flush: {len(chains)} chains, {len(scan_flops)} scan flops in the netlist, "
          f"{flops_mapped} in the chain map, {block_entries} block entries")
    if unmapped or missing or repeated:
        for name in sorted(unmapped)[:5]:
            print(f"scan flush: scan flop {name} is on no chain")
        for name in sorted(missing)[:5]:
            print(f"scan flush: chain member {name} is no scan flop of the netlist")
        print(f"scan flush: FAIL ({len(unmapped)} scan flops off the chains, {len(missing)} unknown members, "
              f"{repeated} repeated)")
        return 1

    cfg_chain = len(chains) - 1 if args.cfg_chain == "last" else args.cfg_chain
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    if cfg_chain != "":
        plusargs.append(f"+cfg_chain={cfg_chain}")
    (out / "files.f").write_text("".join(f"{item}\n" for item in args.sources + plusargs))

    # run
    log_path = out / "simulation.log"
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.simulate), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"scan flush: FAIL, no end after {args.timeout} s ({log_path})")
        return 1
    seconds = time.monotonic() - start

    # judge
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(PREFIX):
            print(line)
    errors = [line for line in lines if "error" in line.lower() and not line.startswith(PREFIX)]
    for line in errors[:20]:
        print(line)
    passed = status == 0 and f"{PREFIX} PASS: {len(chains)} chains" in lines and not errors
    print(f"scan flush: {'PASS' if passed else 'FAIL'} (exit {status}, {len(errors)} error lines, "
          f"{seconds:.1f} s, log {log_path})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
