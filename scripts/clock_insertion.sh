#!/usr/bin/env bash
# Clock insertion delay of the routed top at SS, TT and FF, one sta session
# a corner, in func
#
# usage: clock_insertion.sh SIGNOFF_DIR SDC VIEWS_DIR
#   SIGNOFF_DIR  a sign-off run of the top (layout/final.v, parasitics/*.spef)
#   SDC          the top's func constraints that the run used
#   VIEWS_DIR    the tile's timing views that the top was built with
set -u -o pipefail
die() { echo "clock-insertion: FAIL $*"; exit 1; }
[ $# -eq 3 ] || die "usage: clock_insertion.sh SIGNOFF_DIR SDC VIEWS_DIR"
run=$1 sdc=$2 views=$3
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
for file in "$run/layout/final.v" "$sdc"; do
  [ -f "$file" ] || die "missing $file"
done
status=0
for corner in SS TT FF; do
  case $corner in SS) view=slow ;; TT) view=typical ;; FF) view=fast ;; esac
  libs="$(ls "$kit"/asap7sc7p5t_*_LVT_${corner}_nldm_2*) $kit/fakeram_256x64.lib $kit/fakeram7_64x256.lib $views/dpd_tile_$view.lib"
  for file in $libs "$run/parasitics/$corner.spef"; do
    [ -f "$file" ] || die "missing $file"
  done
  log=$(mktemp)
  CI_LIBS="$libs" CI_NETLIST=$run/layout/final.v CI_SPEF=$run/parasitics/$corner.spef CI_SDC=$sdc CI_CORNER=$corner \
    sta -no_init -no_splash -exit "$(dirname "$0")/clock_insertion.tcl" > "$log" 2>&1
  result=$?
  grep "^clock-insertion:" "$log"
  if [ $result -ne 0 ] || grep -q "^clock-insertion: FAIL" "$log" || [ "$(grep -c "^clock-insertion: $corner" "$log")" -ne 5 ]; then
    echo "clock-insertion: FAIL $corner (sta exited with $result)"
    tail -3 "$log"
    status=1
  fi
  rm -f "$log"
done
exit $status
