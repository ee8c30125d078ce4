#!/bin/bash
set -euo pipefail
folder=$1
top=$2
seed=$3
part=$4
shift 4
mkdir -p "$folder"

# Every register and memory of the part starts from two-state values drawn from the seed, which
# also seeds the bench. Such a run keeps to one thread, so several seeds can share the CPUs.
exec poppy sim --top "$top" --seed "$seed" --two-state=random:"$seed" --two-state-module "$part" \
    --threads 1 --build-threads 1 --cache "$folder/cache" -nospecify "$@"
