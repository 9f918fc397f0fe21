#!/usr/bin/env bash
# every level from the checkout to GDS, the sign-off command on each, then
# the project's own checks; every step runs, and the run passes only when
# each level says SIGNOFF PASS and each own check passes
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
log_dir=build/signoff-run
mkdir -p "$log_dir"
results=()
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    results+=("PASS $name ($((SECONDS - start)) s)")
  else
    results+=("FAIL $name ($((SECONDS - start)) s), see $log_dir/$name.log")
    failed=1
    tail -n 20 "$log_dir/$name.log"
  fi
}

# a level's verdict is the last line of its run
verdict() {
  local level=$1
  local start=$SECONDS
  echo "=== signoff-$level"
  signoff run signoff/$level.toml -j "$cores" --out build/signoff/$level > "$log_dir/signoff-$level.log" 2>&1
  local last
  last=$(tail -n 1 "$log_dir/signoff-$level.log")
  echo "$last"
  if [ "$last" = "SIGNOFF PASS" ]; then
    results+=("PASS signoff-$level ($((SECONDS - start)) s)")
  else
    results+=("FAIL signoff-$level: ${last:-no verdict} ($((SECONDS - start)) s)")
    failed=1
  fi
}

# the cluster first: the top reads its hand-off views
step flow-cluster make handoff-cluster
step floorplan-cluster make check-final-cluster
step gate-cluster make flow-gate-cluster
verdict kvpu_cluster
step flow-top make handoff-top
step floorplan-top make check-final-top
step gate-top make flow-gate-top
step bump-sources make bump-sources-check
verdict kvpu_top

# own checks on the signed-off netlists and parasitics
step flat-timing make flat-timing FLAT_SPEF_TAG_slow=SS FLAT_SPEF_TAG_fast=FF \
  FLAT_TOP_NETLIST=build/signoff/kvpu_top/layout/final.v FLAT_TOP_SPEF=build/signoff/kvpu_top/parasitics/%.spef \
  FLAT_BLOCK_NETLIST=build/signoff/kvpu_cluster/layout/final.v FLAT_BLOCK_SPEF=build/signoff/kvpu_cluster/parasitics/%.spef
step gatesim make scan-shift-bad reset-x-bad scan-shift-cluster scan-shift-top reset-x-cluster reset-x-top

echo
printf '%s\n' "${results[@]}"
if [ "$failed" -ne 0 ]; then
  echo "not signed off"
  exit 1
fi
echo "signed off"
