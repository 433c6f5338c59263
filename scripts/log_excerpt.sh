#!/usr/bin/env bash
# Excerpt of a 'make signoff' log for runs/: start and end, each step, the
# verdict of each signoff check and of each run, and the own checks' verdicts
# and main figures. Hop, chain and per-tile lines are left out.
#
# usage: scripts/log_excerpt.sh LOG TITLE > runs/NAME.txt
set -euo pipefail
log=$1
title=$2
[ -f "$log" ] || { echo "log_excerpt: no log $log" >&2; exit 1; }
echo "# $title"
echo "# Lines of the log selected by scripts/log_excerpt.sh (generated; the pattern is in the script)"
grep -E \
  -e '^(start |signoff: |SIGNOFF |make signoff rc=)' \
  -e '^(PASS|FAIL|N/A) ' \
  -e '^own-[a-z-]+: (PASS|FAIL|passed)' \
  -e '^own-[a-z-]+: .*(worst slack|array: |idle to full|window (load|idle)|SLVT |utilization [0-9]|hold buffers \(|scan flops, |flops on the chains|samples, )' \
  -e '^own-targets: (channel u_tile|no signal wire)' \
  -e '^own-bad: (.* failed as expected|FAIL|every)' \
  -e '^(stage [a-z_]+: |handoff: every|check: FAIL|check: [0-9]+ failed)' \
  "$log" | grep -v -E ' hop |^own-skew: (slow|fast) u_tile' || { echo "log_excerpt: nothing selected in $log" >&2; exit 1; }
