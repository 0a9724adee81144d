#!/usr/bin/env python3
"""Release 3.0 cache mutants"""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

CACHE = "rtl/cmp_cache.sv"
ROW = "rtl/cmp_sram_row.sv"
L2_RUN = "+test=l2 +seed=3"
LIMITS_RUN = "+test=limits +seed=6"
TIMEOUT_S = 300

# Each mutant takes one run that kills it. The l2 run serves where it can, but
# it misses the row written to the wrong way, and it catches the lost row
# writes and the stuck enable only at its watchdog after 100000 cycles, so
# those three take the limits run.
#
# The arrival enable stuck at 1 is not drawn, because it cannot be killed.
# arrive_line then loads on every cycle, as it did before the patch, but
# refill_line is read only while refill_valid, that is one cycle after a
# response loaded it. No output can differ, and only the power of the 256
# flops changes.
MUTANTS = [
    {
        "name": "word_bit0_inverted",
        "file": CACHE,
        "old": "row_read[w][64 * lookup_bank +: 64]",
        "new": "row_read[w][64 * {lookup_bank[1], !lookup_bank[0]} +: 64]",
        "what": "the word select reads the neighbouring entry of the row",
        "runs": [L2_RUN],
    },
    {
        "name": "word_bit1_stuck0",
        "file": CACHE,
        "old": "row_read[w][64 * lookup_bank +: 64]",
        "new": "row_read[w][64 * {1'b0, lookup_bank[0]} +: 64]",
        "what": "the word select never reads entries 2 and 3",
        "runs": [L2_RUN],
    },
    {
        "name": "row_write_way1_lost",
        "file": CACHE,
        "old": "assign row_write[1] = refill_write && refill_way;",
        "new": "assign row_write[1] = 1'b0;",
        "what": "refills of way 1 write its tag but never its row",
        "runs": [LIMITS_RUN],
    },
    {
        "name": "row_write_wrong_way",
        "file": CACHE,
        "old": "assign row_write[0] = refill_write && !refill_way;",
        "new": "assign row_write[0] = refill_write && refill_way;",
        "what": "way 0's row takes way 1's refills and loses its own",
        "runs": [LIMITS_RUN],
    },
    {
        "name": "interleave_entries",
        "file": ROW,
        "old": "assign write_columns[4 * i + e] = write_line[64 * e + i];",
        "new": "assign write_columns[4 * i + (3 - e)] = write_line[64 * e + i];",
        "what": "the row stores the entries in reverse order and reads them in order",
        "runs": [L2_RUN],
    },
    {
        "name": "interleave_bits",
        "file": ROW,
        "old": "assign write_columns[4 * i + e] = write_line[64 * e + i];",
        "new": "assign write_columns[4 * i + e] = write_line[64 * e + (63 - i)];",
        "what": "the row stores each entry's bits in reverse order and reads them in order",
        "runs": [L2_RUN],
    },
    {
        "name": "arrival_enable_inverted",
        "file": CACHE,
        "old": "if (l2_rsp_valid) begin\n      arrive_line <= l2_rsp_data;",
        "new": "if (!l2_rsp_valid) begin\n      arrive_line <= l2_rsp_data;",
        "what": "arrive_line loads while the L2 port carries no response",
        "runs": [L2_RUN],
    },
    {
        "name": "arrival_enable_stuck0",
        "file": CACHE,
        "old": "if (l2_rsp_valid) begin\n      arrive_line <= l2_rsp_data;",
        "new": "if (1'b0) begin\n      arrive_line <= l2_rsp_data;",
        "what": "arrive_line never loads",
        "runs": [LIMITS_RUN],
    },
]

# A comment edit, which no run can see, for the check's own failing case
DECOY = {
    "name": "comment_only",
    "file": CACHE,
    "old": "// Tag and row macros",
    "new": "// Tag and row macros of both ways",
    "what": "a comment changes and the logic stays as it was",
    "runs": [L2_RUN],
}

BENCH_START = re.compile(r"^\[0\] \S+: seed -?\d+, period", re.M)
FAIL_LINE = re.compile(r"^(\[\d+\] FAIL .*|ERROR: .*|.*\bfatal\b.*)$", re.M | re.I)


class SetupError(Exception):
    pass


def apply_edit(source, mutant, folder):
    """Write the mutated copy of one file, and return its path and the edited line"""
    original_path = os.path.join(source, mutant["file"])
    with open(original_path) as handle:
        original = handle.read()
    count = original.count(mutant["old"])
    if count != 1:
        raise SetupError(f"{mutant['name']}: the text to edit occurs {count} times in {original_path}, not once")
    mutated = original.replace(mutant["old"], mutant["new"])
    if mutated == original:
        raise SetupError(f"{mutant['name']}: the edit leaves {original_path} as it was")
    line = original[:original.index(mutant["old"])].count("\n") + 1
    copy = os.path.join(folder, mutant["file"])
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(mutated)
    with open(copy) as handle:
        if handle.read() == original:
            raise SetupError(f"{mutant['name']}: the copy {copy} equals the original")
    return copy, line


def write_design(design, source, replaced, copy, runs, path):
    """Write a design file with one source file replaced and only the given runs"""
    with open(design) as handle:
        data = json.load(handle)
    if replaced is not None:
        original = os.path.join(source, replaced)
        if data["files"].count(original) != 1:
            raise SetupError(f"{design} does not list {original} exactly once")
        data["files"] = [copy if name == original else name for name in data["files"]]
    data["bench"]["plusargs"] = runs
    with open(path, "w") as handle:
        json.dump(data, handle, indent=2)
        handle.write("\n")


