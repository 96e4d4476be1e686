#!/usr/bin/env bash
# Full sign-off from an empty build
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_logs
started=$(date +%s)
results=()
misses=0

# Refuse a build folder that holds results
# A run must start empty, so that every result comes from committed files.
if [ -n "$(ls -A build 2>/dev/null | grep -v -x -e signoff_logs)" ] && [ "${SIGNOFF_KEEP_BUILD:-0}" != 1 ]; then
  echo "signoff: build/ is not empty; empty it, or set SIGNOFF_KEEP_BUILD=1 to judge what it holds"
  exit 2
fi
mkdir -p "$log_dir"

# Tell whether signoff/pending lists a key
pending() {
  grep -q -E "^$1([[:space:]]|$)" signoff/pending
}

# Run one step into its log and note the result
# A failed step is a miss unless signoff/pending lists its key.
step() {
  local key=$1
  shift
  local start=$(date +%s)
  echo "signoff: $key started"
  if "$@" > "$log_dir/$key.log" 2>&1; then
    results+=("pass     $key ($(( $(date +%s) - start )) s)")
  elif pending "$key"; then
    results+=("pending  $key ($(( $(date +%s) - start )) s), see $log_dir/$key.log")
  else
    results+=("FAIL     $key ($(( $(date +%s) - start )) s), see $log_dir/$key.log")
    misses=$((misses + 1))
  fi
  echo "signoff: ${results[-1]}"
}

# Run the sign-off command on one level and note its verdict
# The run writes its figures to runs/signoff.csv, which a release commits.
# SIGNOFF OPEN exits 0, since every check that failed is pending. With
# SIGNOFF_RELEASE=1 the release bars apply instead. Nothing may then be
# open, and the figures are compared with runs/signoff.csv, which the
# sign-off command does not write in the same run.
judge_mode=(--record)
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  judge_mode=(--release)
fi
judge() {
  local level=$1
  shift
  local start=$(date +%s)
  local log=$log_dir/signoff_$level.log
  echo "signoff: $level judged"
  signoff run "signoff/$level.toml" "$@" "${judge_mode[@]}" > "$log" 2>&1
  local status=$?
  local verdict=$(tail -n 1 "$log")
  if [ "$status" -ne 0 ]; then
    misses=$((misses + 1))
    verdict="$verdict (exit $status)"
  fi
  results+=("$(printf '%-8s %s' "$level" "$verdict") ($(( $(date +%s) - start )) s), see $log")
  echo "signoff: ${results[-1]}"
}

# Build every level, partitions first
step build-partitions make -j 2 gds-dde_bank views-dde_bank gds-dde_verify views-dde_verify
step build-dde_top make gds-dde_top

# Judge each level, one whole run at a time
# SIGNOFF_LEVELS names fewer levels, to judge again only what a change
# touched in a build that is kept.
levels=${SIGNOFF_LEVELS:-dde_bank dde_verify dde_top}
for level in $levels; do
  if [ "$level" = dde_top ]; then
    judge "$level" -j 8
  else
    judge "$level" -j 4
  fi
done

# Own checks on the built layouts
for level in dde_bank dde_verify dde_top; do
  step "check-flow-$level" make "check-flow-$level"
  step "check-floorplan-$level" make "check-floorplan-$level"
  step "check-layout-$level" make "check-layout-$level"
  step "equiv-final-$level" make "equiv-final-$level"
done
step check-netlist make check-netlist
step check-latency-final make check-latency-final
step flat-timing make flat-timing
step check-budgets make check-budgets
step check-clock make check-clock
step check-cases make check-cases

# Hand-off views of every level
step views make views

echo
echo "signoff: summary"
printf '  %s\n' "${results[@]}"
echo "signoff: $misses misses that signoff/pending does not list, $(( ($(date +%s) - started) / 60 )) minutes in all"
[ "$misses" -eq 0 ]
