{
  "top": "pemba_ceg",
  "files": [
    "rtl/ceg_alias_sampler.sv",
    "rtl/ceg_clock_gate.sv",
    "rtl/ceg_draw_queue.sv",
    "rtl/ceg_fifo_ctrl.sv",
    "rtl/ceg_fifo_ram.sv",
    "rtl/ceg_hist_ctrl.sv",
    "rtl/ceg_hist_ram.sv",
    "rtl/ceg_output_stage.sv",
    "rtl/ceg_place_first_group.sv",
    "rtl/ceg_place_first_one.sv",
    "rtl/ceg_place_mark.sv",
    "rtl/ceg_place_pick.sv",
    "rtl/ceg_place_ring.sv",
    "rtl/ceg_place_search.sv",
    "rtl/ceg_place_window.sv",
    "rtl/ceg_prng_bank.sv",
    "rtl/ceg_regs.sv",
    "rtl/ceg_rx_stage.sv",
    "rtl/ceg_start_queue.sv",
    "rtl/ceg_stream.sv",
    "rtl/ceg_table_ram.sv",
    "rtl/ceg_writer.sv",
    "rtl/ceg_xorshift64.sv",
    "rtl/pemba_ahb_slave.sv",
    "rtl/pemba_ceg.sv",
    "rtl/pemba_cfg_master.sv",
    "rtl/pemba_line_phase.sv",
    "rtl/pemba_spine_regs.sv",
    "rtl/pemba_sync2.sv",
    "rtl/pemba_tx_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pemba_ceg_tb",
    "files": [
      "tb/pemba_ceg_tb_pkg.sv",
      "tb/pemba_ceg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=maps",
      "+test=dense",
      "+test=zero_seed",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=sync",
      "+test=rate_switch",
      "+test=edges"
    ],
    "defines": [
      "HISTOGRAM_PRESET"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ceg_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "ceg_stream"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pemba_ceg/config.mk",
    "sdc": [
      "flow/pemba_ceg/pemba_ceg.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
