#!/usr/bin/env python3
"""STOP sweep of review row A3 on the ECO revision, one random start per seed."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

CASES = ("dropped block", "block after a gap")
RUN_LINE = re.compile(r"^sweep run: (?P<case>[a-z ]+), aim (?P<aim>-?\d+), acted at (?P<acted>-?\d+), "
                      r"opening cycle (?P<opening>[01]),.* (?P<valid>\d+) valid, OVERRUN (?P<overrun>[01]), "
                      r"(?P<errors>\d+) errors$")
CASE_LINE = re.compile(r"^sweep case: (?P<case>[a-z ]+), (?P<runs>\d+) runs, (?P<reached>\d+) of (?P<window>\d+) "
                       r"cycles reached, (?P<opening>\d+) in the opening cycle$")
DELAY_LINE = re.compile(r"^sweep delay: (?P<low>[\d.]+) to (?P<high>[\d.]+) ns")
ERROR_LINE = re.compile(r"^\[\d+\] (?:[a-z]+: )?ERROR (?P<text>.*)$")
INTENDED = re.compile(r"^sweep: STOP 0 cycles from the opening of block \d+: \d+ valid samples in the last block")


def sources(args):
    """The design's RTL and bench files, taken from the copy under --source."""
    design = json.load(open(args.design))
    files = design["files"] + design["bench"]["files"]
    root = pathlib.Path(args.design_root or pathlib.Path(files[0]).parent.parent)
    moved = [str(pathlib.Path(args.source) / pathlib.Path(path).relative_to(root)) for path in files]
    moved.append(str(pathlib.Path(args.source) / args.bench))
    defines = [f"-D{name}" for name in design.get("defines", [])]
    timescale = design["bench"].get("timescale", "1ns/1ps")
    period = design["clocks"][0]["period_ns"]
    return design["top"], moved, defines + ["--timescale", timescale], [f"+period_ns={period}"]


def simulate(seed, args, part, files, options, plusargs):
    out = pathlib.Path(args.out) / f"seed-{seed}"
    command = shlex.split(args.simulator) + [str(out), args.top, str(seed), part]
    command += options + args.model + files + ["+test=stop_sweep"] + plusargs
    start = time.monotonic()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        log = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired as expired:
        log = (expired.stdout or b"").decode(errors="replace") + f"\nran past {args.timeout} s\n"
        status = None
    except OSError as error:
        log = f"could not start the simulator: {error}\n"
        status = None
    out.mkdir(parents=True, exist_ok=True)
    (out / "sweep.log").write_text(log)
    return seed, status, log, time.monotonic() - start


def read_log(log):
    lines = log.splitlines()
    runs = [match.groupdict() for match in map(RUN_LINE.match, lines) if match]
    cases = {match["case"]: match.groupdict() for match in map(CASE_LINE.match, lines) if match}
    delays = [match.groupdict() for match in map(DELAY_LINE.match, lines) if match]
    errors = [match["text"] for match in map(ERROR_LINE.match, lines) if match]
    verdict = "BENCH PASS" if "BENCH PASS" in lines else "BENCH FAIL" if "BENCH FAIL" in lines else None
    return runs, cases, delays, errors, verdict


def judge(status, log, expect_failure):
    """Returns the faults of one seed's run, empty when it came out as expected."""
    runs, cases, delays, errors, verdict = read_log(log)
    faults = []
    if verdict is None or status is None:
        return ["no verdict: the bench did not compile or did not run to its end"], runs, cases, delays
    if any(case not in cases for case in CASES) or not delays:
        faults.append("the sweep did not finish both cases")
    if any(int(cases[case]["opening"]) == 0 for case in CASES if case in cases):
        faults.append("a case has no STOP in its opening cycle")
    if not expect_failure:
        if verdict != "BENCH PASS" or status != 0:
            faults.append(f"{verdict}, exit {status}, {len(errors)} errors")
        return faults, runs, cases, delays

    # The bad copy must fail in the opening-cycle runs alone, on the last block's sample count.
    failed = [run for run in runs if int(run["errors"]) > 0]
    if verdict != "BENCH FAIL" or status == 0:
        faults.append(f"{verdict}, exit {status}: the bad copy passed")
    if not failed:
        faults.append("no run failed")
    if any(run["opening"] != "1" for run in failed):
        faults.append("a run outside the opening cycle failed")
    if any(run["opening"] == "1" and int(run["errors"]) == 0 for run in runs):
        faults.append("an opening-cycle run passed")
    if sum(int(run["errors"]) for run in runs) != len(errors):
        faults.append("errors outside the sweep's runs")
    for case in CASES:
        if not any(INTENDED.match(text) for text in errors if case_of(text) == case):
            faults.append(f"no failed sample count in the opening cycle of the {case}")
    return faults, runs, cases, delays


def case_of(text):
    block = re.search(r"opening of block (\d+)", text)
    return None if not block else CASES[0] if block[1] == "8" else CASES[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the revision")
    parser.add_argument("--design-root", help="folder that the design's paths start from (default: the files' parent)")
    parser.add_argument("--source", required=True, help="copy of the revision with rtl/, tb/ and model/")
    parser.add_argument("--bench", required=True, help="the sweep's top, relative to --source")
    parser.add_argument("--top", required=True, help="module of the sweep's top")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--simulator", required=True, help="command that takes FOLDER TOP SEED PART SOURCES")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect-failure", action="store_true",
                        help="a bad copy: pass only if every seed fails in its opening-cycle runs alone")
    args = parser.parse_args()

    part, files, options, plusargs = sources(args)
    missing = [path for path in files + args.model if not pathlib.Path(path).is_file()]
    if missing:
        print(f"STOP SWEEP FAIL  missing inputs: {' '.join(missing)}")
        sys.exit(1)

    # RUNS
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda seed: simulate(seed, args, part, files, options, plusargs), args.seeds))

    # TABLE
    print("seed  case               runs  cycles  opening  acted    failed  delay (ns)     seconds")
    bad = []
    for seed, status, log, seconds in results:
        faults, runs, cases, delays = judge(status, log, args.expect_failure)
        delay = f"{delays[0]['low']}-{delays[0]['high']}" if delays else "-"
        for case in CASES:
            mine = [run for run in runs if run["case"] == case]
            acted = [int(run["acted"]) for run in mine]
            span = f"{min(acted)}..{max(acted)}" if acted else "-"
            summary = cases.get(case)
            reached = f"{summary['reached']}/{summary['window']}" if summary else "-"
            opening = summary["opening"] if summary else "-"
            failed = sum(int(run["errors"]) > 0 for run in mine)
            print(f"{seed:<5} {case:<18} {len(mine):>4}  {reached:>6}  {opening:>7}  {span:<8} {failed:>6}  "
                  f"{delay:<13} {seconds:>7.0f}")
        for fault in faults:
            print(f"      seed {seed}: {fault} (log {pathlib.Path(args.out) / f'seed-{seed}' / 'sweep.log'})")
        if faults:
            bad.append(seed)

    if bad:
        print(f"STOP SWEEP FAIL  seeds {' '.join(map(str, bad))}")
        sys.exit(1)
    if args.expect_failure:
        print(f"STOP SWEEP PASS  the bad copy failed from every seed ({' '.join(map(str, args.seeds))}), "
              "in its opening-cycle runs alone, on the last block's sample count")
    else:
        print(f"STOP SWEEP PASS  seeds {' '.join(map(str, args.seeds))}")


if __name__ == "__main__":
    main()
