#!/usr/bin/env bash
# ======================================================================
# run_spares.sh    Spare and tie cells through the hold buffer count
# ======================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
if [ $# -lt 2 ]; then
  echo "usage: run_spares.sh OUT_DIR LEF..."
  exit 2
fi
OUT=$(realpath -m "$1")
shift
LEFS=()
for lef in "$@"; do
  LEFS+=(--lef "$lef")
done
CASES=$ROOT/tests/cases/hold
PYTHON=${PYTHON:-python3}
errors=0

mkdir -p "$OUT"
rm -f "$OUT"/*.log "$OUT"/*.txt

hold() {
  "$PYTHON" "$ROOT/scripts/check_hold.py" "$CASES/spare.def" "${LEFS[@]}" "$@"
}

# ----------------------------------------------------------------------
# Spare case
# ----------------------------------------------------------------------

# The used spare delay cell drives the output port and counts as its hold
# cell. The unused delay cell, the clocked spare flop on the tie net and
# the tie cell count nowhere.
if ! hold --max 4 --max-share 60 --spares "$CASES/spares.txt" > "$OUT/spare.log" 2>&1; then
  echo "hold: the spare case failed"
  errors=$((errors + 1))
fi
grep '^FIGURE' "$OUT/spare.log" | grep -v _area_ | grep -v _pct > "$OUT/spare.txt"
if ! diff "$CASES/spare_expected.txt" "$OUT/spare.txt"; then
  echo "hold: the spare case gave other figures"
  errors=$((errors + 1))
fi

if hold --max 3 --max-share 60 --spares "$CASES/spares.txt" > "$OUT/spare_counted.log" 2>&1; then
  echo "hold: the used spare delay cell was not counted against --max 3"
  errors=$((errors + 1))
fi

# Without the list the spares are standard cells and no spare is a hold cell
if ! hold --max 3 --max-share 60 > "$OUT/no_list.log" 2>&1 \
   || ! grep -qxF 'FIGURE standard_cells 12' "$OUT/no_list.log" \
   || ! grep -qxF 'FIGURE hold_buffers 3' "$OUT/no_list.log"; then
  echo "hold: the spare case without the list did not count as before"
  errors=$((errors + 1))
fi

# ----------------------------------------------------------------------
# Unreadable lists
# ----------------------------------------------------------------------

for list in bad_spares.txt absent_spares.txt; do
  if hold --max 4 --max-share 60 --spares "$CASES/$list" > "$OUT/$list.log" 2>&1; then
    echo "hold: $list was accepted"
    errors=$((errors + 1))
  elif ! grep -q '^check_hold: .*spares list' "$OUT/$list.log"; then
    echo "hold: $list was refused without naming the list"
    errors=$((errors + 1))
  fi
done

if [ "$errors" -ne 0 ]; then
  echo "hold: $errors spare cases not as expected"
  exit 1
fi
echo "hold: the used spare delay cell was counted and every unreadable list was refused"
