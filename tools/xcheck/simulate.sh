#!/bin/bash
# tools/xcheck/simulate.sh FILE_LIST TOP LOG [PLUSARGS..]
set -uo pipefail
file_list=$1
top=$2
log=$3
shift 3

# Four states from X, with zero delays so that a netlist runs without its cells' timing
timeout "${XCHECK_TIMEOUT:-900}" poppy sim -f "$file_list" --top "$top" --seed 1 \
  --threads "${XCHECK_THREADS:-4}" -nospecify "$@" > "$log" 2>&1
