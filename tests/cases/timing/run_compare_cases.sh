#!/bin/bash
# ======================================================================
# run_compare_cases.sh    Good and spoiled cases of the timing comparison
# ======================================================================

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-/tmp/compare_cases}
cases=$here/compare
mkdir -p "$out"
failures=0

run() {
  local name=$1 expected=$2 message=$3
  shift 3
  python3 "$root/scripts/compare_timing.py" --mode func --label "$name" \
    --rules "$here/untimed.txt" "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne "$expected" ] || ! grep -q -- "$message" "$out/$name.log"; then
    echo "case $name: exit $status, expected $expected with '$message'"
    cat "$out/$name.log"
    failures=$((failures + 1))
  else
    echo "case $name: exit $status as expected"
  fi
}

# Good pair
run good 0 "0 faults" --flat "$cases/flat.csv" --model "$cases/model.csv"

# One hold arc 10 ps optimistic, one setup arc 10 ps pessimistic
sed 's/^s_pil_tdata\[1\],input,345.20,40.62$/s_pil_tdata[1],input,345.20,50.62/' \
  "$cases/model.csv" > "$out/optimistic.csv"
run optimistic 1 "s_pil_tdata\[1\] hold: .* optimistic by 9.37 ps" \
  --flat "$cases/flat.csv" --model "$out/optimistic.csv"
sed 's/^m_idx_tdata\[11\],output,522.60,31.30$/m_idx_tdata[11],output,512.60,31.30/' \
  "$cases/model.csv" > "$out/pessimistic.csv"
run pessimistic 1 "m_idx_tdata\[11\] setup: .* pessimistic by 10.50 ps" \
  --flat "$cases/flat.csv" --model "$out/pessimistic.csv"

# A pin missing from one session
grep -v '^mesh_in_data\[7\],' "$cases/model.csv" > "$out/missing.csv"
run missing 2 "hold different pins, first mesh_in_data\[7\]" \
  --flat "$cases/flat.csv" --model "$out/missing.csv"

# A figure on one side only, and a pin without timing that no rule names
sed 's/^apb_prdata\[5\],output,4652.40,44.00$/apb_prdata[5],output,4652.40,none/' \
  "$cases/model.csv" > "$out/one_side.csv"
run one_side 1 "apb_prdata\[5\] hold: a figure in the flat session only" \
  --flat "$cases/flat.csv" --model "$out/one_side.csv"
sed 's/^apb_prdata\[5\],output,4656.20,44.70$/apb_prdata[5],output,4656.20,none/' \
  "$cases/flat.csv" > "$out/unruled_flat.csv"
run unruled 1 "apb_prdata\[5\] hold: no figure on either side, and no rule" \
  --flat "$out/unruled_flat.csv" --model "$out/one_side.csv"

# A ruled pin with a figure, and a line that cannot be read
sed 's/^scan_en,input,none,none$/scan_en,input,12.00,none/' "$cases/flat.csv" > "$out/ruled_flat.csv"
sed 's/^scan_en,input,none,none$/scan_en,input,12.00,none/' "$cases/model.csv" > "$out/ruled_model.csv"
run ruled 1 "scan_en setup: has a figure but a rule names it" \
  --flat "$out/ruled_flat.csv" --model "$out/ruled_model.csv"
sed 's/^mesh_in_data\[7\],input,241.30,34.10$/mesh_in_data[7],input,241.30/' \
  "$cases/model.csv" > "$out/unread.csv"
run unread 2 "line 8 cannot be read" --flat "$cases/flat.csv" --model "$out/unread.csv"
run no_file 2 "cannot read" --flat "$cases/flat.csv" --model "$out/absent.csv"

# The tile-number build's rules leave no tied pin untimed.
run tile_number 1 "m_idx_tdata\[31\] setup: no figure on either side, and no rule" \
  --flat "$cases/flat.csv" --model "$cases/model.csv" --rules "$here/untimed_tile_number.txt"

if [ "$failures" -ne 0 ]; then
  echo "run_compare_cases: $failures cases gave the wrong result"
  exit 1
fi
echo "run_compare_cases: every case as expected"
