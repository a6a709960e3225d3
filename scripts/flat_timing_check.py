#!/usr/bin/env python3
"""Flat timing of the top with its tiles: joins the slices of each session and
fails on negative setup or hold slack and on tap-to-tap skew over the limit."""
import argparse
import math
import re
import sys

SESSIONS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
GROUPS = ["tile", "tile_to_tile", "top_to_tile", "tile_to_top", "top"]
# Groups that the top must have, in every session
EXPECTED_GROUPS = ["tile", "top_to_tile", "tile_to_top", "top"]
CHECKS = ["setup", "hold"]
SUMMARY_KEYS = ["design", "mode", "corner", "slice", "netlists", "tiles", "timed_tiles", "disabled_cells",
                "untimed_crossings", "spef_reads", "unannotated_drivers", "unannotated_loaded_drivers",
                "partially_annotated_drivers", "clock_unreached_registers", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
                "complete"]
LOG_ERRORS = re.compile(r"^(Error|\[ERROR)|^(Warning \d+:|\[WARNING STA-\d+\]).*(not found|does nothing)")


class Unusable(Exception):
    pass


def number(report, key, path):
    if key not in report:
        raise Unusable("%s: no %s" % (path, key))
    try:
        value = float(report[key])
    except ValueError:
        raise Unusable("%s: %s is '%s', not a number" % (path, key, report[key]))
    if not math.isfinite(value):
        raise Unusable("%s: %s is %s" % (path, key, report[key]))
    return value


def read_report(path):
    report = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unusable(str(error))
    for number_, line in enumerate(lines, 1):
        fields = line.split(" ")
        if len(fields) != 2 or not fields[0] or not fields[1]:
            raise Unusable("%s:%d: not a key and a value: %r" % (path, number_, line))
        if fields[0] in report:
            raise Unusable("%s:%d: %s twice" % (path, number_, fields[0]))
        report[fields[0]] = fields[1]
    for key in SUMMARY_KEYS:
        if key not in report:
            raise Unusable("%s: no %s" % (path, key))
    if report["complete"] != "1":
        raise Unusable("%s: session did not finish" % path)
    for check in CHECKS:
        for group in GROUPS:
            count = number(report, "%s_endpoints.%s" % (check, group), path)
            worst = report.get("%s_wns_ps.%s" % (check, group))
            if worst is None:
                raise Unusable("%s: no %s_wns_ps.%s" % (path, check, group))
            if (worst == "none") != (count == 0):
                raise Unusable("%s: %s_wns_ps.%s is %s with %d end points" % (path, check, group, worst, count))
            if worst != "none":
                number(report, "%s_wns_ps.%s" % (check, group), path)
            number(report, "%s_tns_ps.%s" % (check, group), path)
            number(report, "%s_failing.%s" % (check, group), path)
    return report