def run_bench(make, design, folder):
    """Run the bench's listed runs on the simulator and sort each run's outcome"""
    sim = os.path.join(folder, "sim")
    with open(os.path.join(folder, "make.log"), "w") as log:
        process = subprocess.Popen([make, "--no-print-directory", "bench-sim", f"BENCH_SIM_DESIGN={design}",
                                    f"BENCH_SIM={sim}"], stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            status = process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return None
    outcomes = []
    with open(design) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    for number, args in enumerate(runs, 1):
        path = os.path.join(sim, f"run{number}.log")
        text = open(path, errors="replace").read() if os.path.exists(path) else ""
        lines = [line.strip() for line in text.splitlines() if line.strip()]
        if lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text:
            outcomes.append((args, "pass", ""))
        elif BENCH_START.search(text):
            reason = FAIL_LINE.search(text)
            outcomes.append((args, "fail", reason.group(1)[:160] if reason else "no BENCH PASS at the end"))
        else:
            outcomes.append((args, "broken", lines[-1][:160] if lines else f"no log {path}"))
    if (status == 0) != all(outcome == "pass" for _, outcome, _ in outcomes):
        raise SetupError(f"the simulator's exit status {status} disagrees with the logs in {sim}")
    return outcomes


def check_design(design, source, mutants):
    """Stop unless the design file lists every mutated file and every chosen run"""
    with open(design) as handle:
        data = json.load(handle)
    for mutant in mutants:
        path = os.path.join(source, mutant["file"])
        if path not in data["files"]:
            raise SetupError(f"{design} does not list {path}")
        for args in mutant["runs"]:
            if args not in data["bench"]["plusargs"]:
                raise SetupError(f"run '{args}' is not among the runs of {design}")
    return data["bench"]["plusargs"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build/wide/src")
    parser.add_argument("--design", default="wide/design.json")
    parser.add_argument("--out", default="build/wide/mutants")
    parser.add_argument("--make", default="make")
    parser.add_argument("--decoy", action="store_true", help="draw only the comment edit, which must survive")
    parser.add_argument("--every-run", action="store_true", help="run every mutant on all of the bench's runs")
    options = parser.parse_args()

    start = time.time()
    mutants = [DECOY] if options.decoy else MUTANTS
    try:
        listed = check_design(options.design, options.source, mutants)
        if options.every_run:
            mutants = [dict(mutant, runs=listed) for mutant in mutants]
        union = [args for args in listed if any(args in mutant["runs"] for mutant in mutants)]

        # Run the unmutated sources first
        folder = os.path.join(options.out, "unmutated")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        print(f"== unmutated sources of {options.source}: {len(union)} run{'s' if len(union) > 1 else ''}", flush=True)
        design = os.path.join(folder, "design.json")
        write_design(options.design, options.source, None, None, union, design)
        began = time.time()
        outcomes = run_bench(options.make, design, folder)
        if outcomes is None:
            raise SetupError(f"the unmutated runs took over {TIMEOUT_S} s")
        for args, outcome, reason in outcomes:
            print(f"   {outcome}: {args}" + (f", {reason}" if reason else ""), flush=True)
        if any(outcome == "broken" for _, outcome, _ in outcomes):
            raise SetupError(f"a run of the unmutated sources did not start; see {folder}/sim")
        if any(outcome != "pass" for _, outcome, _ in outcomes):
            print(f"wide-mutants: FAIL, the unmutated sources fail the bench; see {folder}/sim")
            return 1
        print(f"   {time.time() - began:.1f} s", flush=True)

        # Run each mutant in its own folder
        survivors = []
        for mutant in mutants:
            folder = os.path.join(options.out, mutant["name"])
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)
            copy, line = apply_edit(options.source, mutant, folder)
            print(f"== mutant {mutant['name']} ({os.path.basename(mutant['file'])}:{line}): {mutant['what']}", flush=True)
            design = os.path.join(folder, "design.json")
            write_design(options.design, options.source, mutant["file"], copy, mutant["runs"], design)
            began = time.time()
            outcomes = run_bench(options.make, design, folder)
            took = time.time() - began
            # Count runs that outlast the limit as a kill, as sign-off counts a hang
            if outcomes is None:
                print(f"   killed: the runs hung past {TIMEOUT_S} s ({took:.1f} s)", flush=True)
                continue
            broken = [args for args, outcome, _ in outcomes if outcome == "broken"]
            if broken:
                raise SetupError(f"{mutant['name']}: run '{broken[0]}' did not start; see {folder}/sim")
            killers = [(args, reason) for args, outcome, reason in outcomes if outcome == "fail"]
            for args, reason in killers:
                print(f"   killed by {args}: {reason}", flush=True)
            if options.every_run:
                print(f"   passed: {', '.join(args for args, outcome, _ in outcomes if outcome == 'pass') or 'none'}")
            if killers:
                print(f"   {took:.1f} s", flush=True)
            else:
                print(f"   SURVIVED: {len(outcomes)} of {len(outcomes)} runs pass ({took:.1f} s)", flush=True)
                survivors.append(mutant["name"])
    except (SetupError, OSError, KeyError, ValueError) as error:
        print(f"wide-mutants: ERROR, {error}")
        return 2

    total = time.time() - start
    if survivors:
        print(f"wide-mutants: FAIL, {len(survivors)} of {len(mutants)} mutants survived: {', '.join(survivors)} "
              f"({total:.0f} s)")
        return 1
    print(f"wide-mutants: {len(mutants)} of {len(mutants)} mutants killed, and the unmutated sources pass the same "
          f"{len(union)} run{'s' if len(union) > 1 else ''} ({total:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
