#!/usr/bin/env python3
"""Hold the top-level testbench's latency and throughput figures to the
specification. Takes the simulator's log of each bench run. Exits 1 on any
miss and 2 when a log or a figure can't be read."""
import argparse
import re
import sys

# Archerfish-RTU specification, "Pipeline and latency": 12 cycles for every
# pair within a bound of 20, and 16 pairs a cycle at full load less the
# cycles that matrix fills take
LATENCY_CYCLES = 12
LATENCY_BOUND = 20
LANES = 16

# The bench prints pairs_per_cycle to four decimals and fill_fraction to six,
# so the throughput is compared within their rounding and no further.
ROUNDING = 1e-4

# A workload without a fill cycle can't show the loss that fills cost, which
# the throughput statement is about.
FILL_FRACTION_LEAST = 0.01

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)\s*$")
TEST = re.compile(r"^test (\S+) seed (\d+) ")


class InputError(Exception):
    pass


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, item, detail):
        print("%-4s %s: %s" % ("ok" if condition else "MISS", item, detail))
        if not condition:
            self.misses.append(item)


def read_log(path):
    run = {"path": path, "test": None, "figures": {}}
    verdicts = []
    with open(path, errors="replace") as log:
        for line in log:
            test = TEST.match(line)
            if test and run["test"] is None:
                run["test"] = "%s seed %s" % (test.group(1), test.group(2))
                run["workload"] = test.group(1) == "workload"
            figure = FIGURE.match(line)
            if figure:
                name, text = figure.groups()
                try:
                    value = float(text)
                except ValueError:
                    raise InputError("%s: unparsed figure line %r" % (path, line.strip()))
                if name in run["figures"] and run["figures"][name] != value:
                    raise InputError("%s: figure %s printed twice, %s and %s"
                                     % (path, name, run["figures"][name], value))
                run["figures"][name] = value
            if line.startswith(("BENCH PASS", "BENCH FAIL")):
                verdicts.append(line.strip())
    failures = [verdict for verdict in verdicts if verdict.startswith("BENCH FAIL")]
    run["verdict"] = (failures or verdicts or [None])[0]
    if run["test"] is None:
        raise InputError("%s: no test line" % path)
    if "latency_cycles" not in run["figures"]:
        raise InputError("%s: no FIGURE latency_cycles" % path)
    return run


# Latency of every run

def check_latency(check, runs):
    for run in runs:
        latency = run["figures"]["latency_cycles"]
        check.expect(latency == LATENCY_CYCLES and latency <= LATENCY_BOUND, "latency/%s" % run["test"],
                     "%g cycles, specified %d within a bound of %d" % (latency, LATENCY_CYCLES, LATENCY_BOUND))

        # The figure is the longest latency seen. The bench fails the run when
        # any pair took another number of cycles, so its verdict carries
        # "every pair".
        check.expect(run["verdict"] == "BENCH PASS", "bench/%s" % run["test"],
                     run["verdict"] or "the log ends without a verdict")


# Throughput of the workload

def check_throughput(check, run):
    figures = run["figures"]
    for name in ("lanes", "pairs_per_cycle", "fill_fraction", "cycles"):
        if name not in figures:
            raise InputError("%s: no FIGURE %s" % (run["path"], name))
    lanes = figures["lanes"]
    pairs = figures["pairs_per_cycle"]
    fill = figures["fill_fraction"]
    check.expect(lanes == LANES, "throughput/lanes", "%g lanes, specified %d" % (lanes, LANES))
    check.expect(fill >= FILL_FRACTION_LEAST, "throughput/fills",
                 "fill fraction %.6f, at least %.2f" % (fill, FILL_FRACTION_LEAST))
    expected = LANES * (1.0 - fill)
    check.expect(pairs >= expected - ROUNDING, "throughput/pairs",
                 "%.4f pairs a cycle in a run of %d cycles, at least %d x (1 - %.6f) = %.4f"
                 % (pairs, figures["cycles"], LANES, fill, expected))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="simulator log of each bench run")
    parser.add_argument("--workloads", type=int, default=1,
                        help="number of workload runs among the logs: one on the RTL, one from each "
                             "start of the netlist in the sign-off's gate-level runs")
    args = parser.parse_args()
    check = Check()
    try:
        runs = [read_log(path) for path in args.logs]
        workloads = [run for run in runs if run["workload"]]
        if len(workloads) != args.workloads:
            raise InputError("%d workload runs among the logs, expected %d" % (len(workloads), args.workloads))
        print("bench runs: %d, workload: %s" % (len(runs), ", ".join(run["path"] for run in workloads)))
        check_latency(check, runs)
        for workload in workloads:
            check_throughput(check, workload)
    except (OSError, InputError) as error:
        print("perf check: cannot check: %s: %s" % (type(error).__name__, error))
        return 2
    print("perf: %d misses%s" % (len(check.misses), (": " + ", ".join(check.misses)) if check.misses else ""))
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
