{
  "top": "calambac_dict",
  "files": [
    "rtl/cdict_pkg.sv",
    "rtl/calambac_dict.sv",
    "rtl/cdict_apb_regs.sv",
    "rtl/cdict_bit_packer.sv",
    "rtl/cdict_bitonic_sorter.sv",
    "rtl/cdict_byte_packer.sv",
    "rtl/cdict_clock_gate.sv",
    "rtl/cdict_compare_exchange.sv",
    "rtl/cdict_dedup_rank.sv",
    "rtl/cdict_dest_writer.sv",
    "rtl/cdict_encoder.sv",
    "rtl/cdict_feedback_merge.sv",
    "rtl/cdict_index_store.sv",
    "rtl/cdict_input_slice.sv",
    "rtl/cdict_key_compare.sv",
    "rtl/cdict_load_writer.sv",
    "rtl/cdict_merger.sv",
    "rtl/cdict_output_slice.sv",
    "rtl/cdict_prefetch_queue.sv",
    "rtl/cdict_rank_queue.sv",
    "rtl/cdict_reset_sync.sv",
    "rtl/cdict_run_former.sv",
    "rtl/cdict_scatter.sv",
    "rtl/cdict_select.sv",
    "rtl/cdict_sequencer.sv",
    "rtl/cdict_slice_compare.sv",
    "rtl/cdict_sram_256x128.sv",
    "rtl/cdict_sram_256x32.sv",
    "rtl/cdict_status_cdc.sv",
    "rtl/cdict_stream_reader.sv",
    "rtl/cdict_sync.sv",
    "rtl/cdict_work_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calambac_dict_tb",
    "files": [
      "tb/cdict_tb_pkg.sv",
      "tb/cdict_tb_stream_source.sv",
      "tb/cdict_tb_stream_sink.sv",
      "tb/cdict_tb_scoreboard.sv",
      "tb/cdict_tb_apb_master.sv",
      "tb/cdict_tb_monitor.sv",
      "tb/calambac_dict_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=edges",
      "+test=errors",
      "+test=order +then=done_pages",
      "+test=backpressure +seed=1 +then=done_load",
      "+test=random +seed=2",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=reset_both +then=done_clear",
      "+test=apb +then=done_resets",
      "+test=random_start +start=both +seed=17 +verilator+rand+reset+2 +verilator+seed+17"
    ],
    "seconds": 5
  },
  "spec": "doc/specification.rst",
  "model": "model/cdict_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_aged.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
