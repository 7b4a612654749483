#!/bin/bash
# usage: scripts/scan_shift.sh NETLIST CHAIN_REPORT
# CHAIN_REPORT is the log of the stitching step (3_3_place_gp.log), with one "scan chain" line a chain.
set -uo pipefail
cd "$(dirname "$0")/.."

name=scan_shift
fail() {
  echo "CHECK FAIL $name: $*"
  exit 1
}

netlist=${1:-}
report=${2:-}
[ -f "$netlist" ] || fail "netlist '$netlist' not found"
[ -f "$report" ] || fail "chain report '$report' not found"
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

label=$(basename "$netlist")
out=build/checks/scan_shift/${label%%.*}
rm -rf "$out"
mkdir -p "$out"

# chain lengths
plusargs=()
for chain in $(seq 0 11); do
  length=$(sed -nE "s/.*scan chain +$chain: +([0-9]+) flops.*/\1/p" "$report")
  [ "$(echo "$length" | wc -w)" = 1 ] || fail "the chain report gives no single length for chain $chain"
  plusargs+=("+length$chain=$length")
done
[ "$(grep -cE "scan chain +[0-9]+:" "$report")" = 12 ] || fail "the chain report does not list exactly 12 chains"

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$platform/verilog/stdcell
python3 scripts/sim_models.py --out $out/models.v --flavours R,L,SL $cells/asap7sc7p5t_*_RVT_TT_*.v $cells/empty.v \
  $platform/verilog/fakeram_256x64.v $platform/verilog/fakeram7_256x34.v \
  || fail "the kit's models could not be prepared"

iverilog -g2012 -o $out/scan_shift.vvp -s scan_shift_tb scripts/scan_shift_tb.sv "$netlist" $out/models.v \
  > $out/iverilog.log 2>&1 || fail "iverilog failed, see $out/iverilog.log"
timeout 3600 vvp -n $out/scan_shift.vvp "${plusargs[@]}" > $out/sim.log 2>&1 \
  || fail "simulation failed, see $out/sim.log"

grep "^chain " $out/sim.log
figure=$(grep "^FIGURE scan_chains_failed " $out/sim.log) || fail "the simulation printed no result, see $out/sim.log"
echo "$figure"
count=${figure##* }
[ "$count" = 0 ] || fail "$count of 12 chains did not shift their pattern through"
echo "CHECK PASS $name"
