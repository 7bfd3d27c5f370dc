#!/bin/bash
# Gwadar-CXP landing checks

set -u
cd "$(dirname "$0")/.."



passed=0
failed=0
failures=()

# Run one check and count its outcome
run_check() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

# Fail on a signoff verdict of FAIL or ERROR, and on a run that printed none
signoff_verdict() {
  local log=$1
  shift
  signoff run signoff/gwadar.toml "$@" 2>&1 | tee "${log}"
  local code=${PIPESTATUS[0]}
  if ! grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "${log}"; then
    echo "no passing verdict in ${log}"
    return 1
  fi
  return "${code}"
}

mkdir -p build/ci

# The bench, its coverage and its mutants run beside the flow, on cores of their own
echo "=== lock-design-bench: started in the background, log in build/ci/function.log"
function_start=$SECONDS
signoff_verdict build/ci/function.log --only lock,design,bench,coverage,mutants -j 6 > build/ci/function.out 2>&1 &
function_pid=$!

run_check phy-views make check-views
run_check flow-place make place
run_check floorplan-check make check-floorplan
run_check xprop tests/xprop/run.sh
run_check scan-shift-placed bash -c "make build/gwadar/5_place.v && tests/scan/run.sh build/gwadar/5_place.v"
run_check signoff-early signoff_verdict build/ci/early.log --early build/gwadar/5_place.odb -j 4

# Collect the background run
if wait "${function_pid}"; then
  passed=$((passed + 1))
  echo "=== lock-design-bench: passed in $((SECONDS - function_start)) s"
else
  failed=$((failed + 1))
  failures+=("lock-design-bench")
  echo "=== lock-design-bench: FAILED in $((SECONDS - function_start)) s"
fi
tail -n 40 build/ci/function.log

if [ "${failed}" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
