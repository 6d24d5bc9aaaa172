#!/bin/sh
# Usage: prepare.sh NETLIST BUILD_DIR [CHAIN_RECORD]
# Writes BUILD_DIR/files.f and BUILD_DIR/chains.args, and exits 1 where a chain does not trace as recorded.
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
NETLIST=$1
BUILD=$2
RECORD=${3:-build/layout/scan_chains.txt}
KIT=$FLOW_HOME/platforms/asap7/verilog
cd "$ROOT"
mkdir -p "$BUILD"
rm -f "$BUILD/files.f" "$BUILD/chains.args"
test -s "$NETLIST" || { echo "scan shift: no netlist $NETLIST"; exit 1; }
test -s "$RECORD" || { echo "scan shift: no chain record $RECORD"; exit 1; }

# CELL MODELS
python3 tests/scan/cell_models.py "$BUILD/cells_lvt_slvt.v" "$NETLIST" || exit 1
{
  ls "$KIT"/stdcell/asap7sc7p5t_*_RVT_*.v
  echo "$BUILD/cells_lvt_slvt.v"
  echo "$KIT/fakeram_256x64.v"
  echo "$KIT/fakeram_256x128.v"
  echo tb/fakeregfile_128x64.sv
  echo "$NETLIST"
  echo tests/scan/tb_scan_shift.sv
} > "$BUILD/files.f"

# CHAINS
# The testbench still runs where the trace fails, so that the simulation shows the fault too.
status=0
python3 tests/scan/trace_chains.py "$NETLIST" "$RECORD" --plusargs "$BUILD/chains.args" \
  > "$BUILD/trace.rpt" || status=1
cat "$BUILD/trace.rpt"
test -s "$BUILD/chains.args" || exit 1
exit $status
