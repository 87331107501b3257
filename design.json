{
  "top": "ul_cwm",
  "files": [
    "rtl/ul_cwm_pkg.sv",
    "rtl/cells/bank_ram.sv",
    "rtl/cells/cdc_sync.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/credit_ram.sv",
    "rtl/cells/eb_ram.sv",
    "rtl/cells/map_ram.sv",
    "rtl/cells/reset_sync.sv",
    "rtl/arrival_stats.sv",
    "rtl/chunk_alloc.sv",
    "rtl/combiner.sv",
    "rtl/combiner_lane.sv",
    "rtl/config_ctrl.sv",
    "rtl/config_ctrl_counters.sv",
    "rtl/config_ctrl_fifo.sv",
    "rtl/ctx_entry.sv",
    "rtl/eb_read.sv",
    "rtl/eb_write.sv",
    "rtl/egress_packer.sv",
    "rtl/hub.sv",
    "rtl/hub_match.sv",
    "rtl/hub_time_base.sv",
    "rtl/port_reader.sv",
    "rtl/recompress.sv",
    "rtl/release_engine.sv",
    "rtl/rx_parser.sv",
    "rtl/slotmap_port.sv",
    "rtl/stream_table.sv",
    "rtl/time_calc.sv",
    "rtl/tod_capture.sv",
    "rtl/tod_sync.sv",
    "rtl/ul_cwm.sv",
    "rtl/window_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "tod_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tod_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ul_cwm_tb",
    "files": [
      "tb/ul_cwm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=resets+late+errors+fragments",
      "+test=pool+small+headers+reopen+enables",
      "+test=backpressure+wrap+registers+statistics",
      "+test=linerate_one+linerate_shared+linerate_distinct+linerate_dense",
      "+test=buffer_fill +period_ns=1.418"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mprb_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
