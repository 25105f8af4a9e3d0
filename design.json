{
  "top": "xts_top",
  "files": [
    "rtl/xts_aes_inv_mix_columns.sv",
    "rtl/xts_aes_inv_sbox.sv",
    "rtl/xts_aes_mix_columns.sv",
    "rtl/xts_aes_sbox.sv",
    "rtl/xts_aes_sub_word.sv",
    "rtl/xts_aligner.sv",
    "rtl/xts_clock_mux.sv",
    "rtl/xts_clocks.sv",
    "rtl/xts_coverage.sv",
    "rtl/xts_dispatcher.sv",
    "rtl/xts_dma_port.sv",
    "rtl/xts_fragment_buffer.sv",
    "rtl/xts_granule_queue.sv",
    "rtl/xts_icg.sv",
    "rtl/xts_ingress.sv",
    "rtl/xts_job_control.sv",
    "rtl/xts_key_table.sv",
    "rtl/xts_lane.sv",
    "rtl/xts_lane_input.sv",
    "rtl/xts_lane_output.sv",
    "rtl/xts_lane_prep.sv",
    "rtl/xts_lane_rounds.sv",
    "rtl/xts_parser.sv",
    "rtl/xts_phase.sv",
    "rtl/xts_ready_records.sv",
    "rtl/xts_release.sv",
    "rtl/xts_resets.sv",
    "rtl/xts_retire_fifo.sv",
    "rtl/xts_slot_manager.sv",
    "rtl/xts_slot_table.sv",
    "rtl/xts_sram_256x128.sv",
    "rtl/xts_sram_64x256.sv",
    "rtl/xts_staging.sv",
    "rtl/xts_staging_bank.sv",
    "rtl/xts_sync.sv",
    "rtl/xts_top.sv",
    "rtl/xts_tweak.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dma_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xts_tb",
    "files": [
      "tb/xts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=overlap +seed=1",
      "+test=pi_order +seed=1",
      "+test=dma_stall +seed=1",
      "+test=div_phase +seed=1",
      "+test=fragments +seed=1",
      "+test=keys +seed=1",
      "+test=reuse +seed=1",
      "+test=resets +seed=1",
      "+test=timeout +seed=1",
      "+test=errors +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/reference/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "xts_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xts_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
