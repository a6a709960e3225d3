#!/usr/bin/env python3
"""SAT proofs that the mutants left alive by the sign-off mutant runs are equivalent."""

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys
import time
from dataclasses import dataclass, field

HERE = pathlib.Path(__file__).resolve().parent
REPOSITORY = HERE.parents[1]

# A numerator is a 21-bit centre less a 14-bit plane in sixteenths.
NUMERATOR_BOUND = 2**20 + 2**17
UNBOUNDED = 2**21

PROVED = "proved"
REFUTED = "refuted"


@dataclass
class Harness:
    sources: list
    sat: str


@dataclass
class Mutant:
    source: str
    module: str
    original: str
    mutated: str


@dataclass
class Proof:
    name: str
    harness: str
    mutant: str
    parameters: dict = field(default_factory=dict)
    expected: str = PROVED


HARNESSES = {
    "numerator_bound": Harness(["rtl/rtu_tile_mantissa.sv", "rtl/rtu_tile_normalize.sv"], "-prove bounded 1"),
    "slab_miter": Harness(["rtl/rtu_tile_slab.sv", "rtl/rtu_tile_scale.sv", "rtl/rtu_tile_resolve.sv"],
                          "-set reachable 1 -prove same 1"),
    "recip_miter": Harness(["rtl/rtu_tile_mantissa.sv", "rtl/rtu_tile_normalize.sv", "rtl/rtu_tile_recip.sv"],
                           "-prove same 1"),
}

# Each change is the sign-off run's mutant, restricted to the instance that it names.
CLIP = "(position > 8'sd45) ? 6'd45 : position[5:0]"
MUTANTS = {
    "clip_47": Mutant("rtl/rtu_tile_slab.sv", "rtu_tile_slab", CLIP,
                      "(position > 8'sd45) ? ((u == 0) ? 6'd47 : 6'd45) : position[5:0]"),
    "clip_44": Mutant("rtl/rtu_tile_slab.sv", "rtu_tile_slab", CLIP,
                      "(position > 8'sd45) ? ((u == 3) ? 6'd44 : 6'd45) : position[5:0]"),
    "near_step": Mutant("rtl/rtu_tile_slab.sv", "rtu_tile_slab", "!near_down && recip_up_step",
                        "!near_down && ((i == 2) ? !recip_up_step : recip_up_step)"),
    "trial_one": Mutant("rtl/rtu_tile_recip.sv", "rtu_tile_recip", "trial_one = shifted - single;",
                        "trial_one = ((d == 2 && s == 0) ? {shifted[14], 1'b0, shifted[12:0]} : shifted) - single;"),
    "clip_37": Mutant("rtl/rtu_tile_slab.sv", "rtu_tile_slab", CLIP,
                      "(position > 8'sd45) ? ((u == 0) ? 6'd37 : 6'd45) : position[5:0]"),
}

