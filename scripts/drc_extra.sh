#!/bin/bash
# The kit's extra DRC rules, through the sign-off command's drc check alone, and the strict
# antenna deck, on the final GDS of each named revision, all side by side on pinned cores.
# Usage: drc_extra.sh CONFIG OUT RESULTS REVISION:DRC_CPUS:ANTENNA_CPU ...
# CONFIG is the sign-off configuration with the extra rules; RESULTS holds a folder for each
# revision with its 6_final.gds. The summary fails on any marker, a run that failed, or a
# report that is missing or unread.
set -u
config=$1
out=$(realpath -m "$2")
results=$3
shift 3
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

rm -rf "$out"
mkdir -p "$out"
python3 scripts/strict_antenna.py "$deck" "$out/strict_antenna.drc" || exit 1

pids=()
revisions=()
for job in "$@"; do
    IFS=: read -r revision drc_cpus antenna_cpu <<< "$job"
    # The antenna deck opens its report relative to the GDS's folder, so both paths are absolute.
    gds=$(realpath "$results/$revision/6_final.gds") || exit 1
    dir=$out/$revision
    mkdir -p "$dir"
    sha256sum "$gds" > "$dir/gds.sha256" || exit 1
    taskset -c "$drc_cpus" signoff run "$config" --only drc -D "layout=$results/$revision" \
        --out "$dir/signoff" > "$dir/drc.log" 2>&1 &
    pids+=($!)
    (
        start=$(date +%s)
        taskset -c "$antenna_cpu" klayout -b -r "$out/strict_antenna.drc" -rd "input=$gds" \
            -rd topcell=titlis_lac -rd "report=$dir/antenna.lyrdb" > "$dir/antenna.log" 2>&1
        status=$?
        echo "$(( $(date +%s) - start )) s" > "$dir/antenna.seconds"
        exit $status
    ) &
    pids+=($!)
    revisions+=("$revision=$dir:$gds")
done

failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
for revision in "${revisions[@]}"; do
    dir=${revision#*=}
    dir=${dir%%:*}
    tail -n 3 "$dir/drc.log"
done
python3 scripts/drc_extra_summary.py "${revisions[@]}" | tee "$out/summary.txt"
test "${PIPESTATUS[0]}" -eq 0 || failed=1
exit $failed
