#!/usr/bin/env bash
# usage: scripts/scan_shift.sh NETLIST.v|DATABASE.odb SCAN_REPORT
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: $*"
  echo "FAIL"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scan_shift.sh NETLIST.v|DATABASE.odb SCAN_REPORT"
design=$1
report=$2
[ -f "$design" ] || fail "missing $design"
[ -f "$report" ] || fail "missing $report"
out=${CHECKS_DIR:-build/checks}/scan_shift/$(basename "${design%.*}")
mkdir -p $out

# chain lengths from the flow's scan report
mapfile -t expected < <(sed -n 's/^chain \([0-9]*\) *flops *\([0-9]*\) .*/\1 \2/p' "$report")
[ ${#expected[@]} -eq 8 ] || fail "$report lists ${#expected[@]} chains, not 8"
longest=$(printf '%s\n' "${expected[@]}" | awk '$2 > max {max = $2} END {print max}')
cycles=$((2 * longest + 64))

# netlist of the layout
netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$out/netlist.v
  echo "read_db $design
write_verilog $netlist" >$out/write_netlist.tcl
  openroad -no_init -no_splash -exit $out/write_netlist.tcl >$out/write_netlist.log 2>&1 ||
    fail "cannot write the netlist, see $out/write_netlist.log"
fi

# cell models
# Liberty gives every combinational cell and flop. The clock gate and the
# lockup latch come from scripts/cells, and their Liberty versions are dropped.
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
own=$(ls scripts/cells/*.v | xargs -n 1 basename | sed 's/\.v$//' | tr '\n' ' ')
yosys -q -l $out/cells.log -p "read_liberty -ignore_miss_func $library; delete $own; write_verilog -noattr $out/cells.v" >/dev/null 2>&1 ||
  fail "cannot build the cell models, see $out/cells.log"

# build and run
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --top-module scan_shift_tb -Mdir $out/obj -o scan_shift \
  scripts/scan_shift_tb.sv scripts/cells/*.v $out/cells.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  "$netlist" >$out/build.log 2>&1 || fail "verilator failed, see $out/build.log"
timeout 1200 $out/obj/scan_shift +cycles=$cycles >$out/run.log 2>&1 || fail "simulation failed, see $out/run.log"
grep -q "^shifted $cycles cycles" $out/run.log || fail "simulation ended early, see $out/run.log"

# measured against reported
# Every flop of the netlist must sit on a chain.
failed=0
flops=$(grep -cE '^\s*sg13g2_s?df[a-z0-9_]* ' "$netlist")
chained=$(printf '%s\n' "${expected[@]}" | awk '{sum += $2} END {print sum}')
echo "flops in the netlist $flops, on the reported chains $chained"
[ "$flops" -eq "$chained" ] || failed=1
printf '%-6s %9s %9s\n' chain reported measured
for entry in "${expected[@]}"; do
  read -r chain length <<<"$entry"
  measured=$(sed -n "s/^chain $chain length //p" $out/run.log | tr '\n' ' ' | sed 's/ $//')
  printf '%-6s %9s %9s\n' "$chain" "$length" "${measured:-missing}"
  [ "$measured" = "$length" ] || failed=1
done
echo "netlist $netlist, report $report, $cycles shift cycles"
if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
