#!/usr/bin/env bash
# ======================================================================
# run_cases.sh    Good and spoiled abstracts through the pin comparison
# ======================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$(realpath -m "${1:-$ROOT/build/pin_cases}")
REFERENCE=${2:-$ROOT/build/psd_top_recovery/handoff/psd_top.lef}
CANDIDATE=${3:-$ROOT/build/psd_top_eco/handoff/psd_top.lef}
PYTHON=${PYTHON:-python3}
errors=0

for lef in "$REFERENCE" "$CANDIDATE"; do
  if [ ! -f "$lef" ]; then
    echo "pins: no abstract $lef"
    exit 1
  fi
done
mkdir -p "$OUT"
rm -f "$OUT"/*.lef "$OUT"/*.log

# ----------------------------------------------------------------------
# Spoiled copies of the candidate
# ----------------------------------------------------------------------

# apb_paddr[0] moved 0.2 um along the north edge
sed '/^  PIN apb_paddr\[0\]$/,/^  END apb_paddr\[0\]$/s/RECT  4.416 148.7 4.448 148.77 ;/RECT  4.616 148.7 4.648 148.77 ;/' \
  "$CANDIDATE" > "$OUT/moved.lef"

# mesh_in_data[3] left out
sed '/^  PIN mesh_in_data\[3\]$/,/^  END mesh_in_data\[3\]$/d' "$CANDIDATE" > "$OUT/missing.lef"

# A second RECT on s_pil_tvalid, one track to the east
sed '/^  PIN s_pil_tvalid$/,/^  END s_pil_tvalid$/s/^\(        RECT  126.4 0 126.432 0.07 ;\)$/\1\n        RECT  126.48 0 126.512 0.07 ;/' \
  "$CANDIDATE" > "$OUT/extra.lef"

# m_bev_tready turned into an output
sed '/^  PIN m_bev_tready$/,/^  END m_bev_tready$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/' \
  "$CANDIDATE" > "$OUT/direction.lef"

# A RECT with three coordinates
sed '/^  PIN s_pil_tvalid$/,/^  END s_pil_tvalid$/s/RECT  126.4 0 126.432 0.07 ;/RECT  126.4 0 126.432 ;/' \
  "$CANDIDATE" > "$OUT/unparsed.lef"

# Supply pins on M9 alone, so that only --supply sees a difference
sed '/^  PIN VDD$/,/^  END VSS$/{/LAYER M8 ;/,/LAYER M9 ;/{/LAYER M8 ;/d;/RECT/d}}' \
  "$CANDIDATE" > "$OUT/m9_supply.lef"

# VSS left out, which the pin sets show without --supply
sed '/^  PIN VSS$/,/^  END VSS$/d' "$CANDIDATE" > "$OUT/no_vss.lef"

# apb_paddr[0] and apb_paddr[2] trade places on the north edge, both on M7
sed -e '/^  PIN apb_paddr\[0\]$/,/^  END apb_paddr\[0\]$/s/RECT  4.416 148.7 4.448 148.77 ;/RECT  5.248 148.7 5.28 148.77 ;/' \
    -e '/^  PIN apb_paddr\[2\]$/,/^  END apb_paddr\[2\]$/s/RECT  5.248 148.7 5.28 148.77 ;/RECT  4.416 148.7 4.448 148.77 ;/' \
  "$CANDIDATE" > "$OUT/swapped.lef"

for lef in moved missing extra direction unparsed m9_supply no_vss swapped; do
  if cmp -s "$CANDIDATE" "$OUT/$lef.lef"; then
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

signal=$(grep -c '^    USE SIGNAL ;$' "$REFERENCE")

expect good "$CANDIDATE" 0 0 \
  "FIGURE signal_pins_compared $signal" \
  "FIGURE signal_rects_compared $signal" \
  "compare_pins: PASS"

expect moved "$OUT/moved.lef" 1 2 \
  "FAIL   pin apb_paddr[0]: RECT M7 4.416 148.7 4.448 148.77 only in the reference" \
  "FAIL   pin apb_paddr[0]: RECT M7 4.616 148.7 4.648 148.77 only in the candidate"

expect missing "$OUT/missing.lef" 1 1 \
  "FAIL   pin mesh_in_data[3]: in the reference, missing from the candidate" \
  "FIGURE signal_pins_compared $((signal - 1))"

expect extra "$OUT/extra.lef" 1 1 \
  "FAIL   pin s_pil_tvalid: RECT M7 126.48 0 126.512 0.07 only in the candidate"

expect direction "$OUT/direction.lef" 1 1 \
  "FAIL   pin m_bev_tready: direction INPUT in the reference, OUTPUT in the candidate"

expect unparsed "$OUT/unparsed.lef" 2 0 \
  "compare_pins: FAIL, input unreadable"

expect no_lef "$OUT/absent.lef" 2 0 \
  "compare_pins: FAIL, input unreadable"

expect supply_listed "$OUT/m9_supply.lef" 0 0 \
  "compare_pins: PASS"

expect supply_compared "$OUT/m9_supply.lef" 1 \
  "$(( $(grep -c RECT "$CANDIDATE") - $(grep -c RECT "$OUT/m9_supply.lef") + 2 ))" \
  "FAIL   pin VDD: layers M8 M9 in the reference, M9 in the candidate" \
  "FAIL   pin VSS: layers M8 M9 in the reference, M9 in the candidate" \
  -- --supply

expect supply_missing "$OUT/no_vss.lef" 1 1 \
  "FAIL   pin VSS: in the reference, missing from the candidate"

# Order along the edges: a small move keeps the order, a swap does not
expect order "$CANDIDATE" 0 0 \
  "FIGURE signal_pins_compared $signal" \
  "compare_pins: PASS" \
  -- --order

expect moved_order "$OUT/moved.lef" 0 0 \
  "compare_pins: PASS" \
  -- --order

expect swapped_order "$OUT/swapped.lef" 1 2 \
  "FAIL   pin apb_paddr[0]: rank 7 of 399 on the north edge in the reference, 9 in the candidate" \
  "FAIL   pin apb_paddr[2]: rank 9 of 399 on the north edge in the reference, 7 in the candidate" \
  -- --order

if [ "$errors" -ne 0 ]; then
  echo "pins: $errors cases not as expected"
  exit 1
fi
echo "pins: the good case passed and every spoiled case was refused"
