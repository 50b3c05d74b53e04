#!/usr/bin/env bash
# ======================================================================
# run_cases.sh    Good and spoiled abstracts through the abstract check
# ======================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$(realpath -m "${1:-$ROOT/build/abstract_case}")
CASES=$ROOT/tests/cases/abstract
PYTHON=${PYTHON:-python3}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TECH=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt
LEF=$CASES/abstract_case.lef
errors=0

mkdir -p "$OUT"
rm -f "$OUT"/*.gds "$OUT"/*.lef "$OUT"/*.log

# ----------------------------------------------------------------------
# Layouts and abstracts
# ----------------------------------------------------------------------

"$PYTHON" "$CASES/make_gds.py" --out "$OUT/good.gds" || exit 1
"$PYTHON" "$CASES/make_gds.py" --out "$OUT/renamed.gds" --rename s_pillar_tvalid s_pillar_tready || exit 1
"$PYTHON" "$CASES/make_gds.py" --out "$OUT/wide.gds" --die 24.5 15 || exit 1

# One pin moved 0.1 um along the north edge
sed 's/RECT  4.416 14.93 4.448 15 ;/RECT  4.516 14.93 4.548 15 ;/' "$LEF" > "$OUT/moved.lef"

# A RECT with three coordinates inside the VDD port
sed 's/RECT  14 1 15.2 14 ;/RECT  14 1 15.2 ;/' "$LEF" > "$OUT/unparsed.lef"

# One VSS strap left out of the abstract
sed '/RECT  2 11.8 22 11.88 ;/d' "$LEF" > "$OUT/strap.lef"

# A VSS strap drawn over a VDD strap
sed 's/RECT  2 5.8 22 5.88 ;/RECT  2 2.8 22 2.88 ;/' "$LEF" > "$OUT/net.lef"

for lef in moved unparsed strap net; do
  if cmp -s "$LEF" "$OUT/$lef.lef"; then
    echo "abstract: $lef.lef is not spoiled"
    exit 1
  fi
done

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

# expect NAME LEF GDS STATUS FAILS TEXT...: the check must exit with
# STATUS, print FAILS mismatches and every TEXT.
expect() {
  local name=$1 lef=$2 gds=$3 status=$4 fails=$5
  shift 5
  "$PYTHON" "$ROOT/scripts/check_abstract.py" --lef "$lef" --gds "$gds" \
    --cell abstract_case --tech "$TECH" > "$OUT/$name.log" 2>&1
  local got=$?
  local count
  count=$(grep -c '^FAIL ' "$OUT/$name.log")
  if [ "$got" -ne "$status" ]; then
    echo "abstract: $name exited $got, expected $status"
    errors=$((errors + 1))
    return
  fi
  if [ "$count" -ne "$fails" ]; then
    echo "abstract: $name gave $count mismatches, expected $fails"
    errors=$((errors + 1))
    return
  fi
  for text in "$@"; do
    if ! grep -qF -- "$text" "$OUT/$name.log"; then
      echo "abstract: $name lacks '$text'"
      errors=$((errors + 1))
      return
    fi
  done
  echo "abstract: $name as expected (exit $got)"
}

expect good "$LEF" "$OUT/good.gds" 0 0 \
  "check_abstract: PASS" \
  "M8: supply pins VDD, VSS checked on the drawing layer 80/0, by the net property"

expect moved "$OUT/moved.lef" "$OUT/good.gds" 1 2 \
  "FAIL   pin apb_paddr[0] M7 RECT 4.516 14.93 4.548 15: no shape on 70/251 holds it; the GDS has apb_paddr[0] at (4.416 14.93 4.448 15)" \
  "FAIL   shape on 70/251 (4.416 14.93 4.448 15) of apb_paddr[0] matches no LEF RECT"

expect renamed "$LEF" "$OUT/renamed.gds" 1 2 \
  "FAIL   pin s_pillar_tvalid M5: no label s_pillar_tvalid on 50/2" \
  "FAIL   label s_pillar_tready on 50/2 at (6.024 0.042) names no LEF pin"

expect outline "$LEF" "$OUT/wide.gds" 1 1 \
  "FAIL   outline: LEF (0 0 24 15), GDS 235/0 (DIEAREA) (0 0 24.5 15)"

expect unparsed "$OUT/unparsed.lef" "$OUT/good.gds" 2 0 \
  "ERROR  LEF line 65: cannot parse 'RECT  14 1 15.2 ;'" \
  "check_abstract: FAIL, input unreadable"

expect strap "$OUT/strap.lef" "$OUT/good.gds" 1 2 \
  "FAIL   VSS shape on 80/0 (2 11.8 22 11.88) matches no LEF RECT" \
  "FAIL   count M8: LEF 4 RECTs, GDS 5 shapes on 80/0"

expect net "$OUT/net.lef" "$OUT/good.gds" 1 2 \
  "FAIL   pin VSS M8 RECT 2 2.8 22 2.88: the shape on 80/0 that holds it belongs to VDD" \
  "FAIL   VSS shape on 80/0 (2 5.8 22 5.88) matches no LEF RECT"

expect no_gds "$LEF" "$OUT/missing.gds" 2 0 \
  "ERROR  no GDS file"

if [ "$errors" -ne 0 ]; then
  echo "abstract: $errors cases not as expected"
  exit 1
fi
echo "abstract: the good case passed and every spoiled case was refused"
