#!/bin/sh
set -e

COLUMNS=${1:-4}
BUILD=build/core/columns_$COLUMNS
KIT=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$BUILD"

# The kit's fakeram ORs a write into the old word; the bench uses a corrected copy.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$KIT/fakeram_256x64.v" > "$BUILD/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$BUILD/fakeram_256x64.v"

sed "s/parameter int MAC_COLUMNS = [0-9]*;/parameter int MAC_COLUMNS = $COLUMNS;/" \
  rtl/deq_pkg.sv > "$BUILD/deq_pkg.sv"

python3 tests/unit/core/gen_vectors.py --out build/core/vec_main --groups 3 --symbols 2 \
  --filter-shift 10 --data-shift 7 --seed 1
python3 tests/unit/core/gen_vectors.py --out build/core/vec_one_group --groups 1 --symbols 3 \
  --filter-shift 12 --data-shift 0 --seed 2
python3 tests/unit/core/gen_vectors.py --out build/core/vec_full --groups 64 --symbols 1 \
  --filter-shift 10 --data-shift 8 --seed 4 > /dev/null
python3 tests/unit/core/gen_vectors.py --out build/core/vec_wide --groups 5 --symbols 1 \
  --filter-shift 9 --data-shift 9 --seed 3

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_core -Mdir "$BUILD/obj" -o tb_core \
  "$BUILD/deq_pkg.sv" rtl/deq_icg.sv rtl/deq_sram_256x64.sv rtl/deq_cmac.sv \
  rtl/deq_fe_in.sv rtl/deq_seq.sv rtl/deq_est_store.sv rtl/deq_weight_store.sv \
  rtl/deq_mac_array.sv rtl/deq_core.sv \
  "$BUILD/fakeram_256x64.v" "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/unit/core/tb_core.sv > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

failed=0

run() {
  name=$1
  shift
  "$BUILD/obj/tb_core" "$@" > "$BUILD/$name.log" 2>&1 || true
  echo "== $name: $(grep -E "FIGURE|BENCH" "$BUILD/$name.log" | tr "\n" " ")"
  grep -q "BENCH PASS" "$BUILD/$name.log" || failed=$((failed + 1))
}

# A run that must fail: a pass here is the failure.
run_bad() {
  name=$1
  shift
  "$BUILD/obj/tb_core" "$@" > "$BUILD/$name.log" 2>&1 || true
  echo "== $name: $(grep -E "FIGURE|BENCH" "$BUILD/$name.log" | tr "\n" " ")"
  grep -q "BENCH FAIL" "$BUILD/$name.log" || failed=$((failed + 1))
}

run main +vectors=build/core/vec_main
run main_stalls +vectors=build/core/vec_main +fe_gaps=1 +backpressure=1
run one_group +vectors=build/core/vec_one_group
run wide +vectors=build/core/vec_wide +backpressure=1
run full_groups +vectors=build/core/vec_full +slots=1
run reset_in_data +vectors=build/core/vec_main +midreset=1 +slots=3

# Each check must fail on a bad expected value
for kind in 1 2 3; do
  run_bad corrupt_$kind +vectors=build/core/vec_main +corrupt=$kind +slots=1
done

# A head-node case of the reference model
if [ -d tests/cases/head ]; then
  python3 tests/unit/core/from_case.py --case tests/cases/head --out build/core/vec_head
  run model_head +vectors=build/core/vec_head +slots=1
fi

echo "core unit bench: $failed runs wrong"
[ "$failed" -eq 0 ]
