{
  "top": "shakuhachi",
  "files": [
    "build/eco/src/rtl/shakuhachi_pkg.sv",
    "build/eco/src/rtl/lib/clock_gate.sv",
    "build/eco/src/rtl/lib/reset_sync.sv",
    "build/eco/src/rtl/lib/sram_64x64_1r1w.sv",
    "build/eco/src/rtl/lib/sync_2ff.sv",
    "build/eco/src/rtl/bank/bank_ecc_decode.sv",
    "build/eco/src/rtl/bank/bank_ecc_encode.sv",
    "build/eco/src/rtl/bank/bank_entry_state.sv",
    "build/eco/src/rtl/bank/bank_error_inject.sv",
    "build/eco/src/rtl/bank/bank_oldest_select.sv",
    "build/eco/src/rtl/bank/bank_retiring_ways.sv",
    "build/eco/src/rtl/bank/bank_scrub.sv",
    "build/eco/src/rtl/bank/bank_way_check.sv",
    "build/eco/src/rtl/bank/bank_way_choice.sv",
    "build/eco/src/rtl/bank/shakuhachi_bank.sv",
    "build/eco/src/rtl/spine/config_receiver.sv",
    "build/eco/src/rtl/spine/event_counters.sv",
    "build/eco/src/rtl/spine/insert_crossbar.sv",
    "build/eco/src/rtl/spine/port_buffer.sv",
    "build/eco/src/rtl/spine/probe_crossbar.sv",
    "build/eco/src/rtl/spine/reject_path.sv",
    "build/eco/src/rtl/spine/result_merge.sv",
    "build/eco/src/rtl/spine/ring_station.sv",
    "build/eco/src/rtl/spine/saturating_counter.sv",
    "build/eco/src/rtl/spine/squash_output.sv",
    "build/eco/src/rtl/shakuhachi.sv"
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
      "build/eco/src/tb/fakeregfile_64x64.v",
      "build/eco/src/tb/shakuhachi_tb.sv"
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
