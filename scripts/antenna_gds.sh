#!/usr/bin/env bash
# usage: scripts/antenna_gds.sh GDS TOPCELL [ODB]
#
# The kit's antenna rules on the final GDS, with the macros' own metal and
# gates, which OpenROAD's check_antennas does not see. The kit's
# antenna.drc counts a net's diode on every layer once any layer joins it.
# This copy counts a layer's metal as unprotected unless a diode is joined
# to the gate through that layer or lower, as the wafer is built: a driver
# or diode protects a gate only from the metal that joins it. The copy is
# made from the kit's deck at run time, in the check's folder, and three
# edits are checked to have taken. Any Ant item in the report fails the
# check. With ODB, each marker is named by the instance that it lies in.
#
# The deck takes about half an hour on the block. The report is kept with
# the GDS's digest and judged again without a new run while the GDS and
# the deck are unchanged.
set -euo pipefail
fail() {
  echo "antenna_gds: $*"
  echo FAIL
  exit 1
}
[ $# -ge 2 ] || fail "usage: antenna_gds.sh GDS TOPCELL [ODB]"
gds=$1
top=$2
odb=${3:-}
[ -f "$gds" ] || fail "no GDS $gds"
out=${CHECKS_DIR:-build/checks}/antenna_gds/$(basename "$(dirname "$gds")")-$(basename "$gds" .gds)
mkdir -p "$out"
out=$(realpath "$out")
gds=$(realpath "$gds")
python=${PYTHON_EXE:-python3}

deck_dir=${PDK_ROOT:?}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "no kit deck $deck_dir/antenna.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
# each edit must have taken exactly once
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  count=$(grep -cF "$pattern" "$out/strict.drc" || true)
  [ "$count" = 1 ] || fail "deck edit '$pattern' found $count times"
done

key=$( (sha256sum < "$gds"; sha256sum < "$out/strict.drc"; echo "$top") | sha256sum | cut -c1-16)
if [ -f "$out/antenna.lyrdb" ] && [ "$(cat "$out/key" 2>/dev/null)" = "$key" ]; then
  echo "antenna_gds: report of an earlier run on the same GDS and deck ($key)"
else
  rm -f "$out/antenna.lyrdb" "$out/key"
  start=$(date +%s)
  klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="${NUM_CORES:-4}" -rd log="$out/antenna.log" > "$out/klayout.log" 2>&1 ||
    { tail -5 "$out/klayout.log"; fail "klayout stopped"; }
  echo "antenna_gds: deck ran in $(( $(date +%s) - start )) s"
  echo "$key" > "$out/key"
fi
"$python" scripts/antenna_gds.py "$out/antenna.lyrdb" "$out/klayout.log" $odb
