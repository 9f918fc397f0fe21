#!/usr/bin/env bash
# continuous integration: the release's levels and the grade's run as two
# chains side by side, each result is listed, and any failure fails the run
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status "$log_dir"/*.pid "$log_dir"/*.ended "$log_dir/steps" "$log_dir/times.txt"
start_all=$SECONDS
pids=()
needed=()

# The build folder's disk: a whole run leaves about 23 GB there (measured at
# 39f65cf), and a run that meets a full disk fails only after its layouts.
# Below CI_DISK_GB free it stops at once, with the reason.
need_gb=${CI_DISK_GB:-30}
free_gb=$(df -P -k build/. | awk 'NR == 2 { printf "%d", $4 / 1048576 }')
if [ -z "$free_gb" ] || [ "$free_gb" -lt "$need_gb" ]; then
  echo "FAIL the build folder has ${free_gb:-unknown} GB free, and a run needs ${need_gb} GB" >&2
  exit 1
fi
echo "build folder: $free_gb GB free at the start, $need_gb GB needed"

# memory in use and available (MB), load, and the build folder's free disk
# (GB) every 15 s
(
  while sleep 15; do
    echo "$(date +%T) $(free -m | awk '/^Mem:/ { print $3, $7 }') $(cut -d ' ' -f 1 /proc/loadavg)" \
      "$(df -P -k build/. | awk 'NR == 2 { printf "%.1f", $4 / 1048576 }')"
  done
) > "$log_dir/resources.log" &
monitor=$!
trap 'kill $monitor 2> /dev/null' EXIT

# status files
write_status() {
  echo "$2" > "$log_dir/$1.status.new"
  mv "$log_dir/$1.status.new" "$log_dir/$1.status"
}

has_passed() {
  local status=
  [ -f "$log_dir/$1.status" ] && read -r status _ < "$log_dir/$1.status"
  [ "$status" = 0 ]
}

# The steps after "needs" run only if each named step passed, so that no
# check rebuilds a failed level beside the chain's next layout.
needs() {
  needed=("$@")
}

blocker() {
  local name
  for name in "${needed[@]}"; do
    has_passed "$name" || { echo "$name"; return; }
  done
}

# wait_for STEP [CHAIN]: until STEP has ended, its subshell has died, or
# CHAIN has ended without it
wait_for() {
  until [ -f "$log_dir/$1.status" ]; do
    if [ $# -gt 1 ] && [ -f "$log_dir/$2.ended" ]; then
      return
    fi
    if [ -f "$log_dir/$1.pid" ] && ! kill -0 "$(cat "$log_dir/$1.pid")" 2> /dev/null; then
      return
    fi
    sleep 1
  done
}

# The status file holds "exit-status seconds start", written by the step's
# own subshell on any exit, so that a waiting chain always sees it end.
run_step() {
  step_name=$1
  shift
  step_start=$SECONDS
  trap 'write_status "$step_name" "$? $((SECONDS - step_start)) $((step_start - start_all))"' EXIT
  echo "=== $step_name"
  "$@" > "$log_dir/$step_name.log" 2>&1
}

launch() {
  local name=$1 failed
  echo "$name" >> "$log_dir/steps"
  launched=
  failed=$(blocker)
  if [ -n "$failed" ]; then
    echo "=== $name not run: $failed did not pass"
    echo "not run: $failed did not pass" > "$log_dir/$name.log"
    write_status "$name" "skipped 0 $((SECONDS - start_all))"
    return
  fi
  ( run_step "$@" ) &
  launched=$!
  echo "$launched" > "$log_dir/$name.pid"
}

step() {
  launch "$@"
  [ -z "$launched" ] || wait "$launched"
}

background() {
  launch "$@"
  [ -z "$launched" ] || pids+=("$launched")
}

# chain NAME FUNCTION: NAME.ended holds the chain's exit status once it and
# its own background steps have ended
chain() {
  ( trap "echo \$? > '$log_dir/$1.ended'" EXIT; "$2"; wait ) &
  pids+=($!)
}

# release levels, revision B and the metal-only ECOs
release_chain() {
  step flow-cluster make handoff-cluster
  needs flow-cluster
  wait_for test-checks
  background gate-cluster make -o test-spares test-flow-gate flow-gate-cluster check-final-cluster check-spares-cluster
  background early-cluster make early-cluster SIGNOFF_CORES=2
  background equiv-cluster make equiv-cluster EQUIV_STAGE=final

  step flow-top make handoff-top
  needs flow-top
  background gate-top make -o test-spares flow-gate-top check-floorplan check-final-top check-spares-top check-vt
  background early-top make early-top SIGNOFF_CORES=2
  background equiv-top make equiv-top EQUIV_STAGE=final
  background gatesim make scan-shift-cluster scan-shift-top reset-x-cluster reset-x-top

  step flow-revb make handoff-revb
  needs flow-revb
  background checks-revb make -o test-spares check-final-revb cluster-instances axi-pins check-spares-revb
  # revision B is proved in the top's proof folder
  wait_for equiv-top
  background equiv-revb make equiv-revb

  wait_for eco-sources
  step flow-m1 make eco-m1 eco-m1-revb
  needs flow-m1
  background checks-m1 make -o test-spares check-spares-m1 check-spares-m1-revb eco-m1-gatesim eco-m1-gatesim-revb \
    M1_GATE_TESTS="drop lite handover"
  background layers-m1 make eco-layers
  # both comparisons skip their bad case, which eco-sources ran, since they
  # would rewrite its files at once
  background ports-m1 make -o test-eco-trace-compare eco-trace-compare-a
  background ports-m1-revb make -o test-eco-trace-compare eco-trace-compare-b
  background frozen-m1 signoff run signoff/kvpu_top_m1.toml -j 2 --only lock,frozen,equiv,structure \
    --out build/signoff/kvpu_top-m1.frozen
  background frozen-m1-revb signoff run signoff/kvpu_top_revb_m1.toml -j 2 --only lock,frozen,equiv,structure \
    --out build/signoff/kvpu_top-revb-m1.frozen
}

# g1250 grade from the patched sources, and its revision B
grade_chain() {
  step flow-cluster-g1250 make synth-cluster-g1250 synth-top-g1250 check-synth-g1250 handoff-cluster-g1250
  needs flow-cluster-g1250
  wait_for test-checks
  background gate-cluster-g1250 make -o test-spares flow-gate-cluster-g1250 check-floorplan-cluster-g1250 \
    check-final-cluster-g1250 check-spares-cluster-g1250
  background early-cluster-g1250 make early-cluster-g1250 SIGNOFF_CORES=2
  background equiv-cluster-g1250 make equiv-cluster-g1250 EQUIV_STAGE=final

  step flow-top-g1250 make handoff-top-g1250
  needs flow-top-g1250
  background early-top-g1250 make early-top-g1250 SIGNOFF_CORES=2
  background equiv-top-g1250 make equiv-top-g1250 EQUIV_STAGE=final
  # the pin check reads the release's routed cluster and top
  wait_for flow-top release
  background gate-top-g1250 make -o test-spares flow-gate-top-g1250 check-floorplan-top-g1250 check-final-top-g1250 \
    check-spares-top-g1250 check-grade-pins \
    check-cluster-shares-g1250 check-revb-margin-g1250

  # the grade's revision B takes its pin places from the release's
  wait_for flow-revb release
  needs flow-top-g1250 flow-revb
  step handoff-revb-g1250 make handoff-revb-g1250
  needs handoff-revb-g1250
  # Its checks come after those of the release's revision B and of the grade
  # top, which write the same files, and its proof after the grade top's, in
  # the same folder. Their bad cases ran in test-checks, before any gate
  # simulation.
  wait_for checks-revb release
  wait_for gate-top-g1250
  background checks-revb-g1250 make -o test-spares -o test-revb-g1250-checks checks-revb-g1250
  wait_for equiv-top-g1250
  background equiv-revb-g1250 make equiv-revb-g1250
}

step lock make lock
step cases make cases-check
step inputs make eco-src "$(pwd -P)/build/flow_top/axi_pin_order.txt"

# Spare-cell checks skip the bad case (-o test-spares), which test-checks
# runs once, because each run rewrites the same files.
background test-checks make test-revb-checks test-revb-g1250-checks test-spares scan-shift-bad reset-x-bad test-noise-cures
background bench-cluster signoff run signoff/kvpu_cluster.toml -j 3 --only lock,design,bench,coverage,mutants \
  --out build/signoff/kvpu_cluster.bench
background bench-top signoff run signoff/kvpu_top.toml -j 3 --only lock,design,bench,coverage,mutants \
  --out build/signoff/kvpu_top.bench
chain release release_chain

# Without the patched sources the grade and the ECO sources are not run,
# since either would patch them again beside the other.
needs inputs
background eco-sources make eco-bench eco-bench-release eco-bench-bad eco-bench-handover-before eco-synth test-spares-eco test-eco-layers \
  test-eco-trace-compare
chain grade grade_chain

wait "${pids[@]}"
whole=$((SECONDS - start_all))

# results and times, in the order the steps started
passed=0
failed=0
failures=()

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($seconds s); last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log"
  fi
}

while read -r name; do
  if [ -f "$log_dir/$name.status" ]; then
    read -r status seconds start < "$log_dir/$name.status"
  else
    status=lost
    seconds=0
    start=$whole
    echo "$name left no status" >> "$log_dir/$name.log"
  fi
  echo "$start $name $status $seconds"
done < "$log_dir/steps" | sort -n -s -k 1,1 > "$log_dir/order"

printf '%-22s %6s %8s  %s\n' step start seconds status > "$log_dir/times.txt"
while read -r start name status seconds; do
  report "$name" "$status" "$seconds"
  case $status in
    0) result=pass ;;
    skipped) result="not run" ;;
    lost) result="no status" ;;
    *) result="fail ($status)" ;;
  esac
  printf '%-22s %6s %8s  %s\n' "$name" "$start" "$seconds" "$result" >> "$log_dir/times.txt"
done < "$log_dir/order"
printf '%-22s %6s %8s\n' "whole run" 0 "$whole" >> "$log_dir/times.txt"

for name in release grade; do
  status=$(cat "$log_dir/$name.ended" 2> /dev/null)
  if [ "${status:-none}" != 0 ]; then
    failed=$((failed + 1))
    failures+=("$name-chain")
    echo "FAIL the $name chain ended with status ${status:-none}"
  fi
done

echo
cat "$log_dir/times.txt"
echo "whole run: $whole s"
awk 'NF >= 5 && (least == "" || $5 < least) { least = $5; at = $1 }
  END { if (least == "") print "disk: no reading (resources.log)";
        else printf "disk: least %s GB free in the build folder at %s (resources.log)\n", least, at }' \
  "$log_dir/resources.log"

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
