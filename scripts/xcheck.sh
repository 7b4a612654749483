#!/bin/bash
# usage: scripts/xcheck.sh [DESIGN_JSON] | --netlist NETLIST
set -uo pipefail
cd "$(dirname "$0")/.."

name=xcheck
fail() {
  echo "CHECK FAIL $name: $*"
  exit 1
}

design=design.json
netlist=
if [ "${1:-}" = "--netlist" ]; then
  netlist=${2:-}
  [ -f "$netlist" ] || fail "netlist '$netlist' not found"
elif [ -n "${1:-}" ]; then
  design=$1
fi
[ -f "$design" ] || fail "$design not found"
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$platform/verilog/stdcell
label=$(basename "${netlist:-$design}")
out=build/checks/xcheck/${label%%.*}
rm -rf "$out"
mkdir -p "$out"

# kit models
models=($platform/verilog/fakeram_256x64.v $platform/verilog/fakeram7_256x34.v)
if [ -n "$netlist" ]; then
  models+=($cells/asap7sc7p5t_*_RVT_TT_*.v $cells/empty.v)
else
  # the ICG model is in the SEQ file and its latch primitive in the INVBUF file
  models+=($cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v)
fi
python3 scripts/sim_models.py --out $out/models.v --flavours R,L,SL "${models[@]}" \
  || fail "the kit's models could not be prepared"

# Icarus cannot elaborate parts of the SystemVerilog (struct members used as indices in the
# sequencer), so the RTL goes through the synthesis front end and Yosys writes it back as
# word-level Verilog. proc keeps X on an undriven branch, and no optimisation runs.
if [ -z "$netlist" ]; then
  top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") \
    || fail "$design has no top"
  [ "$top" = qrd ] || fail "top is $top, not qrd"
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "$design has no file list"
  libs=$platform/lib/NLDM
  yosys -q -l $out/yosys.log -p "
    read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $libs/fakeram_256x64.lib $libs/fakeram7_256x34.lib
    read_slang --top qrd $files
    hierarchy -check -top qrd
    proc
    memory -nomap
    bwmuxmap
    opt_clean
    write_verilog -noattr $out/qrd_rtl.v" > /dev/null 2>&1 \
    || fail "yosys could not elaborate the RTL, see $out/yosys.log"
  netlist=$out/qrd_rtl.v
else
  mode=+netlist
fi

iverilog -g2012 -o $out/xcheck.vvp -s xcheck_tb scripts/xcheck_tb.sv $netlist $out/models.v \
  > $out/iverilog.log 2>&1 || fail "iverilog failed, see $out/iverilog.log"
timeout 1800 vvp -n $out/xcheck.vvp ${mode:-} > $out/sim.log 2>&1 || fail "simulation failed, see $out/sim.log"

grep "^unknown " $out/sim.log
figure=$(grep "^FIGURE xcheck_unknown_samples " $out/sim.log) || fail "the simulation printed no result"
echo "$figure"
count=${figure##* }
[ "$count" = 0 ] || fail "$count samples of a control output were unknown after reset"
echo "CHECK PASS $name"
