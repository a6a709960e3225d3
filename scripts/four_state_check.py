#!/usr/bin/env python3
"""Four-state simulation of the top, RTL or routed netlist, from an all-X start, judged from the bench's log."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

PREFIX = "FOUR-STATE"
VERDICT = re.compile(rf"^{PREFIX} (PASS|FAIL)\b")
RESETS_JUDGED = re.compile(rf"^{PREFIX} PASS: (\d+) resets judged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the file list and the logs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command line that reads OUT/files.f")
    parser.add_argument("--run", action="append", required=True, type=lambda text: text.split("=", 1),
                        metavar="NAME=PLUSARGS", help="one simulation and its bench plusargs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds, for each run")
    parser.add_argument("--min-resets", type=int, default=2,
                        help="resets that a passing run must have judged")
    parser.add_argument("sources", nargs="+", help="bench, models, RTL or netlists")
    args = parser.parse_args()

    missing = [source for source in args.sources if not pathlib.Path(source).is_file()]
    if missing:
        for source in missing:
            print(f"four-state: missing source {source}")
        print("four-state: FAIL (cannot run)")
        return 1

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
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
        print(f"four-state {name}: FAIL (no end after {args.timeout} s, log {log_path})")
        return False
    except OSError as error:
        print(f"four-state {name}: FAIL (simulator did not start: {error})")
        return False
    seconds = time.monotonic() - start

    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(PREFIX):
            print(f"{name}: {line}")
    errors = [line for line in lines if "error" in line.lower() and not line.startswith(PREFIX)]
    for line in errors[:20]:
        print(f"{name}: {line}")

    # Exactly one verdict line, a pass with enough resets, a clean exit and
    # no error line: anything else fails.
    reasons = []
    if status != 0:
        reasons.append(f"exit {status}")
    if errors:
        reasons.append(f"{len(errors)} error lines")
    verdicts = [line for line in lines if VERDICT.match(line)]
    if not verdicts:
        reasons.append("no verdict line")
    elif len(verdicts) > 1:
        reasons.append(f"{len(verdicts)} verdict lines")
    else:
        judged = RESETS_JUDGED.match(verdicts[0])
        if not judged:
            reasons.append("the bench's verdict is not a pass")
        elif int(judged.group(1)) < args.min_resets:
            reasons.append(f"{judged.group(1)} resets judged, {args.min_resets} needed")
    verdict = "PASS" if not reasons else f"FAIL, {', '.join(reasons)}"
    print(f"four-state {name}: {verdict} ({seconds:.1f} s, log {log_path})")
    return not reasons


if __name__ == "__main__":
    sys.exit(main())
