#!/usr/bin/env python3
"""Power-up with a register request already raised (design review, CR-12): every case of the bench, judged from its logs."""

import argparse
import collections
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys
import time

PREFIX = "POWERUP-REQUEST"
VERDICT = re.compile(rf"^{PREFIX} (PASS|FAIL)\b")
PASSED = re.compile(rf"^{PREFIX} PASS: (write|read) request (.+)$")
START = re.compile(rf"^{PREFIX} start: ")
NOTE = re.compile(rf"^{PREFIX} note: ([a-z ]+),")
UNJUDGED = re.compile(rf"^{PREFIX} access before the core reset acted")

REQUESTS = ("write", "read")
FIRST_EDGE = 3800
ALL_ZERO = "0000000"
ALL_ONE = "1111111"

# A flag set from the request at edge k+1 needs the first stage of the
# configuration reset synchronizer at 1 and the acknowledge synchronizer's
# first stage at 0. These starts give it whatever the rest starts with.
EARLY_FLAG = "1000000"

Case = collections.namedtuple("Case", "group name start pattern request core_reset_edges first_edge")


def cases():
    """Every run: the simulator's start for the design (0, 1 or random:SEED) and the bench's plusargs."""
    table = []

    # named runs: everything at 0, everything at 1
    for start, pattern in (("0", ALL_ZERO), ("1", ALL_ONE)):
        for request in REQUESTS:
            for core_reset_edges in (1, 40):
                table.append(Case("named", f"all{start}_{request}_core{core_reset_edges}", start, pattern,
                                  request, core_reset_edges, FIRST_EDGE))

    # every power-up value of the seven flops, over each start of the rest
    for start in ("0", "1"):
        for value in range(128):
            pattern = format(value, "07b")
            if pattern == (ALL_ZERO if start == "0" else ALL_ONE):
                continue
            for request in REQUESTS:
                for core_reset_edges in (1, 40):
                    table.append(Case("flops", f"start{start}_{pattern}_{request}_core{core_reset_edges}", start,
                                      pattern, request, core_reset_edges, FIRST_EDGE))

    # clock phase and core reset length, with and without the early flag
    for start in ("0", "1"):
        for pattern, lengths in ((EARLY_FLAG, list(range(1, 21)) + [40]),
                                 (ALL_ZERO if start == "0" else ALL_ONE, [1, 40])):
            for first_edge in range(500, 5001, 500):
                for core_reset_edges in lengths:
                    for request in REQUESTS:
                        table.append(Case("phase", f"phase{start}_{pattern}_{request}_core{core_reset_edges}_edge{first_edge}",
                                          start, pattern, request, core_reset_edges, first_edge))

    # random start of every register of the design
    for seed in range(1, 33):
        for request in REQUESTS:
            table.append(Case("random", f"random{seed}_{request}_core1", f"random:{seed}", "", request, 1, FIRST_EDGE))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the file list and the logs")
    parser.add_argument("--simulate", required=True, help="simulator command line that reads OUT/files.f")
    parser.add_argument("--start-options", required=True,
                        help="simulator options for a two-state start of the design, {start} standing for 0, 1 or random:SEED")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("--timeout", type=int, default=120, help="seconds, for each run")
    parser.add_argument("sources", nargs="+", help="bench, models and RTL")
    args = parser.parse_args()

    missing = [source for source in args.sources if not pathlib.Path(source).is_file()]
    if missing or "{start}" not in args.start_options:
        for source in missing:
            print(f"powerup-request: missing source {source}")
        if "{start}" not in args.start_options:
            print("powerup-request: the start options have no {start}")
        print("powerup-request: FAIL (cannot run)")
        return 1

    out = pathlib.Path(args.out)
    (out / "logs").mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("".join(f"{source}\n" for source in args.sources))

    table = cases()
    start_time = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: simulate(args, out, case), table))
    seconds = time.monotonic() - start_time

    rows = ["group\tcase\tstart\tflops\trequest\tcore_reset_edges\tcfg_first_edge_ps\tverdict\toutcome\tnotes\n"]
    for case, (reasons, outcome, notes, lines) in zip(table, results):
        rows.append("\t".join([case.group, case.name, case.start, case.pattern or "-", case.request,
                               str(case.core_reset_edges), str(case.first_edge), "FAIL" if reasons else "PASS",
                               outcome or "; ".join(reasons), ", ".join(notes) or "-"]) + "\n")
    (out / "results.tsv").write_text("".join(rows))

    # failing runs first, then the named runs and a tally of each group
    failed = [(case, result) for case, result in zip(table, results) if result[0]]
    for case, (reasons, outcome, notes, lines) in failed[:20]:
        print(f"{case.name}: FAIL, {', '.join(reasons)} (log {out / 'logs' / case.name}.log)")
        for line in lines[:10]:
            print(f"  {line}")
    if len(failed) > 20:
        print(f"... {len(failed) - 20} more failing runs in {out / 'results.tsv'}")

    for case, (reasons, outcome, notes, lines) in zip(table, results):
        if case.group == "named":
            verdict = "FAIL, " + ", ".join(reasons) if reasons else f"PASS, {outcome}"
            edges = f"{case.core_reset_edges} edge{'s' if case.core_reset_edges > 1 else ''}"
            print(f"{case.name} (flops {case.pattern}, core reset {edges}): {verdict}")

    for group in ("named", "flops", "phase", "random"):
        members = [(case, result) for case, result in zip(table, results) if case.group == group]
        outcomes = collections.Counter(result[1] for case, result in members if not result[0])
        notes = collections.Counter(note for case, result in members for note in result[2])
        tally = ", ".join(f"{count} {outcome}" for outcome, count in sorted(outcomes.items()))
        noted = ", ".join(f"{count} with {note}" for note, count in sorted(notes.items()))
        passed = sum(1 for case, result in members if not result[0])
        print(f"powerup-request {group}: {passed} of {len(members)} runs passed ({tally or 'none'}){'; ' + noted if noted else ''}")

    print(f"powerup-request: {'FAIL' if failed else 'PASS'} ({len(table) - len(failed)} of {len(table)} runs passed, "
          f"{seconds:.0f} s, results in {out / 'results.tsv'})")
    return 1 if failed else 0


