#!/usr/bin/env bash
# Run one ECO round (eco.tcl) with the DPD_* settings in the environment,
# print its "eco:" lines and keep the full log.
#
# usage: eco.sh LOG
log=$1
openroad -no_init -no_splash -threads "${NUM_CORES:-8}" -exit "$(dirname "$0")/eco.tcl" > "$log" 2>&1
status=$?
grep "^eco:" "$log"
if [ $status -ne 0 ]; then
  tail -5 "$log"
  echo "eco: FAIL openroad exited with $status (see $log)"
fi
exit $status
