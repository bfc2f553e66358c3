{
  "top": "pemba_ceg",
  "files": [
    "build/lp/src/rtl/ceg_alias_sampler.sv",
    "build/lp/src/rtl/ceg_clock_gate.sv",
    "build/lp/src/rtl/ceg_draw_queue.sv",
    "build/lp/src/rtl/ceg_fifo_ctrl.sv",
    "build/lp/src/rtl/ceg_fifo_ram.sv",
    "build/lp/src/rtl/ceg_hist_ctrl.sv",
    "build/lp/src/rtl/ceg_hist_ram.sv",
    "build/lp/src/rtl/ceg_output_stage.sv",
    "build/lp/src/rtl/ceg_place_first_group.sv",
    "build/lp/src/rtl/ceg_place_first_one.sv",
    "build/lp/src/rtl/ceg_place_mark.sv",
    "build/lp/src/rtl/ceg_place_pick.sv",
    "build/lp/src/rtl/ceg_place_ring.sv",
    "build/lp/src/rtl/ceg_place_search.sv",
    "build/lp/src/rtl/ceg_place_window.sv",
    "build/lp/src/rtl/ceg_prng_bank.sv",
    "build/lp/src/rtl/ceg_regs.sv",
    "build/lp/src/rtl/ceg_rx_stage.sv",
    "build/lp/src/rtl/ceg_start_queue.sv",
    "build/lp/src/rtl/ceg_stream.sv",
    "build/lp/src/rtl/ceg_table_ram.sv",
    "build/lp/src/rtl/ceg_writer.sv",
    "build/lp/src/rtl/ceg_xorshift64.sv",
    "build/lp/src/rtl/pemba_ahb_slave.sv",
    "build/lp/src/rtl/pemba_ceg.sv",
    "build/lp/src/rtl/pemba_cfg_master.sv",
    "build/lp/src/rtl/pemba_line_phase.sv",
    "build/lp/src/rtl/pemba_spine_regs.sv",
    "build/lp/src/rtl/pemba_sync2.sv",
    "build/lp/src/rtl/pemba_tx_path.sv"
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
      "build/lp/src/tb/pemba_ceg_tb_pkg.sv",
      "build/lp/src/tb/pemba_ceg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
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
      "+test=edges",
      "+test=pam4 +cases=build/lp/src/tests/cases"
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
      "flow/pemba_ceg_eco/pemba_ceg.sdc"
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
