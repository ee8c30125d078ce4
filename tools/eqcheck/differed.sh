#!/bin/sh
# usage: differed.sh LOG [REGISTER...]
set -eu
log=$1
shift
grep 'Verdict:' "$log" || { echo "no verdict in $log"; exit 1; }

# A refused input or a crash ends on another verdict.
grep -q 'Verdict: \(NOT EQUIVALENT\|INCONCLUSIVE\)' "$log" || exit 1
if [ $# -eq 0 ]; then
    exit 0
fi

# SUSPECTS
found=1
for register in "$@"; do
    grep -F "diagnosis: suspect: $register (" "$log" && found=0
done
exit $found
