{
  "top": "ilrx",
  "files": [
    "rtl/ilrx.sv",
    "rtl/ilrx_bank_queue.sv",
    "rtl/ilrx_burst_plan.sv",
    "rtl/ilrx_burst_tracker.sv",
    "rtl/ilrx_cfg_sync.sv",
    "rtl/ilrx_clock_mux.sv",
    "rtl/ilrx_counters.sv",
    "rtl/ilrx_crossbar.sv",
    "rtl/ilrx_decoder.sv",
    "rtl/ilrx_desc_queue.sv",
    "rtl/ilrx_desc_writer.sv",
    "rtl/ilrx_free_fifo.sv",
    "rtl/ilrx_line_pool.sv",
    "rtl/ilrx_read.sv",
    "rtl/ilrx_registers.sv",
    "rtl/ilrx_reset_ctrl.sv",
    "rtl/ilrx_reset_sync.sv",
    "rtl/ilrx_ring.sv",
    "rtl/ilrx_sram_128x64.sv",
    "rtl/ilrx_stat_sync.sv",
    "rtl/ilrx_sync.sv",
    "rtl/ilrx_write.sv",
    "rtl/ilrx_xoff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "sw_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sw_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilrx_tb",
    "files": [
      "tb/ilrx_tb_pkg.sv",
      "tb/ilrx_tb_pcs.sv",
      "tb/ilrx_tb_switch.sv",
      "tb/ilrx_tb_ring.sv",
      "tb/ilrx_tb_short.sv",
      "tb/ilrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=channels,reset_overlap",
      "+test=in_step,short_mix,short_packets",
      "+test=line_ends,same_cycle_line,waiting_flush",
      "+test=bank_overflow,spare_rank",
      "+test=queue_full",
      "+test=align_crc,align_slot1",
      "+test=reset_core,reset_sw,align_resets,scan_reset",
      "+test=ring,flush",
      "+test=disabled_channel,disabled_full,abort_second_reset",
      "+test=idle_align,align_slot0,align_halted",
      "+test=register_clamps,owed_close_cap,flush_two_lines,cap_lowered"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ilrx_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/ilrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbyte_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
