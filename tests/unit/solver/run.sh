#!/bin/sh
# Builds the solver unit bench in build/solver and runs every case under tests/cases/solver.
set -e
cd "$(dirname "$0")/../../.."
RTL=${RTL:-rtl}
BUILD=${BUILD:-build/solver/bench}
STDCELL=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$BUILD"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_solver --Mdir "$BUILD" -o tb_solver \
  "$RTL/deq_pkg.sv" "$RTL/deq_icg.sv" "$RTL/deq_rf_128x64.sv" \
  "$RTL/deq_solver_mul18.sv" "$RTL/deq_solver_cmul.sv" "$RTL/deq_solver_isqrt.sv" \
  "$RTL/deq_solver_load.sv" "$RTL/deq_solver_elim.sv" "$RTL/deq_solver_out.sv" "$RTL/deq_solver.sv" \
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
