#!/bin/bash
# usage: scripts/idle_power.sh NETLIST DATABASE
# NETLIST is the final netlist (6_final.v) and DATABASE the routed database that it was written from.
set -uo pipefail
cd "$(dirname "$0")/.."

name=idle_power
fail() {
  echo "CHECK FAIL $name: $*"
  exit 1
}

netlist=${1:-}
database=${2:-}
[ -f "$netlist" ] || fail "netlist '$netlist' not found"
[ -f "$database" ] || fail "database '$database' not found"
for tool in verilator yosys openroad python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
threads=${THREADS:-3}

label=$(basename "$netlist")
out=build/checks/idle_power/${label%%.*}
rm -rf "$out"
mkdir -p "$out"

# cell models
# Yosys writes each cell's function from Liberty. It leaves out the clock gates, whose latch is modelled here.
liberty=()
for family in AO_{L,R,SL}VT_TT_nldm_211120.lib.gz INVBUF_{L,R,SL}VT_TT_nldm_220122.lib.gz \
    OA_{L,R,SL}VT_TT_nldm_211120.lib.gz SIMPLE_{L,R,SL}VT_TT_nldm_211120.lib.gz SEQ_{L,R,SL}VT_TT_nldm_220123.lib; do
  liberty+=($platform/lib/NLDM/asap7sc7p5t_$family)
done
yosys -q -l $out/cells.log -p "read_liberty -ignore_miss_func ${liberty[*]}; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not read the Liberty files, see $out/cells.log"
for cell in $(grep -oE '\bICG\w+_ASAP7_75t_(L|R|SL)\b' "$netlist" | sort -u); do
  cat >> $out/cells.v << EOF
module $cell (input ENA, input SE, input CLK, output GCLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
done
for cell in $(grep -oE '\b(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)\b' "$netlist" | sort -u); do
  echo "module $cell; endmodule" >> $out/cells.v
done
python3 scripts/sim_models.py --out $out/rams.v $platform/verilog/fakeram_256x64.v $platform/verilog/fakeram7_256x34.v \
  || fail "the SRAM models could not be prepared"

# only the ports of cells and SRAMs are traced, since OpenSTA takes pin activity from them
for models in cells rams; do
  awk 'BEGIN { print "/*verilator tracing_off*/" }
    /^ *(module|input|output|inout)[ (]/ { print "/*verilator tracing_on*/"; print; print "/*verilator tracing_off*/"; next }
    { print }' $out/$models.v > $out/${models}_traced.v
done

# testbench on the netlist, with SAIF output from a harness outside the bench
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "design.json names no bench"
verilator --cc --exe --build --timing --trace-saif --trace-underscore -j $threads -O1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module qrd_tb --Mdir $out/obj -o Vqrd_tb \
  $bench "$netlist" $out/cells_traced.v $out/rams_traced.v scripts/saif_main.cpp > $out/verilator.log 2>&1 \
  || fail "verilator could not build the bench on the netlist, see $out/verilator.log"

passed() {
  grep -qx "BENCH PASS" "$1" && ! grep -q "BENCH FAIL" "$1"
}

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The SAIF writer counts from time 0 wherever it starts, so the idle window is the difference of a run
# traced up to its end and one traced up to its start.
timeout 3600 $out/obj/Vqrd_tb /dev/null 0 0 +test=idle +period_ns=$period > $out/idle_first.log 2>&1
from=$(sed -n 's/^FIGURE idle_start_ns \([0-9]*\)$/\1/p' $out/idle_first.log)
to=$(sed -n 's/^FIGURE idle_end_ns \([0-9]*\)$/\1/p' $out/idle_first.log)
[ -n "$from" ] && [ -n "$to" ] || fail "the idle run printed no idle window, see $out/idle_first.log"
timeout 3600 $out/obj/Vqrd_tb $out/idle_start.saif 0 $from +test=idle +period_ns=$period > $out/idle_start.log 2>&1
timeout 3600 $out/obj/Vqrd_tb $out/idle_end.saif 0 $to +test=idle +period_ns=$period > $out/idle.log 2>&1
passed $out/idle.log || fail "the idle run failed on the netlist, see $out/idle.log"
python3 scripts/saif_window.py $out/idle_end.saif $out/idle_start.saif $out/idle.saif \
  || fail "no activity for the idle window"
echo "idle window $from ns to $to ns"

timeout 3600 $out/obj/Vqrd_tb $out/workload.saif 0 1e12 +test=workload +period_ns=$period > $out/workload.log 2>&1
passed $out/workload.log || fail "the workload run failed on the netlist, see $out/workload.log"

DATABASE=$database IDLE_SAIF=$out/idle.saif WORKLOAD_SAIF=$out/workload.saif OUT=$out \
  openroad -no_init -no_splash -threads $threads -exit scripts/idle_power.tcl 2>&1 | tee $out/power.log \
  | grep -E "^(standard-cell power|annotated|FIGURE|CHECK)"
[ "$(tail -1 $out/power.log)" = "CHECK PASS $name" ] || { grep -q "^CHECK FAIL" $out/power.log \
  || fail "openroad stopped, see $out/power.log"; exit 1; }
