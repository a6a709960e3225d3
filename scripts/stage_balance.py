#!/usr/bin/env python3
"""Stage balance of the lane tile: the slowest and fastest register-to-register
stage may differ by at most 20% of the 909 ps period."""
import argparse
import csv
import sys

LIMIT_PS = 182.0
STAGES = ["R%d->R%d" % (n, n + 1) for n in range(1, 9)]


def read_stages(path):
    delays = {}
    with open(path, newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames is None or not {"stage", "delay_ps"} <= set(rows.fieldnames):
            raise ValueError("%s: no stage and delay_ps columns" % path)
        for row in rows:
            if row["stage"] in delays:
                raise ValueError("%s: stage %s twice" % (path, row["stage"]))
            delays[row["stage"]] = (float(row["delay_ps"]), row.get("start", ""), row.get("end", ""))
    missing = [stage for stage in STAGES if stage not in delays]
    extra = [stage for stage in delays if stage not in STAGES]
    if missing or extra:
        raise ValueError("%s: missing stages %s, unknown stages %s" % (path, missing, extra))
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="stage table of the layout flow (stages.tsv)")
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest difference in ps")
    args = parser.parse_args()
    try:
        delays = read_stages(args.table)
    except (OSError, ValueError, TypeError) as error:
        print("stage balance: cannot read: %s" % error)
        return 1

    for stage in STAGES:
        delay, start, end = delays[stage]
        print("%-8s %7.1f ps  %s -> %s" % (stage, delay, start, end))
    slowest = max(STAGES, key=lambda stage: delays[stage][0])
    fastest = min(STAGES, key=lambda stage: delays[stage][0])
    difference = delays[slowest][0] - delays[fastest][0]
    print("slowest %s %.1f ps" % (slowest, delays[slowest][0]))
    print("fastest %s %.1f ps" % (fastest, delays[fastest][0]))
    verdict = "PASS" if difference <= args.limit else "FAIL"
    print("difference %.1f ps, limit %.1f ps: %s" % (difference, args.limit, verdict))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
