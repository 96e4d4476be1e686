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
step() {
  local name=$1
  shift
  local start=$(date +%s)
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


# Locked limits and protocol-independent unit tests
step lock signoff lock
step test-bank make test-bank
step test-verify make test-verify

# Testbench and its sign-off checks on the RTL
step signoff-top-bench signoff run signoff/dde_top.toml --only lock,design,bench --out build/ci/signoff_top_bench

# Flow at full size, partitions through placement
for level in dde_bank dde_verify; do
  step "flow-$level" make "place-$level"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
