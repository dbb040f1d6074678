#!/bin/bash
# tools/scan/simulate.sh LEVEL CHAIN_FILE LOG NETLIST_FILES...
set -uo pipefail
level=$1
chains=$2
log=$3
shift 3
defines=()
if [ "$level" = mud_top ]; then
  defines=(+define+SCAN_TOP)
fi

# Four states from X with zero delays. The cell models' flops update after the whole clock tree has
# switched, so no flop sees its neighbour's new value.
timeout "${SCAN_TIMEOUT:-3600}" poppy sim "$@" tb/scan_shift_tb.sv --top scan_shift_tb --seed 1 \
  --threads "${SCAN_THREADS:-4}" -nospecify "${defines[@]}" "+chains=$chains" > "$log" 2>&1
status=$?
grep -E "^chain |SCAN|rror" "$log" | tail -n 40
[ $status -eq 0 ] && grep -qx "SCAN PASS" "$log"
