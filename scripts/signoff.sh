#!/usr/bin/env bash
# every level from the checkout to GDS, the sign-off command on each, then
# the project's own checks; every step runs, and the run passes only when
# each level says SIGNOFF PASS and each own check passes
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
# SIGNOFF_LEVELS names the configurations to sign off, all by default; the
# layouts that they read are built in any case
all_levels="kvpu_cluster kvpu_top kvpu_top_revb kvpu_top_m1 kvpu_top_revb_m1 kvpu_cluster_g1250 kvpu_top_g1250 kvpu_top_revb_g1250"
levels=${SIGNOFF_LEVELS:-$all_levels}
for level in $levels; do
  [[ " $all_levels " == *" $level "* ]] || { echo "unknown level $level (known: $all_levels)"; exit 2; }
done
# every top reads its cluster's views, parasitics and drop, so the cluster
# of each top that is named is signed off in the same call
release_tops="kvpu_top kvpu_top_revb kvpu_top_m1 kvpu_top_revb_m1"
for level in $levels; do
  if [[ " $release_tops " == *" $level "* && " $levels " != *" kvpu_cluster "* ]]; then
    levels="kvpu_cluster $levels"
  fi
done
for top in kvpu_top_g1250 kvpu_top_revb_g1250; do
  if [[ " $levels " == *" $top "* && " $levels " != *" kvpu_cluster_g1250 "* ]]; then
    levels="${levels/$top/kvpu_cluster_g1250 $top}"
  fi
