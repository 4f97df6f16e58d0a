#!/bin/bash
# a gate-level bench in poppy, four-state from X, without the cells' timing
# $1 file list, $2 bench top, $3 log
set -o pipefail
"${POPPY:-poppy}" sim -nospecify --threads 2 --build-threads 2 -f "$1" --top "$2" --seed 1 > "$3" 2>&1
