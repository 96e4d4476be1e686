#!/bin/bash
# ECO bench runner

usage() {
  cat <<'EOF'
Usage: eco/bench.sh [--release] [--netlist TOP BANK VERIFY] [--timeout SECONDS] FOLDER [RUN...]

Copies rtl/ and tb/ into FOLDER, applies eco/rtl.patch and eco/tb.patch to
the copies and runs each named bench run in the simulator named by SIM. With
no run named, every run of the patched tb/bench.mk is taken.

  --release   leave the RTL as released, without eco/rtl.patch
  --netlist   simulate gate netlists of the top and its two partitions
  --timeout   stop a run after this many seconds and count it as failed
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
patch_rtl=1
netlists=()
limit=0
while [ $# -gt 0 ]; do
  case $1 in
    --release) patch_rtl=0; shift ;;
    --netlist) [ $# -ge 4 ] || usage; netlists=("$2" "$3" "$4"); shift 4 ;;
    --timeout) [ $# -ge 2 ] || usage; limit=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) echo "bench: unknown option $1"; usage ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || usage
folder=$1
shift

if [ -z "${SIM:-}" ]; then
  echo "bench: SIM is not set, set it to the simulator command of tools/tools.mk"
  exit 2
fi

# Copy and patch
# The folder is emptied first, so only an empty one or one of an earlier
# run is taken.
if [ -d "$folder" ] && [ -n "$(ls -A "$folder")" ] && [ ! -f "$folder/files.f" ]; then
  echo "bench: $folder holds other files, name an empty folder or one of an earlier run"
  exit 2
fi
echo "bench: copying rtl/ and tb/ into $folder"
rm -rf "$folder" && mkdir -p "$folder/logs" || exit 1
folder=$(cd "$folder" && pwd)
cp -r "$root/rtl" "$root/tb" "$folder/" || exit 1
if [ $patch_rtl -eq 1 ]; then
  echo "bench: applying eco/rtl.patch"
  patch -s -p1 -d "$folder" < "$root/eco/rtl.patch" || { echo "bench: eco/rtl.patch does not apply"; exit 1; }
else
  echo "bench: RTL as released, without eco/rtl.patch"
fi
echo "bench: applying eco/tb.patch"
patch -s -p1 -d "$folder" < "$root/eco/tb.patch" || { echo "bench: eco/tb.patch does not apply"; exit 1; }

# Read a variable of a make file
make_value() {
  make -s --no-print-directory -f "$1" --eval "bench_value: ; @echo \$($2)" bench_value
}

period=$(make_value "$folder/tb/bench.mk" BENCH_PERIOD_NS)
runs=("$@")
[ ${#runs[@]} -gt 0 ] || read -r -a runs <<< "$(make_value "$folder/tb/bench.mk" BENCH_RUNS)"

# Write the file list of the copy
# A netlist brings its own clock-gate cells, so the bench's model of one is
# left out there.
list=$folder/files.f
flags=()
if [ ${#netlists[@]} -eq 0 ]; then
  sed "s|^|$folder/|" "$folder/rtl/files.f" > "$list"
else
  echo "bench: building the cell models"
  make -s --no-print-directory -C "$root" build/netlist/cells_L.v build/netlist/cells_SL.v || exit 1
  read -r -a flags <<< "$(cd "$root" && make_value tools/netlist_sim.mk NETLIST_SIM_FLAGS)"
  : > "$list"
  for file in "$root/build/netlist/cells_L.v" "$root/build/netlist/cells_SL.v" "${netlists[@]}"; do
    [ -f "$file" ] || { echo "bench: no file $file"; exit 1; }
    realpath "$file" >> "$list"
  done
  echo "bench: netlists ${netlists[*]}"
fi
skip='^-f rtl/files.f'
[ ${#netlists[@]} -gt 0 ] && skip="$skip|^tb/icg_cell_model.sv"
grep -v -E "$skip" "$folder/tb/files.f" | sed "s|^|$folder/|" >> "$list"
echo "bench: file list $list, ${#runs[@]} runs"

# Run and judge each, as tb/bench.mk does
stop=()
[ "$limit" -gt 0 ] && stop=(timeout "$limit")
failed=0
for run in "${runs[@]}"; do
  log=$folder/logs/$run.log
  echo "bench $run: running"
  start=$(date +%s.%N)
  (cd "$folder" && "${stop[@]}" $SIM "${flags[@]}" -f files.f --top dde_top_tb +test="$run" +period_ns="$period") \
    > "$log" 2>&1
  status=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  if [ $status -eq 0 ] && [ "$(grep -E '^(BENCH|FIGURE|\[)' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log"; then
    echo "bench $run: pass ($seconds s)"
  else
    [ "$limit" -gt 0 ] && [ $status -eq 124 ] && echo "bench $run: stopped after $limit s"
    echo "bench $run: FAIL ($seconds s), see $log"
    grep -m 1 "BENCH FAIL" "$log"
    failed=$((failed + 1))
  fi
done

echo "bench: $((${#runs[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
