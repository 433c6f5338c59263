#!/usr/bin/env bash
# Flat sta runs over the top and its tiles
set -u -o pipefail

check=${1:-}
tag=own-flat-timing
[ "$check" = skew ] && tag=own-skew
say() { echo "$tag: $*"; }
die() { echo "$tag: FAIL $*"; exit 1; }

DPD_ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TIMEOUT=${OWN_TIMEOUT:-3600}

[ $# -eq 6 ] || die "usage: flat.sh skew|timing OUT_DIR TOP TILE TOP_SPEF_DIR TILE_SPEF_DIR"
case $check in skew|timing) ;; *) die "first argument must be skew or timing" ;; esac
out=$2
top=$3
tile=$4
top_spef_dir=$5
tile_spef_dir=$6
mkdir -p "$out" || die "cannot make $out"
for input in "$top" "$tile"; do
  [ -f "$input" ] || die "missing $input, which does not exist before its stage has run"
done
[ -n "${OWN_SLOW_LIBS:-}" ] && [ -n "${OWN_FAST_LIBS:-}" ] || die "OWN_SLOW_LIBS and OWN_FAST_LIBS must be set"

# Netlist and parasitics of each level. A database gives its netlist and
# parasitics estimated from placement; a netlist needs its extracted SPEF.
prepare() {
  local level=$1 input=$2 spef_dir=$3 corner
  case $input in
    *.odb)
      [ "$check" = skew ] || die "flat timing needs the final netlist and SPEF, not $input"
      say "$level: netlist and estimated parasitics from $input"
      cat > "$out/$level.tcl" <<TCL
read_db $input
foreach lib {$OWN_SLOW_LIBS} { read_liberty \$lib }
source $FLOW_HOME/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $out/${level}_estimated.spef
write_verilog $out/$level.v
TCL
      timeout "$TIMEOUT" openroad -no_init -no_splash -threads 4 -exit "$out/$level.tcl" > "$out/$level.log" 2>&1 \
        || die "openroad could not prepare $level (see $out/$level.log)"
      for corner in slow fast; do
        cp "$out/${level}_estimated.spef" "$out/${level}_$corner.spef"
      done
      ;;
    *.v)
      cp "$input" "$out/$level.v"
      # signoff names its extractions by corner (SS, FF); the bad cases use
      # slow and fast
      for corner in slow fast; do
        local spef=$spef_dir/$corner.spef
        [ $corner = slow ] && [ -f "$spef_dir/SS.spef" ] && spef=$spef_dir/SS.spef
        [ $corner = fast ] && [ -f "$spef_dir/FF.spef" ] && spef=$spef_dir/FF.spef
        [ -f "$spef" ] || die "missing $spef, which does not exist before extraction"
        say "$level: $corner corner parasitics from $spef"
        ln -sf "$(cd "$(dirname "$spef")" && pwd)/$(basename "$spef")" "$out/${level}_$corner.spef"
      done
      ;;
    *) die "$input is neither a database nor a netlist" ;;
  esac

  # A tree built by CTS leaves its buffers named clkbuf_
  if ! grep -q -E '^\s*\S+\s+\\?clkbuf_' "$out/$level.v"; then
    die "no clock tree in the $level ($input has no clkbuf_ instance), so clock arrival cannot be judged yet"
  fi
}
prepare top "$top" "$top_spef_dir"
prepare tile "$tile" "$tile_spef_dir"

# One sta session for each corner, and for timing each mode
status=0
for corner in slow fast; do
  libs=OWN_${corner^^}_LIBS
  modes=func
  [ "$check" = timing ] && modes="func shift"
  for mode in $modes; do
    say "$corner corner, $mode mode"
    OWN_LIBS="${!libs}" OWN_TOP_NETLIST=$out/top.v OWN_TILE_NETLIST=$out/tile.v \
    OWN_TOP_SPEF=$out/top_$corner.spef OWN_TILE_SPEF=$out/tile_$corner.spef \
    OWN_SDC=$DPD_ROOT/constraints/dpd_top.$mode.sdc OWN_MODE=$mode OWN_CORNER=$corner \
      timeout "$TIMEOUT" sta -no_init -no_splash -threads 4 -exit "$DPD_ROOT/scripts/own/$( [ "$check" = skew ] && echo skew || echo flat_timing ).tcl" \
      > "$out/${corner}_$mode.log" 2>&1
    result=$?
    grep "^$tag:" "$out/${corner}_$mode.log"
    if [ $result -eq 124 ]; then
      say "FAIL $corner $mode timed out after $TIMEOUT s"
      status=1
    elif [ $result -ne 0 ] || ! grep -q "^$tag: $corner .*passed$" "$out/${corner}_$mode.log"; then
      grep -q "^$tag: FAIL" "$out/${corner}_$mode.log" || say "FAIL sta exited with $result (see $out/${corner}_$mode.log)"
      status=1
    fi
  done
done
[ $status -eq 0 ] || die "$check"
say "passed"
