#!/usr/bin/env bash
# ======================================================================
# run_cases.sh    Good and spoiled abstracts through the abstract check
# ======================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$(realpath -m "${1:-$ROOT/build/abstract_case}")
RELEASE=${2:+$(realpath -m "$2")}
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

# Supply pins of M9 alone, the M8 straps moved into the obstructions as
# the regrid build writes them. The RECT count must not change.
m9_only() {
  awk '
    /^  PIN (VDD|VSS)$/ { supply = 1 }
    /^  END (VDD|VSS)$/ { supply = 0 }
    supply && $1 == "LAYER" { strap = ($2 == "M8") }
    supply && $1 == "END" { strap = 0 }
    supply && strap {
      if ($1 == "RECT") { sub(/^ +/, ""); straps = straps "      " $0 "\n" }
      next
    }
    /^  OBS$/ { obs = 1 }
    obs && /^  END$/ { printf "    LAYER M8 ;\n%s", straps; obs = 0 }
    { print }
  ' "$1" > "$2"
  if [ "$(grep -c 'RECT' "$1")" -ne "$(grep -c 'RECT' "$2")" ] || cmp -s "$1" "$2"; then
    echo "abstract: $2 did not take the M8 straps out of the supply pins"
    exit 1
  fi
}
m9_only "$LEF" "$OUT/m9_only.lef"

# One VSS M9 strap left out, and the VDD strap that holds the label
sed '/RECT  20 1 21.2 14 ;/d' "$OUT/m9_only.lef" > "$OUT/m9_strap.lef"
sed '/RECT  2 1 3.2 14 ;/d' "$OUT/m9_only.lef" > "$OUT/m9_label.lef"

for lef in moved unparsed strap net; do
  if cmp -s "$LEF" "$OUT/$lef.lef"; then
    echo "abstract: $lef.lef is not spoiled"
    exit 1
  fi
done
for lef in m9_strap m9_label; do
  if cmp -s "$OUT/m9_only.lef" "$OUT/$lef.lef"; then
    echo "abstract: $lef.lef is not spoiled"
    exit 1
  fi
done

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