def read_endpoints(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unusable(str(error))
    if not lines or lines[0] != "check\tgroup\tslack_ps\tendpoint\tstartpoint":
        raise Unusable("%s: no header" % path)
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in CHECKS or fields[1] not in GROUPS:
            raise Unusable("%s:%d: cannot read %r" % (path, number_, line))
        try:
            slack = float(fields[2])
        except ValueError:
            raise Unusable("%s:%d: slack %r" % (path, number_, fields[2]))
        rows.append((fields[0], fields[1], slack, fields[3], fields[4]))
    return rows


def read_log(path):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise Unusable(str(error))
    found = [line for line in lines if LOG_ERRORS.search(line)]
    if found:
        raise Unusable("%s: %d errors or constraints that match nothing, first: %s" % (path, len(found), found[0]))


def read_status(path):
    try:
        text = open(path).read().strip()
    except OSError as error:
        raise Unusable(str(error))
    if text != "0":
        raise Unusable("%s: the timer exited with %s" % (path, text or "nothing"))


def join_session(folder, session, slices, tiles):
    mode, corner = session.split("_")
    worst = {}
    tile_means = {}
    top_means = []
    timed = []
    for index in range(slices):
        prefix = "%s/%s_%d" % (folder, session, index)
        read_status(prefix + ".status")
        read_log(prefix + ".log")
        report = read_report(prefix + ".rpt")
        path = prefix + ".rpt"
        expected = {"design": "rtu_top", "mode": mode, "corner": corner, "slice": "%d/%d" % (index, slices)}
        for key, value in expected.items():
            if report[key] != value:
                raise Unusable("%s: %s is %s, not %s" % (path, key, report[key], value))
        if number(report, "tiles", path) != tiles:
            raise Unusable("%s: %s tiles, not %d" % (path, report["tiles"], tiles))
        if number(report, "spef_reads", path) != tiles + 1:
            raise Unusable("%s: %s SPEF reads, not %d" % (path, report["spef_reads"], tiles + 1))
        for key in ["untimed_crossings", "unannotated_loaded_drivers", "partially_annotated_drivers",
                    "clock_unreached_registers"]:
            if number(report, key, path) != 0:
                raise Unusable("%s: %s is %s" % (path, key, report[key]))

        for tile in report["timed_tiles"].split(","):
            timed.append(tile)
            tile_means[tile] = number(report, "clock_mean_ps." + tile, path)
            if number(report, "clock_registers." + tile, path) < 1:
                raise Unusable("%s: no registers in %s" % (path, tile))
        top_means.append(number(report, "clock_mean_ps.top", path))

        # Every end point once, at its worst slack over the slices
        rows = read_endpoints(prefix + ".endpoints.tsv")
        for check in CHECKS:
            for group in GROUPS:
                slacks = [row[2] for row in rows if row[0] == check and row[1] == group]
                if len(slacks) != number(report, "%s_endpoints.%s" % (check, group), path):
                    raise Unusable("%s: %s %s end points differ from the table" % (path, check, group))
                stated = report["%s_wns_ps.%s" % (check, group)]
                if slacks and abs(min(slacks) - float(stated)) > 0.06:
                    raise Unusable("%s: %s %s worst slack differs from the table" % (path, check, group))
        for check, group, slack, end, start in rows:
            key = (check, end)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, group, start, index)

    if sorted(timed) != sorted(set(timed)) or len(timed) != tiles:
        raise Unusable("%s: the slices time %d tiles, %d of them distinct, not %d"
                       % (session, len(timed), len(set(timed)), tiles))
    if max(top_means) - min(top_means) > 0.1:
        raise Unusable("%s: the top's mean clock arrival differs between slices: %s" % (session, top_means))

    result = {}
    for check in CHECKS:
        for group in GROUPS:
            slacks = [(value[0], end, value[2], value[3]) for (kind, end), value in worst.items()
                      if kind == check and value[1] == group]
            result["%s_endpoints.%s" % (check, group)] = len(slacks)
            if slacks:
                slack, end, start, index = min(slacks)
                result["%s_wns_ps.%s" % (check, group)] = slack
                result["%s_worst_end.%s" % (check, group)] = end
                result["%s_worst_start.%s" % (check, group)] = start
                result["%s_worst_slice.%s" % (check, group)] = index
            else:
                result["%s_wns_ps.%s" % (check, group)] = None
            result["%s_tns_ps.%s" % (check, group)] = sum((value[0] for value in slacks if value[0] < 0), 0.0)
        slacks = [value[0] for (kind, end), value in worst.items() if kind == check]
        if not slacks:
            raise Unusable("%s: no %s end points" % (session, check))
        result["%s_wns_ps" % check] = min(slacks)
        result["%s_tns_ps" % check] = sum((slack for slack in slacks if slack < 0), 0.0)
        for group in EXPECTED_GROUPS:
            if result["%s_endpoints.%s" % (check, group)] == 0:
                raise Unusable("%s: no %s paths in group %s" % (session, check, group))

    for tile, mean in sorted(tile_means.items()):
        result["clock_mean_ps." + tile] = mean
    result["clock_mean_ps.top"] = top_means[0]
    result["tile_mean_ps"] = sum(tile_means.values()) / len(tile_means)
    result["tile_top_offset_ps"] = result["tile_mean_ps"] - top_means[0]
    result["tap_to_tap_skew_ps"] = max(tile_means.values()) - min(tile_means.values())
    return result


def text(value):
    if value is None:
        return "none"
    if isinstance(value, float):
        return "%.1f" % value
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the sessions' reports")
    parser.add_argument("--sessions", nargs="+", default=SESSIONS, help="mode_corner of each session")
    parser.add_argument("--slices", type=int, default=4, help="slices of the tiles in each session")
    parser.add_argument("--tiles", type=int, default=16, help="tile instances in the top")
    parser.add_argument("--skew-limit", type=float, default=20.0, help="largest tap-to-tap skew in ps")
    parser.add_argument("--out", help="joined report, key and value a line")
    args = parser.parse_args()

    results = {}
    unusable = []
    for session in args.sessions:
        try:
            results[session] = join_session(args.folder, session, args.slices, args.tiles)
        except Unusable as error:
            unusable.append(str(error))

    if args.out:
        with open(args.out, "w") as out:
            for session, result in results.items():
                for key, value in result.items():
                    out.write("%s.%s %s\n" % (session, key, text(value)))

    failures = []
    print("%-9s %9s %9s %9s %9s %10s %10s" % ("session", "setup", "setup_tns", "hold", "hold_tns",
                                              "tap_skew", "tile-top"))
    for session, result in results.items():
        print("%-9s %9.1f %9.1f %9.1f %9.1f %10.1f %10.1f" % (
            session, result["setup_wns_ps"], result["setup_tns_ps"], result["hold_wns_ps"],
            result["hold_tns_ps"], result["tap_to_tap_skew_ps"], result["tile_top_offset_ps"]))
        for check in CHECKS:
            if result["%s_wns_ps" % check] < 0:
                groups = ", ".join("%s %s" % (group, text(result["%s_wns_ps.%s" % (check, group)]))
                                   for group in GROUPS if (result["%s_wns_ps.%s" % (check, group)] or 0) < 0)
                failures.append("%s: %s slack %.1f ps (%s)" % (session, check, result["%s_wns_ps" % check], groups))
        if result["tap_to_tap_skew_ps"] > args.skew_limit:
            failures.append("%s: tap-to-tap skew %.1f ps over %.1f ps" % (
                session, result["tap_to_tap_skew_ps"], args.skew_limit))

    for message in unusable:
        print("flat timing: cannot use: %s" % message)
    for message in failures:
        print("flat timing: FAIL %s" % message)
    if unusable:
        return 2
    if failures:
        return 1
    print("flat timing: pass, %d sessions" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
