#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

# A hand-off SDC must stand alone: no file of the sign-off installation, no environment
# variable and no other script.
FORBIDDEN = [
    (re.compile(r"/opt/signoff"), "names the sign-off installation"),
    (re.compile(r"env\("), "reads an environment variable"),
    (re.compile(r"^\s*source\b"), "sources another file"),
]
MESSAGE = re.compile(r"^\s*(Error|Warning|ERROR|WARNING)\b")

READBACK = """\
foreach lib {{{libraries}}} {{ read_liberty $lib }}
read_verilog {{{netlist}}}
link_design {top}
{parasitics}
if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{
    puts "READBACK FAILED: $message"
    exit 1
}}
puts "READBACK DONE: [llength [all_clocks]] clocks"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
"""


def text_faults(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        for pattern, reason in FORBIDDEN:
            if pattern.search(line):
                faults.append(f"line {number} {reason}: {line.strip()[:100]}")
    return faults


def readback(args, corner, libraries, spef, work):
    script = work / f"readback_{corner}.tcl"
    parasitics = f"read_spef {{{Path(spef).resolve()}}}" if spef else ""
    script.write_text(READBACK.format(libraries=" ".join(libraries), netlist=Path(args.netlist).resolve(),
                                      top=args.top, parasitics=parasitics, sdc=Path(args.sdc).resolve()))
    command = shlex.split(args.timer) + ["-no_splash", "-exit", str(script)]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / f"readback_{corner}.log").write_text(log)

    faults = [line.strip() for line in log.splitlines() if MESSAGE.match(line) or "READBACK FAILED" in line]
    done = re.search(r"READBACK DONE: (\d+) clocks", log)
    if result.returncode != 0:
        faults.append(f"the timer exited with {result.returncode}")
    if not done:
        faults.append("the timer did not finish reading the file")
    slacks = dict(re.findall(r"worst slack (max|min) (-?[\d.]+)", log))
    return faults, int(done.group(1)) if done else 0, slacks


def main():
    parser = argparse.ArgumentParser(
        description="Check that a hand-off SDC stands alone, and that it reads back cleanly with the "
                    "netlist and, where given, the SPEF in a fresh session of the timer at each corner. "
                    "Exits 1 on any fault.")
    parser.add_argument("sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIB[,LIB...]",
                        help="a corner and its Liberty files, one session each")
    parser.add_argument("--spef", action="append", default=[], metavar="NAME=FILE",
                        help="parasitics read ahead of the SDC at that corner")
    parser.add_argument("--timer", default="sta", help="command of the timer, with any prefix")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts and logs")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = False

    # TEXT
    faults = text_faults(args.sdc)
    for fault in faults:
        print(f"FAIL  {args.sdc}: {fault}")
    if faults:
        failed = True
    else:
        print(f"PASS  {args.sdc}: no sign-off file, environment variable or sourced script")

    # READBACK
    spefs = dict(entry.partition("=")[::2] for entry in args.spef)
    corners = [entry.partition("=")[0] for entry in args.corner]
    if set(spefs) - set(corners):
        sys.exit(f"ERROR  --spef names corners that no --corner gives: {', '.join(set(spefs) - set(corners))}")
    for entry in args.corner:
        corner, _, libraries = entry.partition("=")
        libraries = [library for library in re.split(r"[,\s]+", libraries) if library]
        if not corner or not libraries:
            sys.exit(f"ERROR  --corner {entry} names no corner or no Liberty file")
        faults, clocks, slacks = readback(args, corner, libraries, spefs.get(corner), work)
        for fault in faults[:10]:
            print(f"FAIL  {args.sdc} at {corner}: {fault}")
        if len(faults) > 10:
            print(f"FAIL  {args.sdc} at {corner}: and {len(faults) - 10} more")
        if faults:
            failed = True
        else:
            print(f"PASS  {args.sdc} at {corner}: read back with {clocks} clocks, no error or warning, "
                  f"worst setup slack {slacks.get('max', '-')} ns, worst hold slack {slacks.get('min', '-')} ns")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
