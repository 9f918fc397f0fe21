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

# Steps that only read a finished level run in the background, beside the
# next level's flow. Layout runs take 8 threads, sign-off runs 2 or 4, and
# the rest one, which keeps the machine's 15 cores busy but not crowded.
background() {
  local name=$1
  shift
  background_names+=("$name")
  ( start=$SECONDS; "$@" > "$log_dir/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "$log_dir/$name.status" ) &
}

# a background step that a later step reads must have ended first
wait_for() {
  while [ ! -f "$log_dir/$1.status" ]; do
    sleep 5
  done
}

collect() {
  wait
  for name in "${background_names[@]}"; do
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
  background_names=()
}

background_names=()
rm -f "$log_dir"/*.status
start_all=$SECONDS

step lock make lock
step cases make cases-check
background test-checks make test-revb-checks test-spares scan-shift-bad reset-x-bad test-noise-cures
background eco-sources make eco-bench eco-bench-release eco-bench-bad eco-synth test-spares-eco test-eco-layers test-eco-trace-compare
background bench-cluster signoff run signoff/kvpu_cluster.toml -j 3 --only lock,design,bench,coverage,mutants \
  --out build/signoff/kvpu_cluster.bench
background bench-top signoff run signoff/kvpu_top.toml -j 3 --only lock,design,bench,coverage,mutants \
  --out build/signoff/kvpu_top.bench

# each level through detailed routing to its GDS and hand-off views; the top
# is made in a call of its own, so that it reads the routed cluster's views
step flow-cluster make handoff-cluster
background gate-cluster make test-flow-gate flow-gate-cluster check-final-cluster check-spares-cluster
background early-cluster make early-cluster SIGNOFF_CORES=2
background equiv-cluster make equiv-cluster EQUIV_STAGE=final
step flow-top make handoff-top
background gate-top make flow-gate-top check-floorplan check-final-top check-spares-top check-vt
background early-top make early-top SIGNOFF_CORES=2
background equiv-top make equiv-top EQUIV_STAGE=final
background gatesim make scan-shift-cluster scan-shift-top reset-x-cluster reset-x-top
step flow-revb make handoff-revb
background checks-revb make check-final-revb cluster-instances axi-pins check-spares-revb
background equiv-revb make equiv-revb

# the metal-only ECO of each revision, once the patched netlist stands;
# its frozen layers, proof and structure by the sign-off command, and its
# own checks
wait_for eco-sources
step flow-m1 make eco-m1 eco-m1-revb
background checks-m1 make check-spares-m1 check-spares-m1-revb eco-m1-gatesim eco-m1-gatesim-revb M1_GATE_TESTS="drop lite"
background layers-m1 make eco-layers
background ports-m1 make eco-trace-compare
background frozen-m1 signoff run signoff/kvpu_top_m1.toml -j 2 --only lock,frozen,equiv,structure \
  --out build/signoff/kvpu_top-m1.frozen
background frozen-m1-revb signoff run signoff/kvpu_top_revb_m1.toml -j 2 --only lock,frozen,equiv,structure \
  --out build/signoff/kvpu_top-revb-m1.frozen

# the g1250 grade at both levels, from the patched sources at 800 ps, its
# gates, early sign-off, floorplan, SLVT, spare and pin checks and its proofs
step flow-cluster-g1250 make synth-cluster-g1250 synth-top-g1250 check-synth-g1250 handoff-cluster-g1250
background gate-cluster-g1250 make flow-gate-cluster-g1250 check-floorplan-cluster-g1250 check-final-cluster-g1250 \
  check-spares-cluster-g1250
background early-cluster-g1250 make early-cluster-g1250 SIGNOFF_CORES=2
background equiv-cluster-g1250 make equiv-cluster-g1250 EQUIV_STAGE=final
step flow-top-g1250 make handoff-top-g1250
background gate-top-g1250 make flow-gate-top-g1250 check-floorplan-top-g1250 check-final-top-g1250 \
  check-spares-top-g1250 check-grade-pins
background early-top-g1250 make early-top-g1250 SIGNOFF_CORES=2
background equiv-top-g1250 make equiv-top-g1250 EQUIV_STAGE=final
collect
echo "whole run: $((SECONDS - start_all)) s"

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
