#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status "$log_dir"/*.placed

# Every step in the order of the summary
steps=(test-bank test-verify signoff-top-bench signoff-top-mutants
  flow-dde_bank flow-dde_verify floorplan-dde_bank floorplan-dde_verify
  early-dde_bank early-dde_verify layout-dde_bank layout-dde_verify
  equiv-dde_bank equiv-dde_verify
  flow-dde_top floorplan-dde_top early-dde_top layout-dde_top equiv-dde_top
  latency flat-timing budgets cases)

# Run one step and note its result
# CI_SKIP names steps to leave out. The lanes below run side by side, so a
# result goes to a file of its own, and the summary reads them all.
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if [[ " ${CI_SKIP:-} " == *" $name "* ]]; then
    echo "ci: $name skipped"
    echo skipped > "$log_dir/$name.status"
    return
  fi
  echo "ci: $name started"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
    echo passed > "$log_dir/$name.status"
  else
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s, see $log_dir/$name.log"
    echo failed > "$log_dir/$name.status"
  fi
}

# Wait until a file appears or the lane that writes it has ended
wait_for() {
  local lane=$1
  shift
  while kill -0 "$lane" 2>/dev/null; do
    for file in "$@"; do
      [ -e "$file" ] && return
    done
    sleep 2
  done
}

# Copy the sources without build/
# The sign-off command reads the layout files of build/ when they exist.
# The testbench checks run from this copy, so that they judge the RTL alone
# while the flow writes the layouts beside them.
source_copy=$log_dir/source
rm -rf "$source_copy"
mkdir -p "$source_copy"
tar -C . --exclude=./build --exclude=./.git -cf - . | tar -C "$source_copy" -xf -

rtl_signoff() {
  local out=$PWD/$log_dir/$1
  shift
  (cd "$source_copy" && signoff run signoff/dde_top.toml "$@" --out "$out")
}

# Early sign-off of a placed level
# Its best verdict is PARTIAL, and no check may fail.
early_signoff() {
  local output
  local status
  output=$(signoff run "signoff/$1.toml" -j 4 --early "build/$1/place.def" --out "build/ci/early_$1" 2>&1)
  status=$?
  echo "$output"
  [ "$status" -eq 0 ] && [[ "$(tail -n 1 <<< "$output")" == "SIGNOFF PARTIAL"* ]] && ! grep -q '^FAIL' <<< "$output"
}

# Partition to GDS with its views, gate, layout targets and equivalence
# Each make checks the content stamps of the level's stages, and two makes
# on the same stamps at once race on their temporary files. These are the
# only makes that touch a partition's stamps, and they end before the top's
# flow starts.
partition_lane() {
  local level=$1
  step "flow-$level" make "gds-$level" "views-$level" "check-flow-$level"
  step "layout-$level" make "check-layout-$level"
  step "equiv-$level" make "equiv-final-$level"
}

# Top to GDS and its gate, marking the placed top on the way
top_flow() {
  make place-dde_top || return 1
  touch "$log_dir/dde_top.placed"
  make gds-dde_top check-flow-dde_top
}

# Mutants of the top testbench, the longest step that needs no layout
step signoff-top-mutants rtl_signoff signoff_top_mutants --only mutants -j 4 &
mutants_lane=$!

# Partitions side by side
partition_lane dde_bank &
bank_lane=$!
partition_lane dde_verify
wait "$bank_lane"

# Top flow, then the checks that take its stamps
{
  step flow-dde_top top_flow
  step layout-dde_top make check-layout-dde_top
  step equiv-dde_top make equiv-final-dde_top
  step cases make check-cases
} &
top_lane=$!

# Unit tests and the testbench on the RTL
step test-bank make test-bank
step test-verify make test-verify
step signoff-top-bench rtl_signoff signoff_top_bench --only design,bench,coverage -j 4

# Floorplan and scan targets, then constraints and taps, of the placed partitions
for level in dde_bank dde_verify; do
  step "floorplan-$level" make "check-floorplan-$level"
done
for level in dde_bank dde_verify; do
  step "early-$level" early_signoff "$level"
done

# Placed top while its later stages run
wait_for "$top_lane" "$log_dir/dde_top.placed" "$log_dir/flow-dde_top.status"
step floorplan-dde_top make check-floorplan-dde_top
step early-dde_top early_signoff dde_top

# Latency of the routed top and flat timing across the levels
wait_for "$top_lane" "$log_dir/flow-dde_top.status"
step latency make check-latency-final
step flat-timing make flat-timing
step budgets make check-budgets

wait "$top_lane" "$mutants_lane"

# Count the results
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  result=$(cat "$log_dir/$name.status" 2>/dev/null || echo missing)
  case $result in
    passed) passed=$((passed + 1)) ;;
    skipped) ;;
    *)
      failed=$((failed + 1))
      failures+=("$name")
      ;;
  esac
done

# Show the end of every failed step's log
for name in "${failures[@]}"; do
  if [ -e "$log_dir/$name.log" ]; then
    echo "ci: end of $log_dir/$name.log"
    tail -n 40 "$log_dir/$name.log"
  else
    echo "ci: $name left no result"
  fi
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
