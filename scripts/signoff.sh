#!/usr/bin/env bash
# every level from the checkout to GDS, the sign-off command on each, then
# the project's own checks; every step runs, and the run passes only when
# each level says SIGNOFF PASS and each own check passes
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
# SIGNOFF_RECORD=1 writes each level's figures to runs/signoff.csv in place
# of comparing them, for a run that sets new reference figures
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
log_dir=build/signoff-run
mkdir -p "$log_dir"
results=()
failed=0

# memory and load every 15 s, so that a check that starves can be told
# from one that fails on its own
(
  while sleep 15; do
    echo "$(date +%T) $(free -m | awk '/^Mem:/ { print $3, $7 }') $(cut -d ' ' -f 1 /proc/loadavg)"
  done
) > "$log_dir/resources.log" &
monitor=$!
trap 'kill $monitor 2> /dev/null' EXIT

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
  local name=$level
  [ "$level" = kvpu_top_revb ] && name=kvpu_top-revb
  signoff run signoff/$level.toml -j "$cores" "${record[@]}" --out build/signoff/$name > "$log_dir/signoff-$level.log" 2>&1
  local last
  last=$(tail -n 1 "$log_dir/signoff-$level.log")
  echo "$last"
  if [[ "$last" == "SIGNOFF PASS"* ]]; then
    results+=("PASS signoff-$level ($((SECONDS - start)) s)")
  else
    results+=("FAIL signoff-$level: ${last:-no verdict} ($((SECONDS - start)) s)")
    failed=1
  fi
}

# the cluster first: the top reads its hand-off views
step flow-cluster make handoff-cluster
step floorplan-cluster make check-final-cluster
step spares-cluster make check-spares-cluster
step gate-cluster make flow-gate-cluster
verdict kvpu_cluster
step flow-top make handoff-top
step floorplan-top make check-final-top
step spares-top make check-spares-top
step gate-top make flow-gate-top
step bump-sources make bump-sources-check
verdict kvpu_top

# revision B: the ECO on revision A's routed top, its own checks against
# revision A, its proof against the RTL, then its sign-off
step flow-revb make handoff-revb
step checks-revb make check-final-revb cluster-instances axi-pins check-spares-revb
step equiv-revb make equiv-revb
verdict kvpu_top_revb

# own checks on the signed-off netlists and parasitics of both revisions
step flat-timing make flat-timing FLAT_SPEF_TAG_slow=SS FLAT_SPEF_TAG_typical=TT FLAT_SPEF_TAG_fast=FF \
  FLAT_TOP_NETLIST=build/signoff/kvpu_top/layout/final.v FLAT_TOP_SPEF=build/signoff/kvpu_top/parasitics/%.spef \
  FLAT_BLOCK_NETLIST=build/signoff/kvpu_cluster/layout/final.v FLAT_BLOCK_SPEF=build/signoff/kvpu_cluster/parasitics/%.spef
step flat-timing-revb make flat-timing FLAT_DIR=build/flat-revb \
  FLAT_SPEF_TAG_slow=SS FLAT_SPEF_TAG_typical=TT FLAT_SPEF_TAG_fast=FF FLAT_SDC_func=constraints/kvpu_top_revb_func.sdc \
  FLAT_TOP_NETLIST=build/signoff/kvpu_top-revb/layout/final.v FLAT_TOP_SPEF=build/signoff/kvpu_top-revb/parasitics/%.spef \
  FLAT_BLOCK_NETLIST=build/signoff/kvpu_cluster/layout/final.v FLAT_BLOCK_SPEF=build/signoff/kvpu_cluster/parasitics/%.spef
step gatesim make scan-shift-bad reset-x-bad scan-shift-cluster scan-shift-top reset-x-cluster reset-x-top
step gatesim-revb make scan-shift-top reset-x-top GATESIM_DIR=build/gatesim-revb \
  GATESIM_TOP_NETLIST=build/kvpu_top_revb/final/kvpu_top.v
step latency-revb make trace-compare
step drop-sum make drop-sum

echo
printf '%s\n' "${results[@]}"
awk 'BEGIN { peak = 0 } $2 > peak { peak = $2; at = $1 } END { printf "memory: peak %d MB in use at %s (resources.log)\n", peak, at }' \
  "$log_dir/resources.log"
if [ "$failed" -ne 0 ]; then
  echo "not signed off"
  exit 1
fi
echo "signed off"
