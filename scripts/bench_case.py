#!/usr/bin/env python3
"""Run one bench run on a patched copy of the RTL and require it to fail with a given error.

A case shows that a check of the bench catches a fault: the patch puts the fault into a copy
of rtl/, the bench runs one test on that copy in the simulator, and the case passes only if
the run reports BENCH FAIL and at least one host or bench error whose text contains the
expected words. It fails when the patch does not apply, the simulator does not start or runs
past its time, the run passes, or it fails only with other errors. With --patch '' the copy is
the RTL as it is, on which the case must fail, since the bench passes there.
"""

import argparse
import json
import pathlib
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json, for the RTL, bench and defines")
    parser.add_argument("--patch", required=True, help="patch to rtl/, from the repository's root; '' for none")
    parser.add_argument("--test", required=True, help="the bench's +test value")
    parser.add_argument("--expect", required=True, help="words that an error line must contain")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--simulator", required=True, help="command that takes FOLDER TOP SOURCES")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    design = json.load(open(args.design))
    out = pathlib.Path(args.out)
    source = out / "source"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(ROOT / folder, source / folder)
    if args.patch:
        patched = subprocess.run(["patch", "-s", "-p1", "-d", str(source), "-i",
                                  str(pathlib.Path(args.patch).resolve())],
                                 capture_output=True, text=True)
        if patched.returncode != 0:
            print(f"CASE FAIL  {args.patch} does not apply: {patched.stdout}{patched.stderr}")
            sys.exit(1)

    bench = design["bench"]
    files = [str(source / path) for path in design["files"] + bench["files"]]
    command = shlex.split(args.simulator) + [str(out / "run"), bench["top"], *args.model, *files]
    command += [f"-D{define}" for define in design.get("defines", [])]
    command += ["--timescale", bench["timescale"], f"+test={args.test}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"CASE FAIL  ran past {args.timeout} s")
        sys.exit(1)
    except OSError as error:
        print(f"CASE FAIL  could not start the simulator: {error}")
        sys.exit(1)
    log = run.stdout + run.stderr
    log_file = out / f"{args.test}.log"
    log_file.write_text(log)

    errors = [line for line in log.splitlines() if "ERROR" in line]
    expected = [line for line in errors if args.expect in line]
    failed = "BENCH FAIL" in log
    passed = "BENCH PASS" in log
    print(f"run {args.test}: {'BENCH FAIL' if failed else 'BENCH PASS' if passed else 'no verdict'}, "
          f"exit {run.returncode}, {len(errors)} errors, {len(expected)} with '{args.expect}'")
    for line in expected[:3]:
        print(f"  {line.strip()}")
    if not failed and not passed:
        print(f"CASE FAIL  the run gave no verdict, see {log_file}")
        sys.exit(1)
    if not failed:
        print("CASE FAIL  the run passed")
        sys.exit(1)
    if not expected:
        print(f"CASE FAIL  the run failed without the expected error, see {log_file}")
        sys.exit(1)
    print("CASE PASS  the run failed with the expected error")


if __name__ == "__main__":
    main()
