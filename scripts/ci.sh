#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/cluster_icache.toml
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# a verdict line is needed; FAIL or ERROR fails the step
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log" && [ "$status" -eq 0 ]
}

mkdir -p build/ci

step lock signoff lock
step function verdict build/ci/function.log signoff run "$config" --only lock,design,bench,coverage,mutants
step flow make flow-ci FLOW_CORES=8
step early verdict build/ci/early.log signoff run "$config" --early build/flow/global.odb

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
