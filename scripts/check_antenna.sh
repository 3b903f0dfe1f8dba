#!/bin/sh
# Antenna check of the top's layout with diodes that only higher metal joins left out
set -eu
cd "$(dirname "$0")/.."
LAYOUT=${LAYOUT:-build/huangshan_stm/6_final.gds}
TOPCELL=${TOPCELL:-huangshan_stm}
OUT=${OUT:-build/checks/antenna}
DECKS=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$OUT"
rm -f "$OUT/antenna.lyrdb"

# Name every file by its full path, since the deck counts a relative report path from the layout's folder
OUT=$(cd "$OUT" && pwd)

# Stop on a missing layout or deck
if [ ! -f "$LAYOUT" ]; then
  echo "ANTENNA FAIL: no layout at $LAYOUT"
  exit 1
fi
LAYOUT=$(cd "$(dirname "$LAYOUT")" && pwd)/$(basename "$LAYOUT")
if [ ! -f "$DECKS/antenna.drc" ]; then
  echo "ANTENNA FAIL: no antenna deck at $DECKS/antenna.drc"
  exit 1
fi

# Write the stricter deck outside the checkout
# The kit's deck passes every net that any diode joins, even where the diode meets the gate's metal
# only through a higher layer, and sign-off's antenna check cannot see the nets into the lanes, whose
# abstract has no gate areas. This copy counts a diode only on the layers where it already joins the
# net, and reads the kit's own rule files from their folder.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$DECKS'|" \
  "$DECKS/antenna.drc" > "$OUT/strict.drc"
for pattern in '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(" "script_dir = '$DECKS'"; do
  if ! grep -qF "$pattern" "$OUT/strict.drc"; then
    echo "ANTENNA FAIL: the kit's deck has changed, and the stricter copy lacks: $pattern"
    exit 1
  fi
done

# Run the deck
echo "check_antenna: running the stricter antenna deck on $LAYOUT, cell $TOPCELL"
if ! klayout -b -r "$OUT/strict.drc" -rd input="$LAYOUT" -rd topcell="$TOPCELL" \
  -rd report="$OUT/antenna.lyrdb" > "$OUT/klayout.log" 2>&1 || grep -q '^ERROR' "$OUT/klayout.log"; then
  tail -n 20 "$OUT/klayout.log"
  echo "ANTENNA FAIL: KLayout stopped"
  exit 1
fi

# Count the markers by rule
python3 - "$OUT/antenna.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as ElementTree

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"ANTENNA FAIL: no readable report ({error})")
    sys.exit(1)
items = root.find("items")
if items is None:
    print("ANTENNA FAIL: the report has no item list")
    sys.exit(1)
counts = {}
for item in items:
    rule = item.findtext("category", "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule, count in sorted(counts.items()):
    print(f"check_antenna: {rule}: {count} markers")
total = sum(counts.values())
print(f"ANTENNA {'PASS' if total == 0 else 'FAIL'}: {total} markers in {sys.argv[1]}")
sys.exit(0 if total == 0 else 1)
EOF
