#!/bin/sh
# Usage: scripts/antenna_strict.sh GDS TOP_CELL WORK_DIR
# Runs the PDK's antenna deck with a diode counted only from the layer that
# joins it to the gate. The PDK's deck credits a diode on every layer of the
# net, so a gate that meets its diode only on a higher metal passes there,
# although the lower layers charged it before the diode was joined.
set -u
gds=$1
top=$2
work=$3
decks=${PDK_ROOT:?}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
fail() {
  echo "ANTENNA FAIL: $1"
  exit 1
}

[ -f "$gds" ] || fail "missing layout $gds"
[ -f "$decks/antenna.drc" ] || fail "missing PDK deck $decks/antenna.drc"
mkdir -p "$work"
rm -f "$work/antenna.lyrdb"

# klayout reads and writes relative to the deck, so paths are made absolute
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
work=$(cd "$work" && pwd)

# deck with the diode judged layer by layer
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$work/antenna_strict.drc"
edits=$(diff "$decks/antenna.drc" "$work/antenna_strict.drc" | grep -c '^>')
[ "$edits" -eq 4 ] || fail "the PDK deck has changed: $edits of 4 edits made"

klayout -b -r "$work/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$work/antenna.lyrdb" > "$work/antenna.log" 2>&1 || fail "klayout stopped, see $work/antenna.log"
[ -s "$work/antenna.lyrdb" ] || fail "no report written"

# markers by rule
python3 - "$work/antenna.lyrdb" <<'PYTHON' || exit 1
import collections
import sys
import xml.etree.ElementTree as tree

root = tree.parse(sys.argv[1]).getroot()
rules = [category.findtext("name") for category in root.iter("category")]
if not rules:
    print("ANTENNA FAIL: the report names no rule")
    sys.exit(1)
markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
for rule, count in sorted(markers.items()):
    print(f"{rule}: {count}")
if markers:
    print(f"ANTENNA FAIL: {sum(markers.values())} markers")
    sys.exit(1)
print(f"ANTENNA PASS: no marker on {len(rules)} rules")
PYTHON
