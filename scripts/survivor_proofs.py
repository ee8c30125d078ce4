#!/usr/bin/env python3
"""Matches the survivors of a sign-off run's mutant draw with the proofs in tests/mutants.

Each survivor that sign-off's mutants check names in its report must have a proof case whose
'mutant' text is the survivor's, or a row in tests/mutants/unproved.toml with a reason. The
path before rtl/ is dropped, since sign-off names the ECO revision's copies of the sources by
their build path. Exits 1 on a survivor with neither, and on a report without the check.

Usage: survivor_proofs.py REPORT.json [--cases DIR]
"""
import argparse
import pathlib
import re
import sys
import json
import tomllib


def normalise(text):
    return re.sub(r"^\S*?(rtl/)", r"\1", text.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--cases", default="tests/mutants")
    args = parser.parse_args()
    try:
        notes = json.load(open(args.report))["checks"]["mutants"]["notes"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL  no mutants check in {args.report}: {error}")
    survivors = []
    for note in notes:
        match = re.match(r"survivor (\d+) \((\w+)\): (.*)$", note)
        if match:
            survivors.append((int(match.group(1)), match.group(2), normalise(match.group(3))))
    proofs = {}
    for path in sorted(pathlib.Path(args.cases).glob("*.toml")):
        case = tomllib.loads(path.read_text())
        if "mutant" in case:
            proofs[normalise(case["mutant"])] = path.stem
    unproved = {}
    listing = pathlib.Path(args.cases) / "unproved.toml"
    if listing.exists():
        for row in tomllib.loads(listing.read_text()).get("unproved", []):
            unproved[normalise(row["mutant"])] = row["reason"]
    failed = False
    for number, draw, text in survivors:
        if text in proofs:
            print(f"survivor {number} ({draw}): proof {proofs[text]}")
        elif text in unproved:
            print(f"survivor {number} ({draw}): no proof, {unproved[text]}")
        else:
            print(f"FAIL  survivor {number} ({draw}) has no proof and no reason: {text}")
            failed = True
    print(f"{len(survivors)} survivors: "
          f"{sum(t in proofs for _, _, t in survivors)} proved, "
          f"{sum(t in unproved and t not in proofs for _, _, t in survivors)} listed without proof")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
