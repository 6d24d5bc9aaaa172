#!/bin/sh
# Usage: run_verilator.sh BUILD_DIR, after prepare.sh has filled BUILD_DIR
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$1
cd "$ROOT"
test -s "$BUILD/files.f" -a -s "$BUILD/chains.args" || { echo "scan shift: $BUILD not prepared"; exit 1; }

# Zero-delay flops behind a clock gate take their data after the flops on the ungated clock have
# switched, which drops a bit wherever a chain steps from one to the other. A copy of the
# sequential models gives Q and QN a delay of 10 ps, as a real clock-to-output delay would.
SEQ=$(grep '_SEQ_RVT_' "$BUILD/files.f")
sed 's/^\([[:space:]]*\)buf (\(QN*\),/\1buf #0.01 (\2,/' "$SEQ" > "$BUILD/seq_rvt_delayed.v"
test "$(grep -c 'buf #0.01 (Q' "$BUILD/seq_rvt_delayed.v")" -gt 0 || { echo "scan shift: no flop output in $SEQ"; exit 1; }
sed "s|^$SEQ\$|$BUILD/seq_rvt_delayed.v|" "$BUILD/files.f" > "$BUILD/files_verilator.f"

start=$(date +%s)
# The C++ of the netlist is split into small files and compiled at -O1, because at the default
# optimisation one grouped file took over 20 minutes.
verilator --binary --timing -j ${JOBS:-4} --build-jobs ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --output-split 5000 --output-split-cfuncs 500 --output-groups 0 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
  --x-initial unique --x-assign unique --top-module tb_scan_shift -Mdir "$BUILD/obj" -o tb_scan_shift \
  -f "$BUILD/files_verilator.f" > "$BUILD/verilator_build.log" 2>&1 || { tail -30 "$BUILD/verilator_build.log"; exit 1; }
echo "scan shift: Verilator build $(( $(date +%s) - start )) s"

# Every flop starts from a random value, so only the shifted pattern can match.
start=$(date +%s)
status=0
"$BUILD/obj/tb_scan_shift" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} $(cat "$BUILD/chains.args") \
  > "$BUILD/verilator.log" 2>&1 || status=1
grep -v "^warning: ce_in" "$BUILD/verilator.log" | tail -20
echo "scan shift: Verilator run $(( $(date +%s) - start )) s"
grep -q "^SCAN PASS" "$BUILD/verilator.log" || status=1
exit $status
