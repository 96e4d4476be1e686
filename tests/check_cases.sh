#!/usr/bin/env bash
# Own checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

flow_build=${FLOW_BUILD:-build}
cases=$flow_build/cases
rm -rf "$cases"
mkdir -p "$cases"
detected=0
missed=0

# Run a check that must fail and find its message in the log
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$cases/$name.log
  local start=$(date +%s)
  echo "cases: $name"
  if "$@" > "$log" 2>&1; then
    missed=$((missed + 1))
    tail -n 20 "$log"
    echo "cases: $name MISSED, the check passed on a bad input, see $log"
  elif ! grep -q -E -- "$pattern" "$log"; then
    missed=$((missed + 1))
    tail -n 20 "$log"
    echo "cases: $name MISSED, the check failed without '$pattern', see $log"
  else
    detected=$((detected + 1))
    grep -E -- "$pattern" "$log" | head -n 3 | sed 's/^/  /'
    echo "cases: $name detected in $(( $(date +%s) - start )) s"
  fi
}

# Floorplan of a bank whose SRAM pair faces one way
expect_failure floorplan-orientation 'is N and N, not FN and N' \
  python3 tests/check_floorplan.py dde_bank --def tests/cases/floorplan_bad_bank.def

# Floorplan of a bank whose clock pin stands at its east end
expect_failure floorplan-clock-pin 'clk at x 90.00 is not within 10% of the bank' \
  python3 tests/check_floorplan.py dde_bank --def tests/cases/floorplan_bank_clock.def

# Layout targets on a small L with every fault
layout=(python3 tests/check_layout.py tests/cases/layout_bad.def --lef tests/cases/layout_bad.lef)
expect_failure layout-utilization 'FAIL utilization .* outside' "${layout[@]}"
expect_failure layout-slvt 'FAIL SLVT share' "${layout[@]}"
expect_failure layout-channel 'FAIL channel u_bank0 to u_bank1' "${layout[@]}"
expect_failure layout-layers 'FAIL net clk is routed on M8' "${layout[@]}"

# Layout targets on a DEF cut short
head -n 14 tests/cases/layout_bad.def > "$cases/layout_cut.def"
expect_failure layout-cut 'cannot run' \
  python3 tests/check_layout.py "$cases/layout_cut.def" --lef tests/cases/layout_bad.lef

# Port budgets with a port over its budget and one without a budget
budgets=(python3 tests/check_budgets.py tests/cases/budgets_bad/budgets.txt --constraints tests/cases/budgets_bad)
expect_failure budgets-over 'FAIL dde_verify input idx_rsp_hit takes 346.3 ps outside, over its 340 ps' "${budgets[@]}"
expect_failure budgets-unmatched 'FAIL dde_bank output mystery_port has no budget' "${budgets[@]}"

# Port budgets with a pending row that excuses nothing
expect_failure budgets-pending-stale 'FAIL pending row budget-dde_bank-buf_read_valid excuses no port' \
  "${budgets[@]}" --pending tests/cases/budgets_pending_stale.txt

# Port budgets with a read-back input over the budget in verify's own constraints
expect_failure budgets-readback 'FAIL dde_verify input rb_rdata takes 515.8 ps outside, over its 490 ps' \
  python3 tests/check_budgets.py tests/cases/budgets_readback.txt

# Port budgets from a table cut short
head -n 1 tests/cases/budgets_bad/budgets.txt > "$cases/budgets_cut.txt"
expect_failure budgets-cut 'cannot run' \
  python3 tests/check_budgets.py "$cases/budgets_cut.txt" --constraints tests/cases/budgets_bad

# Spare groups with a kind missing, an open input and a hole in the rows
spares=(python3 tests/check_spares.py tests/cases/spares_bad.def)
expect_failure spares-kind 'FAIL spare_g02 has no and' "${spares[@]}"
expect_failure spares-input 'FAIL spare_g03_nand_0/B floats' "${spares[@]}"
expect_failure spares-reach 'FAIL row point .* from the nearest complete group' "${spares[@]}"

# Spare groups on a DEF cut short
head -n 40 tests/cases/spares_bad.def > "$cases/spares_cut.def"
expect_failure spares-cut 'cannot run' python3 tests/check_spares.py "$cases/spares_cut.def"

