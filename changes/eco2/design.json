{
  "top": "calambac_dict",
  "files": [
    "build/eco/src/rtl/cdict_pkg.sv",
    "build/eco/src/rtl/calambac_dict.sv",
    "build/eco/src/rtl/cdict_apb_regs.sv",
    "build/eco/src/rtl/cdict_bit_packer.sv",
    "build/eco/src/rtl/cdict_bitonic_sorter.sv",
    "build/eco/src/rtl/cdict_byte_packer.sv",
    "build/eco/src/rtl/cdict_clock_gate.sv",
    "build/eco/src/rtl/cdict_compare_exchange.sv",
    "build/eco/src/rtl/cdict_dedup_rank.sv",
    "build/eco/src/rtl/cdict_dest_writer.sv",
    "build/eco/src/rtl/cdict_encoder.sv",
    "build/eco/src/rtl/cdict_feedback_merge.sv",
    "build/eco/src/rtl/cdict_index_store.sv",
    "build/eco/src/rtl/cdict_input_slice.sv",
    "build/eco/src/rtl/cdict_key_compare.sv",
    "build/eco/src/rtl/cdict_load_writer.sv",
    "build/eco/src/rtl/cdict_merger.sv",
    "build/eco/src/rtl/cdict_output_slice.sv",
    "build/eco/src/rtl/cdict_prefetch_queue.sv",
    "build/eco/src/rtl/cdict_rank_queue.sv",
    "build/eco/src/rtl/cdict_reset_sync.sv",
    "build/eco/src/rtl/cdict_run_former.sv",
    "build/eco/src/rtl/cdict_scatter.sv",
    "build/eco/src/rtl/cdict_select.sv",
    "build/eco/src/rtl/cdict_sequencer.sv",
    "build/eco/src/rtl/cdict_sram_256x128.sv",
    "build/eco/src/rtl/cdict_sram_256x32.sv",
    "build/eco/src/rtl/cdict_status_cdc.sv",
    "build/eco/src/rtl/cdict_stream_reader.sv",
    "build/eco/src/rtl/cdict_sync.sv",
    "build/eco/src/rtl/cdict_work_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "build/eco/src/tb/cdict_tb_pkg.sv",
      "build/eco/src/tb/cdict_tb_stream_source.sv",
      "build/eco/src/tb/cdict_tb_stream_sink.sv",
      "build/eco/src/tb/cdict_tb_scoreboard.sv",
      "build/eco/src/tb/cdict_tb_apb_master.sv",
      "build/eco/src/tb/cdict_tb_monitor.sv",
      "build/eco/src/tb/calambac_dict_tb.sv"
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
  "model": "build/eco/src/model/cdict_model.py",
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
