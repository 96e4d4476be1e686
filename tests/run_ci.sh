#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

# Run one step and count it
# CI_SKIP names steps to leave out.
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if [[ " ${CI_SKIP:-} " == *" $name "* ]]; then
    echo "ci: $name skipped"
    return
  fi
  echo "ci: $name started"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "$log_dir/$name.log"
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s, see $log_dir/$name.log"
  fi
}


# Unit tests
step test-bank make test-bank
step test-verify make test-verify

# Testbench and its sign-off checks on the RTL
step signoff-top-bench signoff run signoff/dde_top.toml --only design,bench,coverage --out build/ci/signoff_top_bench
step signoff-top-mutants signoff run signoff/dde_top.toml --only mutants -j 4 --out build/ci/signoff_top_mutants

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

# Flow at full size, partitions to GDS and their gates
for level in dde_bank dde_verify; do
  step "flow-$level" make "gds-$level" "check-flow-$level"
done

# Floorplan and scan targets of the placed partitions
for level in dde_bank dde_verify; do
  step "floorplan-$level" make "check-floorplan-$level"
done

# Constraints and taps of the placed partitions
for level in dde_bank dde_verify; do
  step "early-$level" early_signoff "$level"
done

# Layout targets of the routed partitions
for level in dde_bank dde_verify; do
  step "layout-$level" make "check-layout-$level"
done

# Final netlists against the RTL
for level in dde_bank dde_verify; do
  step "equiv-$level" make "equiv-final-$level"
done

# Top to GDS on the partitions' views and layouts
step flow-dde_top make gds-dde_top check-flow-dde_top
step floorplan-dde_top make check-floorplan-dde_top
step early-dde_top early_signoff dde_top
step layout-dde_top make check-layout-dde_top
step equiv-dde_top make equiv-final-dde_top

# Latency of the routed top and flat timing across the levels
step latency make check-latency-final
step flat-timing make flat-timing

# Own checks on their bad inputs
step cases make check-cases

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
