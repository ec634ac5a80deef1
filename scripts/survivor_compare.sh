#!/usr/bin/env bash
# usage: scripts/survivor_compare.sh FOLDER
# FOLDER holds a changed copy of rtl/.
# DESIGN names the design description (default design.json).
set -uo pipefail

fail() {
  echo "survivor_compare: $*"
  echo "FAIL"
  exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/survivor_compare.sh FOLDER"
folder=$(realpath -e "$1") || fail "missing $1"
cd "$(dirname "$0")/.."

description=${DESIGN:-design.json}
[ -f "$description" ] || fail "missing $description"
read_list() {
  python3 -c 'import glob, json, sys
design = json.load(open(sys.argv[1]))
what = sys.argv[2]
if what == "plusargs":
    print("\n".join(design["bench"]["plusargs"]))
elif what == "period":
    print(design["clocks"][0]["period_ns"])
else:
    for pattern in design["bench"]["files"] if what == "bench" else design["files"]:
        print("\n".join(sorted(glob.glob(pattern))))' "$description" "$1"
}
mapfile -t design < <(read_list rtl) || fail "cannot read the design files from $description"
mapfile -t bench < <(read_list bench) || fail "cannot read the bench files from $description"
mapfile -t runs < <(read_list plusargs) || fail "cannot read the bench runs from $description"
period=$(read_list period) || fail "cannot read the clk period from $description"
[ ${#design[@]} -gt 0 ] || fail "no design files in $description"
[ ${#bench[@]} -gt 0 ] || fail "no bench files in $description"
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in $description"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "${design[@]}" "${bench[@]}" tb/port_compare.sv scripts/cells/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v; do
  [ -f "$file" ] || fail "missing $file"
done

out=${CHECKS_DIR:-build/checks}/survivor_compare
mkdir -p $out/mutant
rm -f $out/*.log $out/mutant/*.v
command -v verilator >/dev/null || fail "verilator not found"

# changed copy under its own module names
names=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$folder"/*.v | paste -sd '|')
[ -n "$names" ] || fail "no modules in $folder"
for file in "$folder"/*.v; do
  sed -E "s/\b($names)\b/mutant_\1/g" "$file" >$out/mutant/$(basename "$file")
done
grep -q '^module mutant_clf\b' $out/mutant/*.v || fail "no module clf in $folder"

# build
verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MULTIDRIVEN -DFUNCTIONAL --x-initial unique --x-assign unique --top-module port_compare \
  -Mdir $out/obj -o port_compare \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  scripts/cells/sg13g2_slgcp_1.v "${design[@]}" $out/mutant/*.v "${bench[@]}" tb/port_compare.sv \
  >$out/build.log 2>&1 || {
  tail -n 20 $out/build.log
  fail "verilator failed, see $out/build.log"
}

# every run of the bench, from all zeros and from all ones
# Verilator draws each random initial value from the instance path, so the
# two copies would start from different values. Every register starts at
# zero and then at one instead, in both copies alike.
failed=0
for initial in 0 1; do
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')_$initial
    log=$out/$name.log
    timeout 600 prlimit --stack=1000000000 $out/obj/port_compare +verilator+seed+1 +verilator+rand+reset+$initial \
      $run +period_ns=$period >$log 2>&1
    status=$?
    summary=$(sed -n 's/^port compare: \([0-9]* differing cycles of [0-9]*\).*/\1/p' $log)
    first=$(sed -n 's/^port compare: first difference at /, first difference at /p' $log)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' $log | head -n 1)
    if [ $status -ne 0 ] || [ -z "$summary" ] || [ "$verdict" != "BENCH PASS" ]; then
      failed=1
      echo "$run, initial $initial: FAIL, ${verdict:-no bench verdict}, ${summary:-no port compare summary} (status $status, see $log)"
    elif ! grep -q '^PORT COMPARE PASS$' $log; then
      failed=1
      echo "$run, initial $initial: $summary$first"
    else
      echo "$run, initial $initial: $summary"
    fi
  done
done

echo "mutant $folder against $description, ${#runs[@]} runs from each initial value"
if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
