#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/chain
KIT=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$BUILD"

# The kit's fakeram model ORs a write into the old word; the bench uses a copy that overwrites.
for ram in fakeram_256x64 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$KIT/$ram.v" > "$BUILD/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$BUILD/$ram.v"
done

cd "$ROOT"
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_chain -Mdir "$BUILD/obj" -o tb_chain \
  rtl/deq_pkg.sv rtl/deq_icg.sv rtl/deq_sram_256x64.sv rtl/deq_sram_256x128.sv \
  rtl/deq_gram_bank.sv rtl/deq_align_buf.sv rtl/deq_chain_frame.sv rtl/deq_chain_adder.sv rtl/deq_eq_out.sv \
  "$BUILD/fakeram_256x64.v" "$BUILD/fakeram_256x128.v" "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/unit/chain/tb_chain.sv > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }
# Arguments go to the simulation: +bad_expect corrupts two expected values to show the checks fail.
"$BUILD/obj/tb_chain" "$@" | tee "$BUILD/sim.log"
grep -q "^UNIT PASS" "$BUILD/sim.log"
