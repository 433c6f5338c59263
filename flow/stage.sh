#!/usr/bin/env bash
# Rerun a flow stage when its inputs change
#
# usage: stage.sh BUILD STAGE OUTPUT COMMAND -- INPUT...
# The stage is skipped when OUTPUT exists and the hash of COMMAND and of the
# content of every INPUT equals the one kept in BUILD/stamps/STAGE.sha.
set -euo pipefail

build=$1
stage=$2
output=$3
command=$4
shift 4
if [ "${1:-}" = "--" ]; then
  shift
fi

# hash command and input content
mkdir -p "$build/stamps"
hash_file=$build/stamps/$stage.sha
digest=$(
  {
    printf '%s\n' "$command"
    for input in "$@"; do
      if [ ! -f "$input" ]; then
        echo "stage $stage: missing input $input" >&2
        exit 1
      fi
      printf '%s %s\n' "$(basename "$input")" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

# skip an unchanged stage
if [ -f "$output" ] && [ -f "$hash_file" ] && [ "$(cat "$hash_file")" = "$digest" ]; then
  echo "stage $stage: inputs unchanged, kept $(basename "$output")"
  exit 0
fi

# A stage's command runs its own steps in order. Under a parallel make
# (make signoff), the jobserver in MAKEFLAGS would reach the flow's make and
# start the steps of one stage side by side, each before its input exists.
if [ -n "${MAKEFLAGS:-}" ]; then
  MAKEFLAGS=$(printf ' %s' "$MAKEFLAGS" | sed -E 's/ --jobserver-(auth|fds)=[^ ]*//g; s/ -j[0-9]*//g')
  export MAKEFLAGS
fi

# run it, and keep the hash only on success
echo "stage $stage: running"
rm -f "$hash_file"
start=$(date +%s)
bash -c "$command"
if [ ! -f "$output" ]; then
  echo "stage $stage: no $output" >&2
  exit 1
fi
echo "$digest" > "$hash_file"
elapsed=$(( $(date +%s) - start ))
echo "$stage $elapsed" >> "$build/stamps/elapsed.txt"
echo "stage $stage: done in $((elapsed / 60)) min $((elapsed % 60)) s"
