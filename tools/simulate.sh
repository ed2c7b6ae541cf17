#!/bin/bash
# usage: tools/simulate.sh WORK_DIR TOPS FILELIST [PLUSARGS...], with TOPS one top or several in quotes
# Kit cells run without their specify blocks, so netlists simulate with zero delays.
set -eo pipefail

work=$1
tops=()
for top in $2; do
    tops+=(--top "$top")
done
files=$3
shift 3
threads=${SIM_THREADS:-2}

mkdir -p "$work"
exec poppy sim -f "$files" "${tops[@]}" -nospecify --threads "$threads" --build-threads "$threads" \
    --cache "$work/cache" "$@"
