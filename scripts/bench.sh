#!/usr/bin/env bash
# Straubing-DRE testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench}
period_ns=0.909
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

runs=(
  "+test=workload +seed=1"
  "+test=bank +seed=2"
  "+test=chain +seed=3"
  "+test=config +seed=4"
  "+test=backpressure +seed=5"
  "+test=reset +seed=6"
  "+test=tap +seed=7"
  "+test=mbist +seed=8 +sram_fault=u_cand_w2 +sram_fault_until_ns=8000"
  "+test=mbist_fault +seed=9 +sram_fault=u_cand_w2 +sram_fault_from_ns=5000"
  "+test=random +seed=10"
  "+test=random +seed=11"
  "+test=config +seed=105"
  "+test=queue_cut +seed=12"
  # Power-up with every register and memory bit at one, as gatesim also starts
  "+test=mbist +seed=8 +sram_fault=u_cand_w2 +sram_fault_until_ns=8000 +verilator+rand+reset+1"
)

# Runs that show an open case of the design, each under its row in signoff/pending
open_runs=()
declare -A open_key=()
for entry in "${open_runs[@]}"; do
  runs+=("${entry#* }")
  open_key["${entry#* }"]=${entry%% *}
done

# Collect sources
rtl=(rtl/dre_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/dre_pkg.sv ] || rtl+=("$file")
done

# Build the bench on two threads
echo "bench: building in $build"
mkdir -p "$build"
if ! verilator --binary --timing -j 2 --build-jobs 2 --output-split 20000 --output-split-cfuncs 5000 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module dre_tb -Mdir "$build" -o dre_tb \
    sim/fakeram_256x128.sv "${rtl[@]}" tb/dre_model.sv tb/dre_bench_pkg.sv tb/dre_tb.sv \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "bench: build failed"
  exit 1
fi

# Run every entry, or the numbered ones given as arguments
selected=("$@")
if [ ${#selected[@]} -eq 0 ]; then
  selected=($(seq 1 ${#runs[@]}))
fi

failed=0
open=0
start_all=$(date +%s.%N)
for number in "${selected[@]}"; do
  plusargs=${runs[$((number - 1))]}
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/dre_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )' "$log" | grep -v '^FIGURE ' | sed '/^\s*$/d' | tail -n 1)
  grep '^FIGURE ' "$log"
  key=${open_key[$plusargs]:-}
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    if [ -n "$key" ]; then
      # A passing run must leave the open list, so that its row cannot go stale
      printf 'bench: %-40s PASS  %6.2f s  but listed open as %s: remove the row and move the run up\n' \
        "$name" "$seconds" "$key"
      failed=$((failed + 1))
    else
      printf 'bench: %-40s PASS  %6.2f s\n' "$name" "$seconds"
    fi
  elif [ -n "$key" ] && grep -q "^$key " signoff/pending; then
    printf 'bench: %-40s OPEN  %6.2f s  (%s, %s)\n' "$name" "$seconds" "$key" "$log"
    grep -m 3 'ERROR' "$log"
    open=$((open + 1))
  else
    printf 'bench: %-40s FAIL  %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 5 'ERROR' "$log"
    failed=$((failed + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $start_all" | bc)
printf 'bench: %d of %d runs failed, %d open, %.1f s in all\n' "$failed" "${#selected[@]}" "$open" "$total"
[ $failed -eq 0 ]
