#!/bin/sh
# Usage: prepare.sh OUT_DIR [RTL_FILE ...]
# Writes OUT_DIR/files.f for the reset check. A file given here replaces the RTL file of the same name.
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$1
shift
KIT=$FLOW_HOME/platforms/asap7/verilog
cd "$ROOT"
mkdir -p "$OUT"

# The kit's fakeram ORs a write into the old word; the check uses a copy that overwrites.
for ram in fakeram_256x64 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$KIT/$ram.v" > "$OUT/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$OUT/$ram.v"
done

# RTL, the package first
sources=""
for file in rtl/deq_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/deq_pkg.sv$'); do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      file=$replacement
    fi
  done
  sources="$sources $file"
done
python3 tests/scan/cell_models.py "$OUT/cells_lvt_slvt.v" $sources

{
  for file in $sources; do
    echo "$file"
  done
  ls "$KIT"/stdcell/asap7sc7p5t_*_RVT_*.v
  echo "$OUT/cells_lvt_slvt.v"
  echo "$OUT/fakeram_256x64.v"
  echo "$OUT/fakeram_256x128.v"
  echo tb/fakeregfile_128x64.sv
  echo tests/reset/tb_reset_check.sv
} > "$OUT/files.f"
