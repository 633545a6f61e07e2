{
  "top": "shakuhachi",
  "files": [
    "rtl/shakuhachi_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_64x64_1r1w.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/bank/bank_ecc_decode.sv",
    "rtl/bank/bank_ecc_encode.sv",
    "rtl/bank/bank_entry_state.sv",
    "rtl/bank/bank_error_inject.sv",
    "rtl/bank/bank_oldest_select.sv",
    "rtl/bank/bank_retiring_ways.sv",
    "rtl/bank/bank_scrub.sv",
    "rtl/bank/bank_way_check.sv",
    "rtl/bank/bank_way_choice.sv",
    "rtl/bank/shakuhachi_bank.sv",
    "rtl/spine/config_receiver.sv",
    "rtl/spine/event_counters.sv",
    "rtl/spine/insert_crossbar.sv",
    "rtl/spine/port_buffer.sv",
    "rtl/spine/probe_crossbar.sv",
    "rtl/spine/reject_path.sv",
    "rtl/spine/result_merge.sv",
    "rtl/spine/ring_station.sv",
    "rtl/spine/saturating_counter.sv",
    "rtl/spine/squash_output.sv",
    "rtl/shakuhachi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shakuhachi_tb",
    "files": [
      "tb/fakeregfile_64x64.v",
      "build/bench_sources/tb/shakuhachi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=full",
      "+test=wrap",
      "+test=ecc",
      "+test=squash",
      "+test=main_reset",
      "+test=ring_reset",
      "+test=window,cases",
      "+test=random +seed=1",
      "+test=in_order,map_out"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_64x64",
    "shakuhachi_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shakuhachi/config.mk",
    "sdc": [
      "constraints/shakuhachi_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
