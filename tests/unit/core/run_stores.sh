#!/bin/sh
# Core unit bench with the store clock check bound in, and inverse entries of different exponents.
set -e
cd "$(dirname "$0")/../../.."

RTL=${RTL:-rtl}
BUILD=${BUILD:-build/core/stores}
KIT=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$BUILD"

# The kit's fakeram ORs a write into the old word; the bench uses a corrected copy.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$KIT/fakeram_256x64.v" > "$BUILD/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$BUILD/fakeram_256x64.v"

python3 tests/unit/core/gen_vectors.py --out "$BUILD/vec_main" --groups 3 --symbols 2 \
  --filter-shift 10 --data-shift 7 --seed 1 > /dev/null
python3 tests/unit/core/gen_vectors.py --out "$BUILD/vec_entry" --groups 2 --symbols 1 \
  --filter-shift 11 --data-shift 9 --seed 5 --entry-exponents > /dev/null

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_core -Mdir "$BUILD/obj" -o tb_core \
  "$RTL/deq_pkg.sv" "$RTL/deq_icg.sv" "$RTL/deq_sram_256x64.sv" "$RTL/deq_cmac.sv" \
  "$RTL/deq_fe_in.sv" "$RTL/deq_seq.sv" "$RTL/deq_est_store.sv" "$RTL/deq_weight_store.sv" \
  "$RTL/deq_mac_array.sv" "$RTL/deq_core.sv" \
  "$BUILD/fakeram_256x64.v" "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/unit/core/tb_core.sv tests/unit/core/store_clocks.sv > "$BUILD/build.log" 2>&1 || {
  tail -30 "$BUILD/build.log"
  exit 1
}

failed=0

run() {
  name=$1
  shift
  "$BUILD/obj/tb_core" "$@" > "$BUILD/$name.log" 2>&1 || true
  echo "== $name: $(grep -E "BENCH|CLOCK" "$BUILD/$name.log" | head -6 | tr "\n" " ")"
  grep -q "BENCH PASS" "$BUILD/$name.log" && grep -q "CLOCK CHECK PASS" "$BUILD/$name.log" ||
    failed=$((failed + 1))
}

run clocks_slots +vectors="$BUILD/vec_main" +slots=2 +fe_gaps=1 +backpressure=1
run clocks_reset +vectors="$BUILD/vec_main" +midreset=1 +slots=3
run entry_exponents +vectors="$BUILD/vec_entry" +slots=1

echo "core store checks: $failed runs wrong"
[ "$failed" -eq 0 ]