def simulate(args, out, case):
    """One run of the bench: its failure reasons, its outcome, its notes and its own lines."""
    log_path = out / "logs" / f"{case.name}.log"
    command = shlex.split(args.simulate) + shlex.split(args.start_options.replace("{start}", case.start))
    command += [f"+request={case.request}", f"+core_reset_edges={case.core_reset_edges}",
                f"+cfg_first_edge={case.first_edge}"]
    if case.pattern:
        command.append(f"+start={case.pattern}")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return [f"no end after {args.timeout} s"], None, [], []
    except OSError as error:
        return [f"simulator did not start: {error}"], None, [], []

    lines = log_path.read_text(errors="replace").splitlines()
    own = [line for line in lines if line.startswith(PREFIX)]
    errors = [line for line in lines if "error" in line.lower() and not line.startswith(PREFIX)]
    notes = sorted({match.group(1) for match in map(NOTE.match, own) if match})
    if any(UNJUDGED.match(line) for line in own):
        notes.append("accesses before the core reset acted")

    # One start line, exactly one verdict line, a pass, a clean exit and no
    # error line: anything else fails.
    reasons = []
    if status != 0:
        reasons.append(f"exit {status}")
    if errors:
        reasons.append(f"{len(errors)} error lines")
    if sum(1 for line in own if START.match(line)) != 1:
        reasons.append("no start line")
    verdicts = [line for line in own if VERDICT.match(line)]
    outcome = None
    if len(verdicts) != 1:
        reasons.append(f"{len(verdicts)} verdict lines")
    else:
        passed = PASSED.match(verdicts[0])
        if not passed or passed.group(1) != case.request:
            reasons.append("the bench's verdict is not a pass")
        else:
            outcome = passed.group(2)
    return reasons, None if reasons else outcome, notes, errors + [line for line in own if VERDICT.match(line)]


if __name__ == "__main__":
    sys.exit(main())
