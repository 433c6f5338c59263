#!/usr/bin/env bash
# Frozen table of the ECO configuration
set -euo pipefail

[ $# -eq 1 ] || { echo "frozen_table: FAIL usage: frozen_table.sh ECO_FROZEN_EXCEPT_TOML" >&2; exit 1; }
[ -f "$1" ] || { echo "frozen_table: FAIL missing $1" >&2; exit 1; }
removed=$(grep '# removed: ' "$1" | grep -vc '# removed: fill' || true)
[ "$removed" -gt 0 ] || { echo "frozen_table: FAIL no removed cell in $1" >&2; exit 1; }

cat <<'TABLE'
# Written by flow/eco/frozen_table.sh from the ECO stage's list of the start
# cells that it removes, fill aside, since the frozen check does not count
# fill. The rebuilt check holds this copy equal to the one that make eco-final
# writes.
[frozen]
start = "build/dpd_top/results/asap7/dpd_top/base/6_final.odb"
keep = ["pins", "outline", "placement"]
reason = "gates, buffers and ties that drive nothing once the cones of release 1.1 drive their endpoints, swept by the ECO"
except = [
TABLE
grep '# removed: ' "$1" | grep -v '# removed: fill'
echo "]"
