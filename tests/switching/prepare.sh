#!/bin/sh
# Usage: prepare.sh VIEW BUILD_DIR [NETLIST [SDF MINIMUM|MAXIMUM]]
# Writes BUILD_DIR/files.f and BUILD_DIR/view.svh for the switch runs of one view: rtl, or a netlist
# given as the third argument, timed by an SDF file where one follows.
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
VIEW=$1
BUILD=$2
NETLIST=${3:-}
SDF=${4:-}
KIT=$FLOW_HOME/platforms/asap7/verilog
cd "$ROOT"
mkdir -p "$BUILD"
rm -f "$BUILD/files.f" "$BUILD/view.svh"

# DESIGN
if [ "$VIEW" = rtl ]; then
  sources="rtl/deq_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/deq_pkg.sv$')"
  {
    echo '`define SWITCH_MUX_OUT lyonnesse_deq_tb.dut.u_clk_mux.clk_core'
    echo '`define SWITCH_FAST_GATE lyonnesse_deq_tb.dut.u_clk_mux.fast_gclk'
    echo '`define SWITCH_SLOW_GATE lyonnesse_deq_tb.dut.u_clk_mux.slow_gclk'
  } > "$BUILD/view.svh"
else
  test -n "$NETLIST" -a -s "$NETLIST" || { echo "switch runs: no netlist '$NETLIST' for $VIEW"; exit 1; }
  for cell in u_merge u_fast_gate u_slow_gate; do
    grep -q "\\\\u_clk_mux.$cell " "$NETLIST" || { echo "switch runs: no u_clk_mux.$cell in $NETLIST"; exit 1; }
  done
  sources=$NETLIST
  {
    echo '`define SWITCH_MUX_OUT lyonnesse_deq_tb.dut.\u_clk_mux.u_merge .Y'
    echo '`define SWITCH_FAST_GATE lyonnesse_deq_tb.dut.\u_clk_mux.u_fast_gate .GCLK'
    echo '`define SWITCH_SLOW_GATE lyonnesse_deq_tb.dut.\u_clk_mux.u_slow_gate .GCLK'
  } > "$BUILD/view.svh"
fi

# CELL MODELS
# The kit's fakeram ORs a write into the old word; the runs use a copy that overwrites.
for ram in fakeram_256x64 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$KIT/$ram.v" > "$BUILD/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$BUILD/$ram.v"
done

# The kit models the RVT cells only. Zero-delay runs map the LVT and SLVT cells onto them; the
# stdcell folder also holds dff.v, whose flops differ from the ones simulated here, so the
# mapping reads the RVT files alone through links. Timed runs need the specify blocks in the
# cells that SDF names, so they take renamed copies of the RVT models instead.
mkdir -p "$BUILD/rvt"
rm -f "$BUILD"/rvt/*.v
ln -s "$KIT"/stdcell/asap7sc7p5t_*_RVT_*.v "$BUILD/rvt/"
if [ -z "$SDF" ]; then
  python3 tests/scan/cell_models.py --models "$BUILD/rvt" "$BUILD/cells_lvt_slvt.v" $sources
else
  test -s "$SDF" || { echo "switch runs: no SDF '$SDF' for $VIEW"; exit 1; }
  python3 tests/switching/timed_cells.py --models "$BUILD/rvt" "$BUILD/cells_lvt_slvt.v" $NETLIST
  {
    echo "\`define SWITCH_SDF \"$SDF\""
    echo "\`define SWITCH_SDF_LOG \"$BUILD/annotate.log\""
    echo "\`define SWITCH_SDF_MTM \"${5:-MAXIMUM}\""
  } >> "$BUILD/view.svh"
fi

# FILE LIST
{
  for file in $sources; do
    echo "$file"
  done
  ls "$KIT"/stdcell/asap7sc7p5t_*_RVT_*.v
  echo "$BUILD/cells_lvt_slvt.v"
  echo "$BUILD/fakeram_256x64.v"
  echo "$BUILD/fakeram_256x128.v"
  echo tb/fakeregfile_128x64.sv
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
  echo tests/switching/switch_harness.sv
} > "$BUILD/files.f"
