#!/bin/bash
# usage: tools/simulate.sh WORK_DIR TOP FILELIST [PLUSARGS...]
# Kit cells run without their specify blocks, so netlists simulate with zero delays.
set -eo pipefail

work=$1
top=$2
files=$3
shift 3
threads=${SIM_THREADS:-2}

mkdir -p "$work"
exec poppy sim -f "$files" --top "$top" -nospecify --threads "$threads" --build-threads "$threads" \
    --cache "$work/cache" "$@"