# Flat timing of a two-level case whose crossing misses its clock
flat=(make --no-print-directory flat-timing FLOW_BUILD="$flow_build" FLAT_TOP=case_top
  FLAT_TOP_NETLIST=tests/cases/flat/case_top.v FLAT_TOP_SPEF=tests/cases/flat/case_top.spef
  FLAT_PARTITIONS=case_part:u_part0,u_part1 FLAT_case_part=tests/cases/flat/case_part
  FLAT_SDC_func=tests/cases/flat/func.sdc)
expect_failure flat-setup 'FAIL setup misses by .* in func at slow' \
  "${flat[@]}" FLAT_DIR="$cases/flat" FLAT_SDC_shift=tests/cases/flat/shift.sdc

# Flat timing with the shift mode's constraints missing
expect_failure flat-section 'FAIL cannot read shift slow' \
  "${flat[@]}" FLAT_DIR="$cases/flat_section" FLAT_SDC_shift="$cases/missing.sdc"

# Flat timing without a routed top
expect_failure flat-missing 'cannot run, missing' \
  make --no-print-directory flat-timing FLOW_BUILD="$flow_build" FLAT_DIR="$cases/flat_missing" \
  FLAT_TOP_NETLIST="$cases/missing.v"

# Clock targets on a good report, which must pass
# A judge that fails every report is caught here.
echo "cases: clock-good"
if python3 tests/clock_report.py tests/cases/clock_good.rpt > "$cases/clock-good.log" 2>&1; then
  echo "cases: clock-good passed"
else
  missed=$((missed + 1))
  tail -n 20 "$cases/clock-good.log"
  echo "cases: clock-good MISSED, the judge rejects a good report, see $cases/clock-good.log"
fi

# Clock targets with bank 2's registers past the insertion target at SS
expect_failure clock-insertion 'FAIL insertion at SS in func: the registers of u_bank2 reach 431.2 ps' \
  python3 tests/clock_report.py tests/cases/clock_late_bank.rpt

# Clock targets with banks' trees of release 1.1, 207 ps deep
expect_failure clock-bank-tree 'FAIL tree at SS: the latest register of u_bank1 sees the clock 208.2 ps after its pin' \
  python3 tests/clock_report.py tests/cases/clock_deep_bank.rpt

# Clock targets with a pending row that excuses nothing
expect_failure clock-pending 'FAIL pending row clock-insertion-u_bank3 excuses no missed target' \
  python3 tests/clock_report.py tests/cases/clock_good.rpt --pending tests/cases/clock_pending_stale.txt

# Clock report cut short in its second section
head -n 40 tests/cases/clock_good.rpt > "$cases/clock_cut.rpt"
expect_failure clock-cut 'FAIL cannot read func typical' python3 tests/clock_report.py "$cases/clock_cut.rpt"

# Clock report without the line of the spare flops
grep -v '^spares clk' tests/cases/clock_good.rpt > "$cases/clock_no_spares.rpt"
expect_failure clock-no-spares 'no line of clk spare flops in func slow' \
  python3 tests/clock_report.py "$cases/clock_no_spares.rpt"

# Clock report without a routed top
expect_failure clock-missing 'clock: cannot run, missing' \
  make --no-print-directory check-clock FLOW_BUILD="$flow_build" CLOCK_BUILD="$cases/missing" \
  CLOCK_DIR="$cases/clock_missing" CLOCK_REPORT="$cases/clock_missing.rpt"

# Link latency with bank 1's probe response one cycle late
expect_failure latency-late-probe 'FAIL +index probe latency equal' \
  make --no-print-directory case-latency-late-probe FLOW_BUILD="$flow_build" NETLIST_BUILD="$cases/netlist"

# Link latency without the final top netlist
expect_failure latency-final-missing 'no netlist of dde_top' \
  make --no-print-directory check-latency-final FLOW_BUILD="$flow_build" NETLIST_BUILD="$cases/netlist" \
  LATENCY_FINAL_TOP="$cases/missing.v"

# Four-state reset on a bank whose ready flop has no reset
expect_failure xcheck-unreset 'idx_ready' \
  make --no-print-directory check-x-dde_bank FLOW_BUILD="$flow_build" NETLIST_BUILD="$cases/netlist" \
  XCHECK_STAGES=layout NETLIST_dde_bank=tests/cases/xcheck_bank_unreset.v

# Equivalence of a netlist with one wrong gate
expect_failure equiv-gate "${EQUIV_DIFFERENCE:?the equivalence verdict pattern is not set}" \
  make --no-print-directory case-equiv-gate FLOW_BUILD="$flow_build"

echo "cases: $detected detected, $missed missed"
[ "$missed" -eq 0 ]
