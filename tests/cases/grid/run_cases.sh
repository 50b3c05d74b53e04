#!/usr/bin/env bash
# ======================================================================
# run_cases.sh    Good and spoiled DEFs through the grid check
# ======================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$(realpath -m "${1:-$ROOT/build/grid_check}")
REGRID_DEF=${2:-}
RECOVERY_DEF=${3:-}
CASES=$ROOT/tests/cases/grid
PYTHON=${PYTHON:-python3}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TECH=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
errors=0

mkdir -p "$OUT"

# expect NAME DEF PLAN STATUS TEXT...: the check must exit with STATUS
# and print every TEXT.
expect() {
  local name=$1 def=$2 plan=$3 status=$4
  shift 4
  "$PYTHON" "$ROOT/scripts/check_grid.py" --plan "$plan" --tech "$TECH" "$def" \
    > "$OUT/$name.log" 2>&1
  local got=$?
  if [ "$got" -ne "$status" ]; then
    echo "grid: $name exited $got, expected $status"
    errors=$((errors + 1))
    return
  fi
  for text in "$@"; do
    if ! grep -qF -- "$text" "$OUT/$name.log"; then
      echo "grid: $name lacks '$text'"
      errors=$((errors + 1))
      return
    fi
  done
  echo "grid: $name as expected (exit $got)"
}

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

PLAN=$CASES/plan.tcl

expect good "$CASES/good.def" "$PLAN" 0 "grid: PASS"
if ! diff -u "$CASES/good.expected" "$OUT/good.log" > "$OUT/good.diff"; then
  echo "grid: good differs from good.expected (see $OUT/good.diff)"
  errors=$((errors + 1))
fi

expect missing_strap "$CASES/bad_missing_strap.def" "$PLAN" 1 \
  "grid: VSS M9 strap planned at x 9.600 um is missing" \
  "grid: full-height M9 straps of the plan's width: 2 VDD against 1 VSS" \
  "grid: FAIL, faults: 15"

expect extra_shape "$CASES/bad_extra_shape.def" "$PLAN" 1 \
  "grid: VDD M9 shape at x 6.000 um (DEF line 28), 0.400 um wide, is off the plan" \
  "grid: FAIL, faults: 2"

expect strap_width "$CASES/bad_strap_width.def" "$PLAN" 1 \
  "grid: VDD M9 shape at x 7.080 um (DEF line 26) is 1.000 um wide, plan 1.200 um" \
  "grid: VDD M9 strap planned at x 7.080 um is missing" \
  "grid: FAIL, faults: 7"

expect short_strap "$CASES/bad_short_strap.def" "$PLAN" 1 \
  "grid: VSS M9 shape at x 4.560 um (DEF line 65) spans y 1.040 to 1.800 um, short of the core's 1.080 to 2.160 um" \
  "grid: FAIL, faults: 8"

expect rail_reach "$CASES/bad_rail_reach.def" "$PLAN" 1 \
  "grid: VSS M2 rail at y 1.620 um, x 1.080 to 10.800 um: its east end lies 6.240 um from the stack at x 4.560 um, beyond the reach of 5.040 um" \
  "FIGURE rail_end_worst_VSS 6.240" \
  "grid: FAIL, faults: 2"

expect stack_layer "$CASES/bad_stack_layer.def" "$PLAN" 1 \
  "grid: VDD stack at (7.080, 1.350) um (DEF line 48) stops at M5: no V5 via above it" \
  "grid: FAIL, faults: 3"

expect stack_cuts "$CASES/bad_stack_cuts.def" "$PLAN" 1 \
  "grid: VSS rail stack via via5_6_24_32_1_2_58_66 on V5 has 2 cuts, plan 1" \
  "FIGURE stack_cuts_max 2" \
  "grid: FAIL, faults: 1"

expect unparsed "$CASES/bad_unparsed.def" "$PLAN" 1 \
  "grid: VDD: DEF line 33 not read (a point needs two coordinates and an optional extension)" \
  "grid: FAIL, faults: 1"

expect plan_unparsed "$CASES/good.def" "$CASES/plan_unparsed.tcl" 1 \
  "grid: plan line 7 is not 'set grid_plan(KEY) VALUE': set grid_plan(m9_pitch) = 5.04" \
  "grid: FAIL, the check could not run"

expect plan_missing "$CASES/good.def" "$CASES/plan_missing.tcl" 1 \
  "grid: plan lacks grid_plan(rail_reach)" \
  "grid: FAIL, the check could not run"

expect no_def "$OUT/missing.def" "$PLAN" 1 \
  "grid: cannot read the DEF" \
  "grid: FAIL, the check could not run"

# ----------------------------------------------------------------------
# Full-size DEFs
# ----------------------------------------------------------------------

# A DEF of the regrid build must pass the plan, and one of the recovery
# build's irregular grid must fail it for each of its known faults.
if [ -n "$REGRID_DEF" ]; then
  expect regrid "$REGRID_DEF" "$ROOT/flow/grid_plan.tcl" 0 \
    "FIGURE m9_planned_straps_VDD 47" \
    "FIGURE m9_planned_straps_VSS 47" \
    "grid: PASS"
else
  echo "grid: no regrid DEF given, the full-size pass was not checked"
fi
if [ -n "$RECOVERY_DEF" ]; then
  expect recovery "$RECOVERY_DEF" "$ROOT/flow/grid_plan.tcl" 1 \
    "grid: full-height M9 straps of the plan's width: 26 VDD against 28 VSS" \
    "is 0.300 um wide, plan 1.200 um" \
    "is 0.600 um wide, plan 1.200 um" \
    "is off the plan" \
    "beyond the reach of 5.040 um"
else
  echo "grid: no recovery DEF given, the full-size failure was not checked"
fi

if [ "$errors" -ne 0 ]; then
  echo "grid: $errors cases not as expected"
  exit 1
fi
echo "grid: the good case passed and every spoiled case was refused"
