#!/usr/bin/env bash
# Scan shift through every chain
#
# Usage: scripts/scan_shift.sh [DESIGN [CHAINS]]
#   DESIGN  a scanned database (.odb) or netlist (.v), default build/dre/4_place.odb
#   CHAINS  the chain list that the flow wrote, default build/dre/reports/scan_chains.txt
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build_dir=${BUILD:-build/dre}
design=${1:-$build_dir/4_place.odb}
chain_file=${2:-$build_dir/reports/scan_chains.txt}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=${CHECKS_BUILD:-build/checks}/scan_shift
chains=16
mkdir -p "$work"

fail() {
  echo "scan: FAIL: $*"
  exit 1
}

for tool in iverilog vvp awk; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -s "$design" ] || fail "no design $design"
[ -s "$chain_file" ] || fail "no chain list $chain_file"
name=$(basename "$design")
name=${name%.*}

# Write the netlist of a database, leaving out cells without signal pins
# Fillers, taps and decaps have no simulation model and no function.
if [[ "$design" == *.odb ]]; then
  netlist=$work/$name.v
  rm -f "$netlist"
  echo "scan: writing $netlist from $design"
  cat > "$work/write_netlist.tcl" <<EOF
read_db $design
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set signal 0
    foreach mterm [\$master getMTerms] {
      if {[\$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!\$signal} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist
EOF
  openroad -exit -no_init -no_splash "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -n 5 "$work/write_netlist.log"; fail "openroad could not write the netlist"; }
  [ -s "$netlist" ] || fail "openroad wrote no netlist"
else
  netlist=$design
fi

# Read the chain list
# Each SDFH inverts, so the flop at an even order gives scan_in inverted.
echo "scan: reading $chain_file"
awk -v chains=$chains -v summary="$work/chains.txt" -v members="$work/members.txt" '
  function complain(text) {
    if (++bad <= 10) print "scan: " text
  }
  /^[[:space:]]*(#|$)/ { next }
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $4 !~ /^[+-]$/ {
    complain("unparsed line " NR ": " $0); next
  }
  {
    chain = $1 + 0; order = $2 + 0; inst = $3; gsub(/\\/, "", inst)
    if (chain >= chains) { complain("line " NR " names chain " chain); next }
    if (order != count[chain]) {
      complain("line " NR " gives order " order " in chain " chain ", expected " count[chain])
    }
    if ($4 != (order % 2 == 0 ? "-" : "+")) {
      complain("line " NR " gives polarity " $4 " at order " order)
    }
    if (inst in seen) complain(inst " is listed twice")
    seen[inst] = 1
    count[chain]++
    last[chain] = $4
    print inst > members
  }
  END {
    for (chain = 0; chain < chains; chain++) {
      if (count[chain] == 0) complain("chain " chain " is empty")
      printf "%d %d %d\n", chain, count[chain], last[chain] == "-" > summary
    }
    if (bad > 10) print "scan: " bad " faults in all"
    exit bad > 0
  }' "$chain_file" || fail "the chain list does not read"

# Check the balance
read -r shortest longest total < <(awk 'NR == 1 { low = $2; high = $2 }
  { low = $2 < low ? $2 : low; high = $2 > high ? $2 : high; sum += $2 }
  END { print low, high, sum }' "$work/chains.txt")
echo "scan: $total flops in $chains chains of $shortest to $longest"
[ $((longest - shortest)) -le 1 ] || fail "chains differ by $((longest - shortest)) flops"

# Find every flop and latch of the netlist
# The synchronizers and the TAP are kept off the chains by design.
awk '$1 ~ /^(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$/ {
    inst = $2; sub(/^\\/, "", inst); sub(/\($/, "", inst)
    print inst, $1
  }' "$netlist" > "$work/storage.txt"
[ -s "$work/storage.txt" ] || fail "no flops found in $netlist"
excepted='^(u_reset_sync|u_trst_sync|u_start_sync|u_done_sync|u_fail_sync|u_tap)\.'
echo "scan: $(wc -l < "$work/storage.txt") flops and latches in the netlist," \
  "$(grep -cE "$excepted" "$work/storage.txt") of them in the synchronizers and the TAP"

# Compare the netlist with the chain list
awk -v excepted="$excepted" '
  FNR == NR { listed[$1] = 1; next }
  {
    found[$1] = 1
    if ($1 in listed) {
      if ($2 !~ /^SDF/) { printf "scan: %s is listed but is a %s\n", $1, $2; bad++ }
    } else if ($1 !~ excepted) {
      if (++missing <= 10) printf "scan: %s (%s) is on no chain\n", $1, $2
      bad++
    }
  }
  END {
    for (inst in listed) {
      if (!(inst in found)) {
        if (++absent <= 10) printf "scan: listed flop %s is not in the netlist\n", inst
        bad++
      }
    }
    if (missing > 10) printf "scan: %d flops in all are on no chain\n", missing
    if (absent > 10) printf "scan: %d listed flops in all are not in the netlist\n", absent
    exit bad > 0
  }' "$work/members.txt" "$work/storage.txt" || fail "the chains do not cover the flops"

# Map every Vt flavour onto the RVT models, the only ones the kit provides,
# and drop instances without connections, which have no model
sed -E -e '/^\s*[A-Za-z0-9_]+\s+\S+\s*\(\s*\);\s*$/d' -e 's/(_ASAP7_75t_)(SL|L|SRAM)\b/\1R/g' \
  "$netlist" > "$work/$name.rvt.v" || fail "cannot copy $netlist"
libraries=()
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v; do
  [ -s "$cells/$model" ] || fail "no cell model $cells/$model"
  libraries+=(-l "$cells/$model")
done

# Build and run the shift
echo "scan: building the shift testbench"
if ! iverilog -g2012 -s scan_shift_tb -o "$work/$name.vvp" \
    sim/fakeram_256x128.sv "$work/$name.rvt.v" tests/cases/scan_shift_tb.sv "${libraries[@]}" \
    > "$work/$name.build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/$name.build.log" | head -n 20
  fail "the testbench does not build (log $work/$name.build.log)"
fi
echo "scan: shifting at 10 ns with test_mode and scan_en high"
start=$(date +%s)
timeout "${SCAN_TIMEOUT:-3600}" vvp -n "$work/$name.vvp" +chains="$work/chains.txt" > "$work/$name.run.log" 2>&1
code=$?
grep -E '^(scan|SCAN)' "$work/$name.run.log"
echo "scan: simulation took $(( $(date +%s) - start )) s (log $work/$name.run.log)"
[ $code -eq 124 ] && fail "the simulation did not finish"
[ $code -eq 0 ] || fail "vvp exited with $code"
last=$(sed '/^\s*$/d' "$work/$name.run.log" | grep -v '\$finish called' | tail -n 1)
if grep -q 'SCAN FAIL' "$work/$name.run.log" || [ "$last" != "SCAN PASS" ]; then
  fail "$name"
fi
echo "scan: PASS on $name"
