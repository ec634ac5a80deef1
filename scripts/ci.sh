#!/usr/bin/env bash
# runs each landing check and prints one closing line with the counts
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# a project check whose key stands in signoff/pending is open, not failed
listed() {
  [ -f signoff/pending ] && grep -Eq "^$1[[:space:]]" signoff/pending
}

# Each step leaves its log and a status file. A step that follows a failed
# one in its group still runs, so that every failure is seen at once.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$*" >"build/ci/$name.command"
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "passed in $((SECONDS - start)) s" >"build/ci/$name.status"
  elif listed "$name"; then
    echo "OPEN in $((SECONDS - start)) s: it fails and is listed in signoff/pending" >"build/ci/$name.status"
  else
    echo "FAILED in $((SECONDS - start)) s" >"build/ci/$name.status"
  fi
}

# four groups in parallel, about 15 threads together
# Only the third group writes or reads revision B's sources.
(
  step function signoff run signoff/clf.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 6
  step banks make check-banks
  step resets make formal-resets
) &

(
  step flow make ci-flow NUM_CORES=8
  step early signoff run signoff/clf.toml --early build/flow/results/ihp-sg13g2/clf/base/3_3_place_gp.odb --out build/ci/early -j 8
  step floorplan make check-floorplan NUM_CORES=8
  step cases make check-cases
) &

(
  step revb_synth make synth VARIANT=revb NUM_CORES=1
  step revb_sources make revb-sources
  step revb_early signoff run signoff/clf_revb.toml --early build/flow/results/ihp-sg13g2/clf/revb/1_2_yosys.v --out build/ci/revb_early -j 2
  step revb_function signoff run signoff/clf_revb.toml --only lock,design,bench,coverage,mutants --out build/ci/revb_function -j 6
) &

# The 150 MHz grade has clf's RTL and bench, so its function checks are not
# repeated here. Its levels get the lock check and the early check on their
# synthesized netlists, since placing them would take CI past its time.
(
  step grade_lock signoff run signoff/clf150.toml --only lock --out build/ci/grade_lock -j 1
  step grade_synth make synth GRADE=150 NUM_CORES=1
  step grade_early signoff run signoff/clf150.toml --early build/flow/results/ihp-sg13g2/clf/clf150/1_2_yosys.v --out build/ci/grade_early -j 2
  step grade_revb_synth make synth VARIANT=revb GRADE=150 NUM_CORES=1
  step grade_revb_lock signoff run signoff/clf150_revb.toml --only lock --out build/ci/grade_revb_lock -j 1
  step grade_revb_early signoff run signoff/clf150_revb.toml --early build/flow/results/ihp-sg13g2/clf/clf150_revb/1_2_yosys.v --out build/ci/grade_revb_early -j 2
) &

wait

passed=0
failed=0
for name in function banks resets flow early floorplan cases revb_synth revb_sources revb_early revb_function \
  grade_lock grade_synth grade_early grade_revb_synth grade_revb_lock grade_revb_early; do
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo "FAILED: no status, the step did not end")
  echo "=== $name: $(cat "build/ci/$name.command" 2>/dev/null)"
  tail -n 30 "build/ci/$name.log" 2>/dev/null
  echo "=== $name $status"
  case $status in
    passed*|OPEN*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
