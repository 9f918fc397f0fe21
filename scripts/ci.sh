#!/usr/bin/env bash
# continuous integration: every step runs, each result is listed, any failure fails the run
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s); last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log"
  fi
}

step lock make lock
step cases make cases-check
step bench-cluster signoff run signoff/kvpu_cluster.toml -j 8 --only lock,design,bench${CI_MUTANTS:+,mutants} --out build/signoff/kvpu_cluster.bench
step bench-top signoff run signoff/kvpu_top.toml -j 8 --only lock,design,bench${CI_MUTANTS:+,mutants} --out build/signoff/kvpu_top.bench
step flow-cluster make place-cluster abstract-cluster timing-view-cluster
step flow-top make place-top
step early-cluster make early-cluster
step early-top make early-top
step floorplan-check make check-floorplan
step equiv-cluster make equiv-cluster EQUIV_STAGE=place
step equiv-top make equiv-top EQUIV_STAGE=place

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
