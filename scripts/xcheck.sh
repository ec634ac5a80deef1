#!/usr/bin/env bash
# usage: scripts/xcheck.sh rtl
#        scripts/xcheck.sh netlist FILE
# DESIGN names the design description for rtl (default design.json).
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "xcheck: $*"
  echo "FAIL"
  exit 1
}

mode=${1:-}
description=${DESIGN:-design.json}
case $mode in
  rtl)
    name=rtl
    mapfile -t design < <(python3 -c 'import glob, json, sys
for pattern in json.load(open(sys.argv[1]))["files"]:
    print("\n".join(sorted(glob.glob(pattern))))' "$description") || fail "cannot read $description"
    ;;
  netlist)
    [ $# -eq 2 ] || fail "usage: xcheck.sh netlist FILE"
    name=$(basename "$2" .v)
    design=("$2")
    ;;
  *)
    fail "usage: xcheck.sh rtl | xcheck.sh netlist FILE"
    ;;
esac
[ ${#design[@]} -gt 0 ] || fail "no design files"
for file in "${design[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

out=${CHECKS_DIR:-build/checks}/xcheck
mkdir -p $out
command -v iverilog >/dev/null || fail "iverilog not found"

# cell and memory models
# The kit's flops and latches drive Q with zero delay, so in Icarus a flop
# behind a deeper clock buffer takes the bit that its neighbour has just
# launched. A copy with 0.1 ns on Q and Q_N keeps the clock tree ahead of
# the data, as in silicon.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f "$file" ] || fail "missing $file"
done
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
  -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
  $cells/sg13g2_stdcell.v >$out/sg13g2_stdcell_qdelay.v
grep -q 'buf #0.1 (Q, int_fwire_IQ)' $out/sg13g2_stdcell_qdelay.v || fail "no flop output found in the cell models"

# compile and run
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $out/$name.vvp scripts/xcheck_tb.v \
  $cells/sg13g2_udp.v $out/sg13g2_stdcell_qdelay.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  "${design[@]}" >$out/$name.compile.log 2>&1 || {
  tail -n 20 $out/$name.compile.log
  fail "compile failed, see $out/$name.compile.log"
}
timeout 1800 vvp -n $out/$name.vvp >$out/$name.log 2>&1
status=$?
grep -v '^VCD\|^\s*$' $out/$name.log | tail -n 25
[ $status -eq 0 ] || fail "vvp ended with status $status"

unknown=$(sed -n 's/^unknown control outputs \([0-9]*\)$/\1/p' $out/$name.log)
[ -n "$unknown" ] || fail "no count of unknown outputs in $out/$name.log"
echo "$name: unknown control output samples $unknown"
if [ "$(grep -c '^XCHECK PASS$' $out/$name.log)" -eq 1 ] && ! grep -q '^XCHECK FAIL' $out/$name.log; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
