#!/usr/bin/env bash
# ======================================================================
# run_cases.sh    Spoiled layouts and plans through the compact check
# ======================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$(realpath -m "${1:-$ROOT/build/floorplan_cases}")
RELEASED_DEF=${2:-}
RELEASED_NETLIST=${3:-}
CASES=$ROOT/tests/cases/floorplan
PLAN=$ROOT/flow/compact_plan.tcl
PYTHON=${PYTHON:-python3}
errors=0

mkdir -p "$OUT/flow"
rm -f "$OUT"/*.log "$OUT"/*.tcl "$OUT"/flow/*.tcl

# ----------------------------------------------------------------------
# Spoiled plan and flow scripts
# ----------------------------------------------------------------------

# center_column left out of the plan
sed '/^set compact_plan(center_column) /d' "$PLAN" > "$OUT/no_center.tcl"

# The flow's own scripts, then the compact floorplan without the plan and
# a center column typed into the macro script
for script in floorplan_compact.tcl macros_compact.tcl place.tcl grt.tcl; do
  cp "$ROOT/flow/$script" "$OUT/flow/$script"
done
sed -i '/^source .*compact_plan\.tcl$/d' "$OUT/flow/floorplan_compact.tcl"
sed -i 's/^set center_column .*/set center_column 18.0/' "$OUT/flow/macros_compact.tcl"

for pair in "$PLAN:$OUT/no_center.tcl" "$ROOT/flow/floorplan_compact.tcl:$OUT/flow/floorplan_compact.tcl" \
            "$ROOT/flow/macros_compact.tcl:$OUT/flow/macros_compact.tcl"; do
  if cmp -s "${pair%%:*}" "${pair#*:}"; then
    echo "floorplan: ${pair#*:} is not spoiled"
    exit 1
  fi
done

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

# expect NAME STATUS TEXT... -- OPTION...: the check must exit with STATUS
# and print a line that starts with each TEXT.
expect() {
  local name=$1 status=$2
  shift 2
  local texts=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    texts+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift
  "$PYTHON" "$ROOT/scripts/check_floorplan.py" "$@" > "$OUT/$name.log" 2>&1
  local got=$?
  if [ "$got" -ne "$status" ]; then
    echo "floorplan: $name exited $got, expected $status"
    errors=$((errors + 1))
    return
  fi
  for text in "${texts[@]}"; do
    if ! grep -q "^$(printf '%s' "$text" | sed 's/[][\.*^$]/\\&/g')" "$OUT/$name.log"; then
      echo "floorplan: $name lacks '$text'"
      errors=$((errors + 1))
      return
    fi
  done
  echo "floorplan: $name as expected (exit $got, $(grep -c '^FAIL' "$OUT/$name.log") FAIL lines)"
}

expect columns 1 \
  "ok    plan $PLAN: " \
  "ok    flow: macros_compact.tcl sets center_column from \$compact_plan(center_column)" \
  "FAIL  center column 15.026 um between the bank columns" \
  "FAIL  mesh columns 5.994 um west" \
  "FAIL  keep-out at the pin edge of u_index.u_list1.u_macro to the bank edge, 6.170 um: no blockage, 1 cells inside" \
  "ok    keep-out at the pin edge of u_index.u_list0.u_macro to the bank edge, 6.170 um: blocked" \
  "FAIL  fence mesh_west 5.994 um wide" \
  -- --plan "$PLAN" --flow "$ROOT/flow" "$CASES/compact_bad.def"

expect frozen_outline 1 \
  "FAIL  die (0.000, 0.000) to (224.208, 140.130) um, 31418.27 um2, frozen outline" \
  -- --flow "$ROOT/flow" "$CASES/compact_bad.def"

expect plan_incomplete 1 \
  "FAIL  plan $OUT/no_center.tcl has no center_column" \
  -- --plan "$OUT/no_center.tcl" --flow "$ROOT/flow" "$CASES/compact_bad.def"

expect plan_absent 1 \
  "FAIL  cannot read the inputs" \
  -- --plan "$OUT/absent.tcl" --flow "$ROOT/flow" "$CASES/compact_bad.def"

expect flow_settings 1 \
  "FAIL  flow: floorplan_compact.tcl sources compact_plan.tcl" \
  "ok    flow: floorplan_compact.tcl sources macros_compact.tcl" \
  "FAIL  flow: macros_compact.tcl sets center_column from 18.0" \
  "ok    flow: macros_compact.tcl sets mesh_column from \$compact_plan(mesh_column)" \
  -- --plan "$PLAN" --flow "$OUT/flow" "$CASES/compact_bad.def"

expect place_script_absent 1 \
  "FAIL  flow: cannot read $OUT/flow/place_absent.tcl" \
  -- --plan "$PLAN" --flow "$OUT/flow" --place-script place_absent.tcl "$CASES/compact_bad.def"

# A layout of the released outline against the plan
if [ -n "$RELEASED_DEF" ]; then
  expect released 1 \
    "FAIL  die (0.000, 0.000) to (238.086, 148.770) um" \
    "FAIL  starting utilization " \
    "FAIL  center column " \
    -- --plan "$PLAN" --flow "$ROOT/flow" --netlist "$RELEASED_NETLIST" "$RELEASED_DEF"
else
  echo "floorplan: released case not run, no DEF given"
fi

if [ "$errors" -ne 0 ]; then
  echo "floorplan: $errors cases not as expected"
  exit 1
fi
echo "floorplan: every spoiled case was refused"
