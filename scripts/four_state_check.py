#!/usr/bin/env python3
"""Four-state simulation of the top's RTL from an all-X start, judged from the bench's log."""

import argparse
import pathlib
import shlex
import subprocess
import sys
import time

PREFIX = "FOUR-STATE"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulate", required=True,
                        help="simulator command line that reads OUT/files.f")
    parser.add_argument("--run", action="append", required=True, type=lambda text: text.split("=", 1),
                        metavar="NAME=PLUSARGS", help="one simulation and its bench plusargs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds, for each run")
    parser.add_argument("sources", nargs="+", help="bench, models and RTL")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for source in args.sources:
        if not pathlib.Path(source).is_file():
            sys.exit(f"four-state: missing source {source}")
    failed = [name for name, plusargs in args.run if not simulate(args, out, name, plusargs)]
    print(f"four-state: {'FAIL' if failed else 'PASS'} ({len(args.run) - len(failed)} of {len(args.run)} runs passed)")
    return 1 if failed else 0


def simulate(args, out, name, plusargs):
    """One run of the bench, True when its log shows a pass."""
    (out / "files.f").write_text("".join(f"{item}\n" for item in args.sources + plusargs.split()))
    log_path = out / f"simulation_{name}.log"
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.simulate), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"four-state {name}: FAIL, no end after {args.timeout} s ({log_path})")
        return False
    seconds = time.monotonic() - start

    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(PREFIX):
            print(f"{name}: {line}")
    errors = [line for line in lines if "error" in line.lower() and not line.startswith(PREFIX)]
    for line in errors[:20]:
        print(f"{name}: {line}")
    passed = status == 0 and f"{PREFIX} PASS" in lines and not errors
    print(f"four-state {name}: {'PASS' if passed else 'FAIL'} (exit {status}, {len(errors)} error lines, "
          f"{seconds:.1f} s, log {log_path})")
    return passed


if __name__ == "__main__":
    sys.exit(main())
