#!/bin/sh
# Builds the solver unit bench in build/solver and runs every case under tests/cases/solver.
set -e
cd "$(dirname "$0")/../../.."
BUILD=build/solver/bench
STDCELL=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$BUILD"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_solver --Mdir "$BUILD" -o tb_solver \
  rtl/deq_pkg.sv rtl/deq_icg.sv rtl/deq_rf_128x64.sv \
  rtl/deq_solver_mul18.sv rtl/deq_solver_cmul.sv rtl/deq_solver_isqrt.sv \
  rtl/deq_solver_load.sv rtl/deq_solver_elim.sv rtl/deq_solver_out.sv rtl/deq_solver.sv \
  tb/fakeregfile_128x64.sv "$STDCELL" tests/unit/solver/tb_solver.sv > "$BUILD/build.log" 2>&1 || {
  tail -40 "$BUILD/build.log"
  exit 1
}

passed=0
failed=0
for case in tests/cases/solver/*/; do
  name=$(basename "$case")
  "$BUILD/tb_solver" +case="${case%/}" "$@" > "$BUILD/$name.log" 2>&1 || true
  grep -E 'ERROR|FIGURE|SOLVER' "$BUILD/$name.log" | head -12
  if grep -q "SOLVER PASS" "$BUILD/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
