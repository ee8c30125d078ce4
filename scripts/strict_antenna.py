#!/usr/bin/env python3
"""Writes the stricter copy of the kit's antenna deck, at run time and outside the repository.

The kit's deck passes a net when any diode joins it, even one that only a higher metal
connects, so it misses nets that break the rule while they are built up. The copy counts a
net's metal ratio without a diode unless a diode of over 0.16 um2 sits on that same layer's
net, as sign-off's notes on closing describe. Each of the three edits must match exactly once;
a deck that has changed is an error, not a silent pass.

Usage: strict_antenna.py KIT_DECK OUT_DECK
"""
import os
import re
import sys

EDITS = [
    # The diode test no longer marks the whole net as protected.
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    # Each layer's ratio sees the diodes on its own net...
    (re.escape("{ var =>"), '{ "d" => diode, var =>'),
    # ...and counts no metal where such a diode is present.
    (re.escape("area(#{var})"), r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"strict_antenna: '{pattern}' matched {count} times in {source}, expected once")
    script_dir = os.path.dirname(os.path.abspath(source))
    text, count = re.subn(r"(?m)^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{script_dir}'", text)
    if count != 1:
        sys.exit(f"strict_antenna: script_dir set {count} times in {source}, expected once")
    with open(target, "w") as out:
        out.write(text)
    print(f"strict_antenna: wrote {target} from {source}")


if __name__ == "__main__":
    main()
