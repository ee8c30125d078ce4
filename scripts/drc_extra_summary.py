#!/usr/bin/env python3
"""Summary of the extra DRC rules and the strict antenna deck on each revision's final GDS.

For each revision, DIR holds signoff/report.json (sign-off's drc check, run alone with the
kit's extra rules), antenna.lyrdb (the strict antenna deck's markers), antenna.seconds and the
digest of the GDS taken when both started (gds.sha256). A revision passes when the drc check
passed with no marker, the GDS is still the one whose digest was taken, and the antenna
report parses and holds no marker. Anything missing or unread fails.

Usage: drc_extra_summary.py NAME=DIR:GDS [NAME=DIR:GDS ...]
"""
import hashlib
import json
import os
import re
import sys
import xml.etree.ElementTree as ET


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def drc_result(folder, gds):
    report = json.load(open(os.path.join(folder, "signoff", "report.json")))
    check = report["checks"]["drc"]
    rules = None
    for item in check["items"]:
        match = re.match(r"ran (\d+) KLayout rules", item.get("text", ""))
        if item["name"] == "deck" and match:
            rules = int(match.group(1))
    if rules is None:
        raise ValueError("the drc check names no rule count")
    markers = check["figures"]["drc_violations"]["value"]
    started = open(os.path.join(folder, "gds.sha256")).read().split()[0]
    if started != digest(gds):
        raise ValueError(f"{gds} changed after the runs started")
    failed = [i["name"] for i in check["items"] if i["status"] != "pass"]
    return check["status"], rules, int(markers), float(check["seconds"]), failed


def antenna_result(folder):
    root = ET.parse(os.path.join(folder, "antenna.lyrdb")).getroot()
    if root.tag != "report-database" or root.find("categories") is None:
        raise ValueError("antenna.lyrdb is not a marker database")
    rules = len(root.findall("categories/category"))
    counts = {}
    for item in root.findall("items/item"):
        category = item.findtext("category", "?").strip("'")
        counts[category] = counts.get(category, 0) + 1
    seconds = float(open(os.path.join(folder, "antenna.seconds")).read().split()[0])
    return rules, counts, seconds


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    failed = False
    print(f"{'revision':14} {'DRC rules':>9} {'markers':>7} {'time (s)':>9}   {'antenna rules':>13} {'markers':>7} {'time (s)':>9}")
    for argument in sys.argv[1:]:
        name, _, rest = argument.partition("=")
        folder, _, gds = rest.partition(":")
        try:
            status, rules, markers, seconds, bad_items = drc_result(folder, gds)
            a_rules, counts, a_seconds = antenna_result(folder)
        except (OSError, KeyError, ValueError, TypeError, ET.ParseError) as error:
            print(f"FAIL {name}: {error}")
            failed = True
            continue
        a_markers = sum(counts.values())
        print(f"{name:14} {rules:9d} {markers:7d} {seconds:9.0f}   {a_rules:13d} {a_markers:7d} {a_seconds:9.0f}")
        if status != "pass" or markers or bad_items:
            print(f"FAIL {name}: drc check {status}, {markers} markers, items failed: {', '.join(bad_items) or 'none'}")
            failed = True
        if a_markers:
            listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
            print(f"FAIL {name}: strict antenna markers: {listed}")
            failed = True
    print("extra DRC and strict antenna:", "FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
