#!/usr/bin/env bash
# ======================================================================
# run_order_cases.sh    Small abstracts through the pin order comparison
# ======================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$(realpath -m "${1:-$ROOT/build/pins_order_case}")
PYTHON=${PYTHON:-python3}
REFERENCE=$OUT/reference.lef
errors=0

mkdir -p "$OUT"
rm -f "$OUT"/*.lef "$OUT"/*.log

# ----------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------

"$PYTHON" "$ROOT/tests/cases/pins/make_order_cases.py" --out "$OUT" || exit 1
sed '/^  SIZE /d' "$REFERENCE" > "$OUT/no_size.lef"

for lef in scaled swapped layer edge no_size; do
  if cmp -s "$REFERENCE" "$OUT/$lef.lef"; then
    echo "pins: $lef.lef is not spoiled"
    exit 1
  fi
done

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

# expect NAME CANDIDATE STATUS DIFFERENCES TEXT... [-- OPTION...]: the
# comparison with the reference must exit with STATUS, list DIFFERENCES
# differences and print every TEXT.
expect() {
  local name=$1 lef=$2 status=$3 count=$4
  shift 4
  local texts=() options=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    texts+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift
  options=("$@")
  "$PYTHON" "$ROOT/scripts/compare_pins.py" "${options[@]}" "$REFERENCE" "$lef" \
    > "$OUT/$name.log" 2>&1
  local got=$?
  local listed
  listed=$(grep -c '^FAIL ' "$OUT/$name.log")
  if [ "$got" -ne "$status" ]; then
    echo "pins: $name exited $got, expected $status"
    errors=$((errors + 1))
    return
  fi
  if [ "$listed" -ne "$count" ]; then
    echo "pins: $name listed $listed differences, expected $count"
    errors=$((errors + 1))
    return
  fi
  for text in "${texts[@]}"; do
    if ! grep -qxF -- "$text" "$OUT/$name.log"; then
      echo "pins: $name lacks '$text'"
      errors=$((errors + 1))
      return
    fi
  done
  echo "pins: $name as expected (exit $got)"
}

expect same "$REFERENCE" 0 0 \
  "FIGURE signal_pins_compared 16" \
  "compare_pins: PASS" \
  -- --order

# Every pin moved and the outline shrunk, with the order kept
expect scaled "$OUT/scaled.lef" 0 0 \
  "FIGURE west_pins_compared 4" \
  "FIGURE east_pins_compared 4" \
  "FIGURE south_pins_compared 4" \
  "FIGURE north_pins_compared 4" \
  "FIGURE signal_pins_compared 16" \
  "compare_pins: PASS" \
  -- --order

expect scaled_shapes "$OUT/scaled.lef" 1 33 \
  "FAIL   SIZE 20 BY 12 in the reference, 16 BY 10 in the candidate" \
  "FAIL   pin apb_pclk: RECT M5 2.484 11.916 2.508 12 only in the reference"

expect swapped "$OUT/swapped.lef" 1 2 \
  "FAIL   pin s_pil_tdata[1]: rank 2 of 4 on the south edge in the reference, 3 in the candidate" \
  "FAIL   pin s_pil_tdata[2]: rank 3 of 4 on the south edge in the reference, 2 in the candidate" \
  "compare_pins: FAIL, 2 differences" \
  -- --order

expect layer "$OUT/layer.lef" 1 1 \
  "FAIL   pin mesh_in_data[1]: layers M6 in the reference, M4 in the candidate" \
  -- --order

expect edge "$OUT/edge.lef" 1 1 \
  "FAIL   pin apb_pclk: north edge in the reference, west edge in the candidate" \
  "FIGURE north_pins_compared 3" \
  -- --order

expect other_macro "$ROOT/tests/cases/abstract/abstract_case.lef" 1 10 \
  "FAIL   macro order_case in the reference, abstract_case in the candidate" \
  "       9 more differences not listed" \
  "compare_pins: FAIL, 19 differences" \
  -- --order

expect no_size "$OUT/no_size.lef" 2 0 \
  "compare_pins: FAIL, input unreadable" \
  -- --order

if [ "$errors" -ne 0 ]; then
  echo "pins: $errors cases not as expected"
  exit 1
fi
echo "pins: the kept order passed and every spoiled order was refused"
