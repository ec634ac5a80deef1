#!/usr/bin/env bash
# usage: scripts/bank_check.sh
# DESIGN names the design description (default design.json).
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "bank_check: $*"
  echo "FAIL"
  exit 1
}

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
for file in "${design[@]}" "${bench[@]}" tb/bank_check.sv scripts/cells/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v; do
  [ -f "$file" ] || fail "missing $file"
done

out=${CHECKS_DIR:-build/checks}/bank_check
mkdir -p $out
rm -f $out/*.log
command -v verilator >/dev/null || fail "verilator not found"

# build
# The bench is the sign-off bench as it stands. The checker is the top and
# holds the bench as an instance, so that the bench itself never names a
# signal inside the design.
verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MULTIDRIVEN -DFUNCTIONAL --x-initial unique --x-assign unique --top-module bank_check \
  -Mdir $out/obj -o bank_check \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  scripts/cells/sg13g2_slgcp_1.v "${design[@]}" "${bench[@]}" tb/bank_check.sv >$out/build.log 2>&1 || {
  tail -n 20 $out/build.log
  fail "verilator failed, see $out/build.log"
}

# every run of the bench
# The stack limit is sign-off's, because the bench's timing coroutines need
# a deep stack.
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log=$out/$name.log
  timeout 600 prlimit --stack=1000000000 $out/obj/bank_check +verilator+seed+1 $run +period_ns=$period >$log 2>&1
  status=$?
  summary=$(sed -n 's/^bank check: //p' $log)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $log | head -n 1)
  if [ $status -ne 0 ] || [ -z "$summary" ] || [ "$verdict" != "BENCH PASS" ] || ! grep -q '^BANK CHECK PASS$' $log; then
    failed=1
    echo "$run: FAIL, ${verdict:-no bench verdict}, ${summary:-no bank check summary} (status $status, see $log)"
    grep '^bank_check: ' $log | head -n 5
  else
    echo "$run: $summary"
  fi
done

echo "design $description, ${#runs[@]} runs"
if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
