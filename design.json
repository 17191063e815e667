{
  "top": "venc",
  "files": [
    "rtl/axi_master.v",
    "rtl/band_schedule.v",
    "rtl/bit_packer.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/coder.v",
    "rtl/coder_counts.v",
    "rtl/coder_datapath.v",
    "rtl/coder_queue.v",
    "rtl/coder_reader.v",
    "rtl/coder_sequencer.v",
    "rtl/coder_writeback.v",
    "rtl/cs_out.v",
    "rtl/dwt_horz.v",
    "rtl/dwt_vert.v",
    "rtl/group_order.v",
    "rtl/group_sequence.v",
    "rtl/group_store.v",
    "rtl/lifting_stage.v",
    "rtl/pbuf.v",
    "rtl/rate_cost.v",
    "rtl/rate_select.v",
    "rtl/regfile_64x64.v",
    "rtl/regs.v",
    "rtl/reset_sync.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x256.v",
    "rtl/sram_256x64.v",
    "rtl/sync_2ff.v",
    "rtl/tpred.v",
    "rtl/venc.v",
    "rtl/vin_capture.v",
    "rtl/vin_fifo.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_vin",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_vin_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "venc_tb",
    "files": [
      "tb/venc_tb_pkg.sv",
      "tb/venc_tb_axi.sv",
      "tb/venc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=reset_core,reset_vin,reset_reg",
      "+test=resets_min",
      "+test=registers",
      "+test=axi_faults,buffer_full",
      "+test=geometry",
      "+test=overflow",
      "+test=slack",
      "+test=early_lines,cut_lowering",
      "+test=pred_order,wb_drain,aresetn_alone",
      "+test=rate_lowered,odd_pairs,vin_reset_cut,vin_reset_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/venc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/venc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coefficients_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
