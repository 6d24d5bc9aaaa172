#!/bin/sh
set -e

BUILD=build/core/synth
LIB=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$BUILD"

for group in AO OA INVBUF SIMPLE; do
  zcat "$LIB"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz > "$BUILD/$group.lib"
done
cp "$LIB/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$BUILD/SEQ.lib"

cat > "$BUILD/blackbox.sv" <<'END'
(* blackbox *)
module deq_sram_256x64 (
  input  logic        clk,
  input  logic        clk_en,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule
END

cat > "$BUILD/cells.ys" <<END
read_slang rtl/deq_pkg.sv $BUILD/blackbox.sv rtl/deq_cmac.sv rtl/deq_fe_in.sv rtl/deq_seq.sv rtl/deq_est_store.sv rtl/deq_weight_store.sv rtl/deq_mac_array.sv rtl/deq_core.sv --top deq_core --keep-hierarchy
synth -top deq_core -booth
dfflibmap -liberty $BUILD/SEQ.lib
abc -liberty $BUILD/SIMPLE.lib -liberty $BUILD/AO.lib -liberty $BUILD/OA.lib -liberty $BUILD/INVBUF.lib -liberty $BUILD/SEQ.lib
opt_clean
tee -o $BUILD/cells.txt stat
END

yosys -q -s "$BUILD/cells.ys" > "$BUILD/cells.log" 2>&1
awk '/^=== /{name=$2} /cells$/{print name, $1}' "$BUILD/cells.txt"
