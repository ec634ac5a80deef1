#!/usr/bin/env bash
# usage: scripts/idle_power.sh DATABASE.odb [SPEF]
#        scripts/idle_power.sh --judge IDLE.power.log WORKLOAD.power.log
# DESIGN names the design description that gives the bench (default
# design.json).
set -uo pipefail
cd "$(dirname "$0")/.."
limit_pct=15

fail() {
  echo "idle_power: $*"
  echo "FAIL"
  exit 1
}

# Idle counts the standard cells and the macros, full load the standard
# cells alone.
judge() {
  python3 - "$1" "$2" $limit_pct <<'EOF'
import sys


def groups(path):
    found = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["power_mw"]:
            found[words[1]] = [float(value) for value in words[2:6]]
    if "total" not in found or "macro" not in found:
        print(f"idle_power: no power figures in {path}")
        print("FAIL")
        sys.exit(1)
    return found


idle = groups(sys.argv[1])
full = groups(sys.argv[2])
limit = float(sys.argv[3])
print(f"{'run':<10} {'part':<15} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  mW")
for name, run in (("idle", idle), ("workload", full)):
    cells = [total - macro for total, macro in zip(run["total"], run["macro"])]
    print(f"{name:<10} {'standard cells':<15} " + " ".join(f"{value:9.4f}" for value in cells))
    print(f"{name:<10} {'macros':<15} " + " ".join(f"{value:9.4f}" for value in run["macro"]))
idle_total = idle["total"][3]
full_cells = full["total"][3] - full["macro"][3]
ratio = 100.0 * idle_total / full_cells
print(f"idle {idle_total:.4f} mW (cells and macros) over full-load cells {full_cells:.4f} mW: {ratio:.2f} %,"
      f" limit {limit:.0f} %")
print("PASS" if ratio <= limit else "FAIL")
sys.exit(0 if ratio <= limit else 1)
EOF
}

if [ "${1:-}" = --judge ]; then
  [ $# -eq 3 ] && [ -f "$2" ] && [ -f "$3" ] || fail "usage: idle_power.sh --judge IDLE.power.log WORKLOAD.power.log"
  judge "$2" "$3"
  exit
fi

[ $# -eq 1 ] || [ $# -eq 2 ] || fail "usage: idle_power.sh DATABASE.odb [SPEF]"
database=$1
[ -f "$database" ] || fail "missing $database"

# Without a SPEF, as before routing, the parasitics are estimated from
# placement and the figures are estimates.
unset SPEF
if [ $# -eq 2 ]; then
  [ -f "$2" ] || fail "missing $2"
  export SPEF=$2
fi
out=${CHECKS_DIR:-build/checks}/idle_power
mkdir -p $out

# netlist of the layout
echo "read_db $database
write_verilog $out/netlist.v" >$out/write_netlist.tcl
openroad -no_init -no_splash -exit $out/write_netlist.tcl >$out/write_netlist.log 2>&1 ||
  fail "cannot write the netlist, see $out/write_netlist.log"

# cell models, as for the scan shift simulation
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
own=$(ls scripts/cells/*.v | xargs -n 1 basename | sed 's/\.v$//' | tr '\n' ' ')
yosys -q -l $out/cells.log -p "read_liberty -ignore_miss_func $library; delete $own; write_verilog -noattr $out/cells.v" >/dev/null 2>&1 ||
  fail "cannot build the cell models, see $out/cells.log"

# testbench on the netlist
description=${DESIGN:-design.json}
mapfile -t bench < <(python3 -c 'import glob, json, sys
for pattern in json.load(open(sys.argv[1]))["bench"]["files"]:
    print("\n".join(sorted(glob.glob(pattern))))' "$description") || fail "cannot read the bench files from $description"
[ ${#bench[@]} -gt 0 ] || fail "no bench files in $description"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$description") ||
  fail "cannot read the clk period from $description"
verilator --binary --timing --trace --trace-underscore -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --top-module power_dump -Mdir $out/obj -o power_dump \
  scripts/power_dump.sv "${bench[@]}" scripts/cells/*.v $out/cells.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $out/netlist.v >$out/build.log 2>&1 || fail "verilator failed, see $out/build.log"

# Each test runs once to its verdict and stream figures, then again with
# the activity dumped over the stream alone.
for test in idle workload; do
  timeout 3600 $out/obj/power_dump +test=$test +period_ns=$period >$out/$test.log 2>&1 || fail "+test=$test ended badly, see $out/$test.log"
  grep -q '^BENCH PASS$' $out/$test.log || fail "+test=$test does not pass on the netlist, see $out/$test.log"
  from=$(sed -n 's/^FIGURE stream_start_ns \([0-9]*\)$/\1/p' $out/$test.log)
  to=$(sed -n 's/^FIGURE stream_end_ns \([0-9]*\)$/\1/p' $out/$test.log)
  [ -n "$from" ] && [ -n "$to" ] || fail "+test=$test prints no stream window"
  timeout 3600 $out/obj/power_dump +test=$test +period_ns=$period +vcd=$out/$test.vcd +from_ns=$from +to_ns=$to >$out/$test.dump.log 2>&1 ||
    fail "+test=$test with dump ended badly, see $out/$test.dump.log"

  # OpenSTA's reader takes an identifier code that starts with '#' for a
  # time where it follows a real value ("stoll" on revision B's idle run),
  # and Verilator hands out such codes, so every code gets a prefix.
  python3 - $out/$test.vcd <<'EOF' || fail "cannot rewrite the identifier codes of $out/$test.vcd"
import os, sys
path = sys.argv[1]
with open(path) as source, open(path + ".tmp", "w") as target:
    body = False
    for line in source:
        text = line.rstrip("\n")
        if not body:
            fields = text.split()
            if fields[:1] == ["$var"]:
                fields[3] = "Q" + fields[3]
                text = text[:len(text) - len(text.lstrip())] + " ".join(fields)
            body = "$enddefinitions" in text
        elif text[:1] in ("b", "B", "r", "R"):
            value, code = text.split()
            text = value + " Q" + code
        elif text[:1] in ("0", "1", "x", "z", "X", "Z"):
            text = text[0] + "Q" + text[1:]
        target.write(text + "\n")
os.replace(path + ".tmp", path)
EOF
  ODB=$database VCD=$out/$test.vcd SCOPE=power_dump/bench/dut \
    openroad -no_init -no_splash -threads 3 -exit scripts/idle_power.tcl >$out/$test.power.log 2>&1 ||
    fail "power analysis of $test failed, see $out/$test.power.log"
  grep -q '^power_mw total' $out/$test.power.log || fail "no power figures in $out/$test.power.log"
  echo "$test: stream $from to $to ns, $(grep -m 1 '^parasitics' $out/$test.power.log)"
done

judge $out/idle.power.log $out/workload.power.log
