#!/usr/bin/env bash
# Usage: scripts/xcheck.sh [NETLIST.v]   (RTL from $DESIGN_JSON, default design.json, when no netlist is given)
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"

# KIT CELL MODELS
# The kit ships RVT models only, and every file repeats the same primitives. The other
# flavours differ in their suffix alone, so one copy of each primitive and three of each cell.
python3 scripts/kit_cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" "$out/cells.v"

# SOURCES
if [ $# -ge 1 ]; then
  design=("$1")
else
  mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")
fi
models=(tb/sutton_tb_pkg.sv tb/fakeregfile_128x64.sv)

# EXPECTED IDENTIFIER
# The stepping is read from the register block's source: its folder in the RTL file list, or
# the flow variant that synthesized the netlist.
case "${design[*]}" in
  *rtl_b1/*|*/base_b1/*) identifier=524C5803 ;;
  *rtl_b0/*|*/base_b0/*) identifier=524C5802 ;;
  *) identifier=524C5801 ;;
esac

iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" \
  "${models[@]}" "${design[@]}" scripts/xcheck_tb.sv \
  "$out/cells.v" 2> "$out/compile.log" || {
    grep -v "sorry: ifnone" "$out/compile.log" >&2
    echo "XCHECK FAIL: compile"
    exit 1
  }
vvp -n "$out/xcheck.vvp" +identifier=$identifier | tee "$out/run.log"
grep -qx "XCHECK PASS" "$out/run.log"
