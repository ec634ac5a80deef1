#!/usr/bin/env bash
# usage: scripts/clock_insertion.sh DATABASE
# SPEF_SLOW and SPEF_FAST, when set, replace the extraction at that corner.
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-}
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "clock_insertion: missing database '$database'"
  echo "FAIL"
  exit 1
fi
out=${CHECKS_DIR:-build/checks}/clock_insertion
mkdir -p $out

failed=0
for mode in func shift; do
  for corner in slow fast; do
    log=$out/$mode-$corner.log
    spef_variable=SPEF_${corner^^}
    if [ -n "${!spef_variable:-}" ]; then
      export SPEF=${!spef_variable}
    else
      unset SPEF
    fi
    OUT=$out ODB=$database MODE=$mode CORNER=$corner \
      openroad -no_init -no_splash -threads 3 -exit scripts/clock_insertion.tcl >$log 2>&1
    status=$?
    verdict=$(tail -n 1 $log)
    if [ $status -ne 0 ] || [ "$verdict" != PASS ]; then
      failed=1
    fi
    grep -E '^(mode|parasitics|insertion|clock_insertion:)' $log | sed "s/^/$mode $corner: /"
    echo "$mode $corner: $verdict (status $status, $log)"
  done
done

echo
echo "regions at the slow corner, func mode"
sed -n '/^clock /,/^summary/p' $out/func-slow.log | grep -v '^summary'
echo
grep -h '^summary' $out/*-slow.log $out/*-fast.log | sed 's/^summary //'

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
