#!/bin/bash
# tools/loss/simulate.sh LANES LOG FILES...
# The upstream loss count bench (tests/bench/loss_count_tb.sv) built at a lane count, in the simulator.
# Passes only when the simulator ends without error and the bench's last verdict is LOSS PASS.
set -uo pipefail
lanes=$1
log=$2
shift 2
timeout "${LOSS_TIMEOUT:-900}" poppy sim "$@" tests/bench/loss_count_tb.sv --top loss_count_tb --seed 1 \
  "+define+MUD_LANES=$lanes" > "$log" 2>&1
status=$?
grep -E "^(LANES|lag|slot|note|mismatch|FAIL|LOSS)" "$log" | tail -n 30
[ $status -eq 0 ] && grep -qx "LOSS PASS" "$log"
