#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/chain/synth
mkdir -p "$OUT"

# Macros and the clock gate cell are black boxes.
cat > "$OUT/blackboxes.sv" <<'STUBS'
(* blackbox *) module fakeram_256x64 (output logic [63:0] rd_out, input logic [7:0] addr_in, input logic we_in,
  input logic [63:0] wd_in, input logic clk, input logic ce_in);
endmodule
(* blackbox *) module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in,
  input logic [127:0] wd_in, input logic clk, input logic ce_in);
endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
endmodule
STUBS

cd "$ROOT"
SOURCES="$OUT/blackboxes.sv rtl/deq_pkg.sv rtl/deq_icg.sv rtl/deq_sram_256x64.sv rtl/deq_sram_256x128.sv"
SOURCES="$SOURCES rtl/deq_gram_bank.sv rtl/deq_align_buf.sv rtl/deq_chain_frame.sv rtl/deq_chain_adder.sv rtl/deq_eq_out.sv"
for top in deq_gram_bank deq_align_buf deq_chain_adder deq_eq_out; do
  yosys -q -l "$OUT/$top.log" -p "read_slang $SOURCES --top $top; synth -flatten -top $top; stat" > /dev/null &
done
wait
for top in deq_gram_bank deq_align_buf deq_chain_adder deq_eq_out; do
  # The last statistics block of the log is the final netlist.
  awk '/Printing statistics/ {n = NR} {line[NR] = $0} END {for (i = n; i <= NR; i++) print line[i]}' "$OUT/$top.log" > "$OUT/$top.stat"
  cells=$(awk '$2 == "cells" {print $1; exit}' "$OUT/$top.stat")
  flops=$(awk '$2 ~ /^\$_S?DFF/ {s += $1} END {print s + 0}' "$OUT/$top.stat")
  echo "$top cells $cells flops $flops"
done
