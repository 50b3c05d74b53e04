#!/usr/bin/env bash
# ======================================================================
# run_cases.sh    Good and spoiled timing facts through the class tables
# ======================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$(realpath -m "${1:-$ROOT/build/class_cases}")
CASES=$ROOT/tests/cases/classes
PYTHON=${PYTHON:-python3}
errors=0

rm -rf "$OUT"
mkdir -p "$OUT"

# ----------------------------------------------------------------------
# Good case
# ----------------------------------------------------------------------

if ! "$PYTHON" "$ROOT/scripts/path_classes.py" "$CASES/run" --mode func > "$OUT/good.log" 2>&1; then
  echo "classes: the good case failed"
  errors=$((errors + 1))
fi
grep '^FIGURE' "$OUT/good.log" > "$OUT/good.txt"
if ! diff "$CASES/expected.txt" "$OUT/good.txt"; then
  echo "classes: the good case gave other figures"
  errors=$((errors + 1))
fi

# ----------------------------------------------------------------------
# Spoiled cases
# ----------------------------------------------------------------------

# spoil NAME SED: the case's facts with one edit must be refused
spoil() {
  local name=$1 edit=$2
  mkdir -p "$OUT/$name/timing/func"
  cp -r "$CASES/run/timing/func/SS" "$CASES/run/timing/func/FF" "$OUT/$name/timing/func/"
  sed -i "$edit" "$OUT/$name/timing/func/SS/sta.tsv"
  if "$PYTHON" "$ROOT/scripts/path_classes.py" "$OUT/$name" --mode func > "$OUT/$name.log" 2>&1; then
    echo "classes: spoiled case $name passed"
    errors=$((errors + 1))
  elif ! grep -q 'FAIL, the tables could not be made' "$OUT/$name.log"; then
    echo "classes: spoiled case $name failed without its verdict"
    errors=$((errors + 1))
  fi
}

spoil unparsed_slack 's/\t-0.0036\t/\tabc\t/'
spoil short_line '/wd_in\[89\]/s/\tu_bank0.s3_buffer.*$//'
spoil no_slack '/^slack/d'
spoil no_sink '/^sink/d'

# A run without timing
if "$PYTHON" "$ROOT/scripts/path_classes.py" "$OUT/missing" --mode func > "$OUT/missing.log" 2>&1; then
  echo "classes: a run without timing passed"
  errors=$((errors + 1))
fi

if [ "$errors" -gt 0 ]; then
  echo "classes: $errors faults"
  exit 1
fi
echo "classes: the good case gave its figures and every spoiled case was refused"
