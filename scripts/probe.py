#!/usr/bin/env python3
"""Run a probe: a copy of the bench with a patch that adds a run which prints figures.

A probe measures rather than checks. Its lines that start with the given prefix are printed;
it fails when the patch does not apply, the simulator does not start or ends with an error,
the bench reports BENCH FAIL, or no line with the prefix comes out.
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
    parser.add_argument("--patch", required=True, help="patch to the bench, from the repository's root")
    parser.add_argument("--test", required=True, help="the bench's +test value")
    parser.add_argument("--prefix", required=True, help="start of the lines that carry the figures")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--simulator", required=True, help="command that takes FOLDER TOP SOURCES")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    design = json.load(open(args.design))
    out = pathlib.Path(args.out)
    source = out / "source"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(ROOT / folder, source / folder)
    patched = subprocess.run(["patch", "-s", "-p1", "-d", str(source), "-i", str(pathlib.Path(args.patch).resolve())],
                             capture_output=True, text=True)
    if patched.returncode != 0:
        print(f"PROBE FAIL  {args.patch} does not apply: {patched.stdout}{patched.stderr}")
        sys.exit(1)

    bench = design["bench"]
    files = [str(source / path) for path in design["files"] + bench["files"]]
    command = shlex.split(args.simulator) + [str(out / "run"), bench["top"], *args.model, *files]
    command += [f"-D{define}" for define in design.get("defines", [])]
    command += ["--timescale", bench["timescale"], f"+test={args.test}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"PROBE FAIL  ran past {args.timeout} s")
        sys.exit(1)
    except OSError as error:
        print(f"PROBE FAIL  could not start the simulator: {error}")
        sys.exit(1)
    log = run.stdout + run.stderr
    (out / f"{args.test}.log").write_text(log)
    lines = [line for line in log.splitlines() if line.startswith(args.prefix)]
    for line in lines:
        print(line)
    if run.returncode != 0 or "BENCH FAIL" in log or "BENCH PASS" not in log:
        print(f"PROBE FAIL  the bench did not pass (exit {run.returncode}), see {out / (args.test + '.log')}")
        sys.exit(1)
    if not lines:
        print(f"PROBE FAIL  no line starts with {args.prefix}")
        sys.exit(1)
    print(f"PROBE DONE  {len(lines)} lines")


if __name__ == "__main__":
    main()