done
echo "levels: $levels"
wanted() {
  [[ " $levels " == *" $1 "* ]]
}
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
  local name=${level//_revb/-revb}
  name=${name//_m1/-m1}
  name=${name//_g1250/-g1250}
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
if wanted kvpu_cluster; then
  step floorplan-cluster make check-final-cluster
  step spares-cluster make check-spares-cluster
  step gate-cluster make flow-gate-cluster
  verdict kvpu_cluster
fi
step flow-top make handoff-top
if wanted kvpu_top; then
  step floorplan-top make check-final-top
  step spares-top make check-spares-top
  step gate-top make flow-gate-top
  step bump-sources make bump-sources-check
  verdict kvpu_top
fi

# revision B: the ECO on revision A's routed top, its own checks against
# revision A, its proof against the RTL, then its sign-off
if wanted kvpu_top_revb || wanted kvpu_top_revb_m1 || wanted kvpu_top_revb_g1250; then
  step flow-revb make handoff-revb
fi
if wanted kvpu_top_revb; then
  step checks-revb make check-final-revb cluster-instances axi-pins check-spares-revb
  step equiv-revb make equiv-revb
  verdict kvpu_top_revb
fi

# the metal-only ECO of each revision: the patched sources and their
# netlist, the ECO stage on the released layout, its own checks, then its
# sign-off
if wanted kvpu_top_m1 || wanted kvpu_top_revb_m1; then
  step eco-sources make eco-cases eco-synth eco-bench-bad
fi
if wanted kvpu_top_m1; then
  step flow-m1 make eco-m1
  step checks-m1 make check-spares-m1 eco-m1-gatesim
  step gatesim-m1 make scan-shift-top reset-x-top GATESIM_DIR=build/gatesim-m1 \
    GATESIM_TOP_NETLIST=build/kvpu_top_m1/final/kvpu_top.v
  verdict kvpu_top_m1
fi
if wanted kvpu_top_revb_m1; then
  step flow-m1-revb make eco-m1-revb
  step checks-m1-revb make check-spares-m1-revb eco-m1-gatesim-revb
  step gatesim-m1-revb make scan-shift-top reset-x-top GATESIM_DIR=build/gatesim-m1-revb \
    GATESIM_TOP_NETLIST=build/kvpu_top_revb_m1/final/kvpu_top.v
  verdict kvpu_top_revb_m1
fi

# the g1250 grade: both levels from the patched sources at 800 ps in the
# release's outlines, the cluster first since the top reads its views; the
# pin check compares them with the release's layouts built above
if wanted kvpu_cluster_g1250 || wanted kvpu_top_g1250 || wanted kvpu_top_revb_g1250; then
  wanted kvpu_top_m1 || wanted kvpu_top_revb_m1 || step eco-sources-g1250 make eco-cases
  step flow-cluster-g1250 make synth-cluster-g1250 synth-top-g1250 check-synth-g1250 handoff-cluster-g1250
fi
if wanted kvpu_cluster_g1250; then
  step checks-cluster-g1250 make check-final-cluster-g1250 check-spares-cluster-g1250 flow-gate-cluster-g1250 \
    equiv-cluster-g1250 EQUIV_STAGE=final
  verdict kvpu_cluster_g1250
fi
if wanted kvpu_top_g1250; then
  step flow-top-g1250 make handoff-top-g1250
  step checks-top-g1250 make checks-g1250 flow-gate-top-g1250 equiv-top-g1250 EQUIV_STAGE=final
  verdict kvpu_top_g1250
  step flat-timing-g1250 make flat-timing-g1250 GRADE_FLAT_SIGNOFF=1
  step gatesim-g1250 make gatesim-g1250
  step drop-sum-g1250 make drop-sum-g1250
fi

# revision B of the grade: the ECO on the grade's routed revision A top,
# its checks against that top and the release's revision B, its proof
# against the patched RTL, then its sign-off
if wanted kvpu_top_revb_g1250; then
  wanted kvpu_top_g1250 || step flow-top-g1250 make handoff-top-g1250
  step flow-revb-g1250 make handoff-revb-g1250
  step checks-revb-g1250 make test-revb-g1250-checks check-final-revb-g1250 check-spares-revb-g1250 \
    cluster-instances-revb-g1250 axi-pins-revb-g1250 revb-pins-g1250
  step equiv-revb-g1250 make equiv-revb-g1250
  verdict kvpu_top_revb_g1250
  step flat-timing-revb-g1250 make flat-timing-revb-g1250 GRADE_REVB_FLAT_SIGNOFF=1
  step gatesim-revb-g1250 make gatesim-revb-g1250
  step latency-revb-g1250 make trace-compare-revb-g1250
  step drop-sum-revb-g1250 make drop-sum-revb-g1250
fi

# own checks on the signed-off netlists and parasitics, with the cluster's
# from its sign-off run
flat_timing() {
  local level=$1 sdc=$2
  make flat-timing FLAT_DIR=build/flat-$level \
    FLAT_SPEF_TAG_slow=SS FLAT_SPEF_TAG_typical=TT FLAT_SPEF_TAG_fast=FF FLAT_SDC_func=$sdc \
    FLAT_TOP_NETLIST=build/signoff/$level/layout/final.v FLAT_TOP_SPEF=build/signoff/$level/parasitics/%.spef \
    FLAT_BLOCK_NETLIST=build/signoff/kvpu_cluster/layout/final.v FLAT_BLOCK_SPEF=build/signoff/kvpu_cluster/parasitics/%.spef
}
wanted kvpu_top && step flat-timing flat_timing kvpu_top constraints/kvpu_top_func.sdc
wanted kvpu_top_revb && step flat-timing-revb flat_timing kvpu_top-revb constraints/kvpu_top_revb_func.sdc
wanted kvpu_top_m1 && step flat-timing-m1 flat_timing kvpu_top-m1 constraints/kvpu_top_func.sdc
wanted kvpu_top_revb_m1 && step flat-timing-m1-revb flat_timing kvpu_top-revb-m1 constraints/kvpu_top_revb_func.sdc
if wanted kvpu_cluster || wanted kvpu_top; then
  step gatesim make scan-shift-bad reset-x-bad scan-shift-cluster scan-shift-top reset-x-cluster reset-x-top
else
  step gatesim make scan-shift-bad reset-x-bad
fi
if wanted kvpu_top_revb; then
  step gatesim-revb make scan-shift-top reset-x-top GATESIM_DIR=build/gatesim-revb \
    GATESIM_TOP_NETLIST=build/kvpu_top_revb/final/kvpu_top.v
  step latency-revb make trace-compare
fi
if wanted kvpu_top_m1 || wanted kvpu_top_revb_m1; then
  step layers-m1 make eco-layers ECO_LAYERS_DRC_a=build/signoff/kvpu_top-m1 ECO_LAYERS_DRC_b=build/signoff/kvpu_top-revb-m1
  step ports-m1 make eco-trace-compare
fi
drop_reports=()
for level in kvpu_top kvpu_top-revb kvpu_top-m1 kvpu_top-revb-m1; do
  wanted "${level//-/_}" && drop_reports+=(build/signoff/$level/report.json)
done
[ ${#drop_reports[@]} -gt 0 ] && step drop-sum make drop-sum DROP_TOP_REPORTS="${drop_reports[*]}"

echo
echo "levels: $levels"
printf '%s\n' "${results[@]}"
awk 'BEGIN { peak = 0 } $2 > peak { peak = $2; at = $1 } END { printf "memory: peak %d MB in use at %s (resources.log)\n", peak, at }' \
  "$log_dir/resources.log"
if [ "$failed" -ne 0 ]; then
  echo "not signed off"
  exit 1
fi
echo "signed off"
