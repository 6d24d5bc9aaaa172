{
  "top": "lyonnesse_deq",
  "files": [
    "rtl/deq_pkg.sv",
    "rtl/deq_align_buf.sv",
    "rtl/deq_async_fifo.sv",
    "rtl/deq_cfg_sync.sv",
    "rtl/deq_chain_adder.sv",
    "rtl/deq_chain_frame.sv",
    "rtl/deq_chain_port.sv",
    "rtl/deq_clk_mux.sv",
    "rtl/deq_cmac.sv",
    "rtl/deq_core.sv",
    "rtl/deq_eq_out.sv",
    "rtl/deq_est_store.sv",
    "rtl/deq_fe_in.sv",
    "rtl/deq_gram_bank.sv",
    "rtl/deq_icg.sv",
    "rtl/deq_mac_array.sv",
    "rtl/deq_regs.sv",
    "rtl/deq_rf_128x64.sv",
    "rtl/deq_rst_sync.sv",
    "rtl/deq_seq.sv",
    "rtl/deq_solver.sv",
    "rtl/deq_solver_cmul.sv",
    "rtl/deq_solver_elim.sv",
    "rtl/deq_solver_isqrt.sv",
    "rtl/deq_solver_load.sv",
    "rtl/deq_solver_mul18.sv",
    "rtl/deq_solver_out.sv",
    "rtl/deq_sram_256x128.sv",
    "rtl/deq_sram_256x64.sv",
    "rtl/deq_sync.sv",
    "rtl/deq_weight_store.sv",
    "rtl/lyonnesse_deq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_slow",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "clk_up",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_dn",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_up_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dn_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lyonnesse_deq_tb",
    "files": [
      "tb/deq_tb_ahb_master.sv",
      "tb/deq_tb_axis_sink.sv",
      "tb/deq_tb_axis_source.sv",
      "tb/deq_tb_clock_monitor.sv",
      "tb/lyonnesse_deq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slow",
      "+test=switch",
      "+test=resets",
      "+test=head_single",
      "+test=deep",
      "+test=singular,rounding",
      "+test=ahb",
      "+test=backpressure",
      "+test=switch +seed=2",
      "+test=resets +seed=3",
      "+test=backpressure +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/deq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/lyonnesse_deq_func_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
