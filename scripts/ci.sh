#!/usr/bin/env bash
# continuous integration: every step runs, each result is listed, any failure fails the run
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($seconds s); last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log"
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  "$@" > "$log_dir/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# sign-off's bench and mutant checks run beside the flow, on 4 cores each
background() {
  local name=$1
  shift
  ( start=$SECONDS; "$@" > "$log_dir/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "$log_dir/$name.status" ) &
}

step lock make lock
step cases make cases-check

rm -f "$log_dir"/*.status
background bench-cluster signoff run signoff/kvpu_cluster.toml -j 4 --only lock,design,bench,coverage,mutants \
  --out build/signoff/kvpu_cluster.bench
background bench-top signoff run signoff/kvpu_top.toml -j 4 --only lock,design,bench,coverage,mutants \
  --out build/signoff/kvpu_top.bench

# each level through detailed routing to its GDS and hand-off views; the top
# is made in a call of its own, so that it reads the routed cluster's views
step flow-cluster make handoff-cluster
step gate-cluster make test-flow-gate flow-gate-cluster
step flow-top make handoff-top
step gate-top make flow-gate-top
step flow-revb make handoff-revb
step checks-revb make test-revb-checks check-final-revb cluster-instances axi-pins
step early-cluster make early-cluster SIGNOFF_CORES=4
step early-top make early-top SIGNOFF_CORES=4
step floorplan-check make check-floorplan check-final-cluster check-final-top
step vt-share make check-vt
step gatesim make scan-shift-bad reset-x-bad scan-shift-cluster scan-shift-top reset-x-cluster reset-x-top
step equiv-cluster make equiv-cluster EQUIV_STAGE=final
step equiv-top make equiv-top EQUIV_STAGE=final
step equiv-revb make equiv-revb

wait
for name in bench-cluster bench-top; do
  echo "=== $name"
  if [ -f "$log_dir/$name.status" ]; then
    read -r status seconds < "$log_dir/$name.status"
  else
    status=1
    seconds=0
    echo "$name left no status" >> "$log_dir/$name.log"
  fi
  report "$name" "$status" "$seconds"
done

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
