#!/bin/bash
# the top bench on RTL as simulation_run runs it, on one thread so that three
# runs can go side by side
# $1 file list, $2 bench top, $3 log, then the run's plusargs
set -o pipefail
files=$1
top=$2
log=$3
shift 3
"${POPPY:-poppy}" sim --threads 1 --build-threads 1 -f "$files" --top "$top" --seed 1 "$@" > "$log" 2>&1