# The refuted ones show that each harness can fail: a tighter bound, no bound, a
# triple that is not three times its divisor, and a clip constant that drops kept bits.
PROOFS = [
    Proof("numerator_bound", "numerator_bound", None, {"BOUND": NUMERATOR_BOUND}),
    Proof("numerator_bound_tight", "numerator_bound", None, {"BOUND": 1179600}, REFUTED),
    Proof("clip_47", "slab_miter", "clip_47", {"BOUND": NUMERATOR_BOUND}),
    Proof("clip_44", "slab_miter", "clip_44", {"BOUND": NUMERATOR_BOUND}),
    Proof("clip_44_unbounded", "slab_miter", "clip_44", {"BOUND": UNBOUNDED}, REFUTED),
    Proof("clip_37", "slab_miter", "clip_37", {"BOUND": NUMERATOR_BOUND}, REFUTED),
    Proof("near_step", "slab_miter", "near_step", {"BOUND": NUMERATOR_BOUND}),
    Proof("near_step_unbounded", "slab_miter", "near_step", {"BOUND": UNBOUNDED}, REFUTED),
    Proof("trial_one", "recip_miter", "trial_one", {"FREE_DIVISOR": 0}),
    Proof("trial_one_free_divisor", "recip_miter", "trial_one", {"FREE_DIVISOR": 1}, REFUTED),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the mutated copies, scripts and logs")
    parser.add_argument("--yosys", default="yosys", help="Yosys command, with read_slang built in")
    parser.add_argument("--jobs", type=int, default=4, help="proofs at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=300, help="seconds, for each proof")
    parser.add_argument("proofs", nargs="*", help="names of the proofs to run, all by default")
    args = parser.parse_args()

    chosen = [proof for proof in PROOFS if not args.proofs or proof.name in args.proofs]
    unknown = set(args.proofs) - {proof.name for proof in PROOFS}
    if unknown or not chosen:
        sys.exit(f"mutant-proofs: no proof named {' '.join(sorted(unknown)) or 'at all'}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda proof: run(args, out, proof), chosen))

    lines = []
    for proof, (outcome, seconds, note) in zip(chosen, outcomes):
        verdict = "PASS" if outcome == proof.expected else "FAIL"
        lines.append(f"{verdict}  {proof.name:24} expected {proof.expected:8} got {outcome:8} {seconds:6.1f} s  {note}")
    failed = sum(line.startswith("FAIL") for line in lines)
    lines.append(f"mutant-proofs: {'FAIL' if failed else 'PASS'} ({len(chosen) - failed} of {len(chosen)} "
                 f"as expected, {time.monotonic() - start:.0f} s)")
    (out / "mutant_proofs.rpt").write_text("".join(f"{line}\n" for line in lines))
    print("\n".join(lines))
    return 1 if failed else 0


def mutate(mutant, target):
    """Copy of the mutant's RTL file with the change and a new module name."""
    text = (REPOSITORY / mutant.source).read_text()
    header = re.compile(rf"\bmodule\s+{mutant.module}\b")
    headers = len(header.findall(text))
    matches = text.count(mutant.original)
    if headers != 1 or matches != 1:
        raise ValueError(f"{mutant.source}: {headers} headers of {mutant.module} and {matches} matches of "
                         f"'{mutant.original}', 1 of each expected")
    line = text[:text.index(mutant.original)].count("\n") + 1
    text = header.sub(f"module {mutant.module}_mutant", text).replace(mutant.original, mutant.mutated)
    target.write_text(f"// Generated by tests/mutants/prove.py from {mutant.source}\n{text}")
    return f"{mutant.source}:{line}"


def run(args, out, proof):
    """One proof, as its outcome, its time and a note."""
    folder = out / proof.name
    folder.mkdir(parents=True, exist_ok=True)
    harness = HARNESSES[proof.harness]
    sources = [str(REPOSITORY / source) for source in harness.sources] + [str(HERE / f"{proof.harness}.sv")]
    note = ""
    if proof.mutant:
        mutant = MUTANTS[proof.mutant]
        target = folder / f"{mutant.module}_mutant.sv"
        try:
            note = mutate(mutant, target)
        except (OSError, ValueError) as error:
            return "error", 0.0, str(error)
        sources.append(str(target.resolve()))

    overrides = " ".join(f"-G {name}={value}" for name, value in proof.parameters.items())
    script = folder / "proof.ys"
    script.write_text(
        f"read_slang --threads 1 --top {proof.harness} {overrides} {' '.join(sources)}\n"
        f"hierarchy -check -top {proof.harness}\n"
        "proc\n"
        "flatten\n"
        "opt -fast\n"
        f"sat {harness.sat} -verify -show-inputs -timeout {args.timeout} {proof.harness}\n")

    log_path = folder / "proof.log"
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.yosys) + ["-s", str(script)], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout + 60).returncode
    except subprocess.TimeoutExpired:
        return "error", time.monotonic() - start, f"no end after {args.timeout + 60} s, {log_path}"
    except OSError as error:
        return "error", 0.0, str(error)
    seconds = time.monotonic() - start

    # The proof decides only through one of these two lines, and -verify stops on the second.
    log = log_path.read_text(errors="replace")
    success = log.count("SAT proof finished - no model found: SUCCESS!")
    failure = log.count("SAT proof finished - model found: FAIL!")
    if status == 0 and success == 1 and failure == 0:
        return PROVED, seconds, note
    if status != 0 and failure == 1 and success == 0 and "Called with -verify and proof did fail!" in log:
        return REFUTED, seconds, note
    return "error", seconds, f"exit {status}, see {log_path}"


if __name__ == "__main__":
    sys.exit(main())
