#!/usr/bin/env bash
# Unknown-state check after reset
#
# Usage: scripts/xcheck.sh            the RTL
#        scripts/xcheck.sh NETLIST    a gate netlist, such as build/dre/6_final.v
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
build=${CHECKS_BUILD:-build/checks}/xcheck
netlist=${1:-}
design=${XCHECK_DESIGN:-design.json}
mkdir -p "$build"

fail() {
  echo "xcheck: FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

# Collect the design sources
if [ -z "$netlist" ]; then
  name=rtl
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("'$design'"))["files"]))') \
    || fail "cannot read the source list of $design"
  models=(asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
  echo "xcheck: RTL from $design"
else
  [ -s "$netlist" ] || fail "no netlist $netlist"
  name=$(basename "$netlist" .v)

  # Map every Vt flavour onto the RVT models, the only ones the kit provides,
  # and drop instances without connections (taps and fillers), which have no
  # model. The flavours share function and pins, so neither changes logic.
  sources="$build/$name.rvt.v"
  sed -E -e '/^\s*[A-Za-z0-9_]+\s+\S+\s*\(\s*\);\s*$/d' -e 's/(_ASAP7_75t_)(SL|L|SRAM)\b/\1R/g' \
    "$netlist" > "$sources" || fail "cannot copy $netlist"
  models=(asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v
          asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v)
  echo "xcheck: netlist $netlist"
fi

libraries=()
for model in "${models[@]}"; do
  [ -s "$cells/$model" ] || fail "no cell model $cells/$model"
  libraries+=(-l "$cells/$model")
done

# Build the testbench with Icarus
echo "xcheck: building $build/$name.vvp"
# shellcheck disable=SC2086
if ! iverilog -g2012 -s xcheck_tb -o "$build/$name.vvp" \
    sim/fakeram_256x128.sv $sources tests/cases/xcheck_tb.sv "${libraries[@]}" \
    > "$build/$name.build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$build/$name.build.log" | grep -E 'error|Error|Unknown' | head -n 20
  fail "the testbench does not build on $name (log $build/$name.build.log)"
fi

# Run it, with a time limit on top of the bench's own watchdog
echo "xcheck: running"
start=$(date +%s)
timeout "${XCHECK_TIMEOUT:-3600}" vvp -n "$build/$name.vvp" > "$build/$name.run.log" 2>&1
code=$?
grep -E '^(xcheck|XCHECK)' "$build/$name.run.log"
echo "xcheck: simulation took $(( $(date +%s) - start )) s (log $build/$name.run.log)"
[ $code -eq 124 ] && fail "the simulation did not finish"
[ $code -eq 0 ] || fail "vvp exited with $code"

# Judge the last line
last=$(sed '/^\s*$/d' "$build/$name.run.log" | grep -v '^VCD\|\$finish called' | tail -n 1)
if grep -q 'XCHECK FAIL' "$build/$name.run.log" || [ "$last" != "XCHECK PASS" ]; then
  fail "$name"
fi
echo "xcheck: PASS on $name"
