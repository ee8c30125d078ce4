#!/usr/bin/env python3
"""Run the spare mapping's synthesis command, then change its first two-input NAND in the netlist."""

import os
import re
import subprocess
import sys

CHANGES = {
    "flip": "sg13g2_nor2_1",
    "size": "sg13g2_nand2_2",
}

change = sys.argv[1]
status = subprocess.run(sys.argv[2:]).returncode
if status != 0:
    sys.exit(status)
path = os.environ["REMAP_NETLIST"]
text = open(path).read()
changed, count = re.subn(r"^(\s*)sg13g2_nand2_1\b", r"\g<1>" + CHANGES[change], text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{path} has no sg13g2_nand2_1 to change")
open(path, "w").write(changed)
print(f"{path}: the first sg13g2_nand2_1 is now a {CHANGES[change]}")