# expect NAME LEF GDS STATUS FAILS TEXT...: the check must exit with
# STATUS, print FAILS mismatches and every TEXT. CELL and SUPPLY give the
# cell name and the supply pin mode.
CELL=abstract_case
SUPPLY=fallback
expect() {
  local name=$1 lef=$2 gds=$3 status=$4 fails=$5
  shift 5
  "$PYTHON" "$ROOT/scripts/check_abstract.py" --lef "$lef" --gds "$gds" \
    --cell "$CELL" --supply-pins "$SUPPLY" --tech "$TECH" > "$OUT/$name.log" 2>&1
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

expect m9_only_fallback "$OUT/m9_only.lef" "$OUT/good.gds" 0 0 \
  "check_abstract: PASS"

# ----------------------------------------------------------------------
# Strict supply pins
# ----------------------------------------------------------------------

SUPPLY=strict

expect strict_m8 "$LEF" "$OUT/good.gds" 1 2 \
  "FAIL   pin VDD M8: 3 supply RECTs, but the GDS has no pin shapes on 80/251 (M8.PIN), and strict mode takes none of the 3 VDD shapes on the drawing layer 80/0" \
  "FAIL   pin VSS M8: 2 supply RECTs, but the GDS has no pin shapes on 80/251 (M8.PIN), and strict mode takes none of the 2 VSS shapes on the drawing layer 80/0"

expect strict_good "$OUT/m9_only.lef" "$OUT/good.gds" 0 0 \
  "supply   strict" \
  "check_abstract: PASS"

expect strict_m9_strap "$OUT/m9_strap.lef" "$OUT/good.gds" 1 2 \
  "FAIL   shape on 90/251 (20 1 21.2 14) of VSS matches no LEF RECT" \
  "FAIL   count M9: LEF 3 RECTs, GDS 4 shapes on 90/251"

expect strict_m9_label "$OUT/m9_label.lef" "$OUT/good.gds" 1 3 \
  "FAIL   pin VDD M9: label on 90/2 at (2.6 7.5) lies outside its shapes" \
  "FAIL   shape on 90/251 (2 1 3.2 14) of VDD matches no LEF RECT" \
  "FAIL   count M9: LEF 3 RECTs, GDS 4 shapes on 90/251"

# ----------------------------------------------------------------------
# Strict supply pins on a released abstract
# ----------------------------------------------------------------------

# The recovery build's hand-off folder, when given, supplies a full-size
# abstract whose 12928 M8 straps are drawn but carry no pin shapes.
if [ -z "$RELEASE" ]; then
  echo "abstract: no hand-off folder given, the released abstract was not checked"
else
  CELL=psd_top
  RELEASE_LEF=$RELEASE/psd_top.lef
  RELEASE_GDS=$RELEASE/psd_top.gds
  if [ ! -f "$RELEASE_LEF" ] || [ ! -f "$RELEASE_GDS" ]; then
    echo "abstract: $RELEASE lacks psd_top.lef or psd_top.gds"
    exit 1
  fi

  m9_only "$RELEASE_LEF" "$OUT/release_m9_only.lef"

  # The first VDD strap on M9, and the one that holds the VDD label on 90/2
  strap=$(awk '/^  PIN VDD$/ { pin = 1 } pin && /LAYER M9/ { getline; print; exit }' \
            "$OUT/release_m9_only.lef")
  labelled=$("$PYTHON" - "$RELEASE_GDS" "$OUT/release_m9_only.lef" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("psd_top")
index = layout.find_layer(90, 2)
points = [shape.text_trans.disp * layout.dbu for shape in cell.shapes(index).each()
          if shape.is_text() and shape.text_string == "VDD"] if index is not None else []
section = layer = None
for line in open(sys.argv[2]):
    words = line.split()
    if words[:1] == ["PIN"]:
        section = words[1]
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and section == "VDD" and layer == "M9":
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        if any(x1 <= point.x <= x2 and y1 <= point.y <= y2 for point in points):
            print(line.rstrip())
            break
EOF
)
  grep -vxF -- "$strap" "$OUT/release_m9_only.lef" > "$OUT/release_m9_strap.lef"
  grep -vxF -- "$labelled" "$OUT/release_m9_only.lef" > "$OUT/release_m9_label.lef"
  for lef in release_m9_strap release_m9_label; do
    if [ -z "$strap" ] || [ -z "$labelled" ] || [ "$strap" = "$labelled" ] \
       || cmp -s "$OUT/release_m9_only.lef" "$OUT/$lef.lef"; then
      echo "abstract: $lef.lef is not spoiled"
      exit 1
    fi
  done
  strap=$(echo "$strap" | awk '{ print $2, $3, $4, $5 }')
  labelled=$(echo "$labelled" | awk '{ print $2, $3, $4, $5 }')

  SUPPLY=fallback
  expect release_fallback "$RELEASE_LEF" "$RELEASE_GDS" 0 0 \
    "M8: supply pins VDD, VSS checked on the drawing layer 80/0, by the net property" \
    "check_abstract: PASS"

  SUPPLY=strict
  expect release_strict_m8 "$RELEASE_LEF" "$RELEASE_GDS" 1 2 \
    "FAIL   pin VDD M8:" \
    "FAIL   pin VSS M8:" \
    "but the GDS has no pin shapes on 80/251 (M8.PIN), and strict mode takes none of the"

  expect release_strict_good "$OUT/release_m9_only.lef" "$RELEASE_GDS" 0 0 \
    "check_abstract: PASS"

  expect release_strict_m9_strap "$OUT/release_m9_strap.lef" "$RELEASE_GDS" 1 2 \
    "FAIL   shape on 90/251 ($strap) of VDD matches no LEF RECT" \
    "FAIL   count M9: LEF 55 RECTs, GDS 56 shapes on 90/251"

  expect release_strict_m9_label "$OUT/release_m9_label.lef" "$RELEASE_GDS" 1 3 \
    "FAIL   pin VDD M9: label on 90/2 at" \
    "FAIL   shape on 90/251 ($labelled) of VDD matches no LEF RECT" \
    "FAIL   count M9: LEF 55 RECTs, GDS 56 shapes on 90/251"
fi

if [ "$errors" -ne 0 ]; then
  echo "abstract: $errors cases not as expected"
  exit 1
fi
echo "abstract: the good case passed and every spoiled case was refused"
