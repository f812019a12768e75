{
  "top": "ruhr_ime",
  "files": [
    "build/host_read_1ghz_src/src/rtl/ime_aes_dec_unit.sv",
    "build/host_read_1ghz_src/src/rtl/ime_aes_enc_unit.sv",
    "build/host_read_1ghz_src/src/rtl/ime_aes_inv_mix_columns.sv",
    "build/host_read_1ghz_src/src/rtl/ime_aes_inv_sbox.sv",
    "build/host_read_1ghz_src/src/rtl/ime_aes_mix_columns.sv",
    "build/host_read_1ghz_src/src/rtl/ime_aes_sbox.sv",
    "build/host_read_1ghz_src/src/rtl/ime_aes_tower_inverse.sv",
    "build/host_read_1ghz_src/src/rtl/ime_alpha_step.sv",
    "build/host_read_1ghz_src/src/rtl/ime_axil_port.sv",
    "build/host_read_1ghz_src/src/rtl/ime_beat_pair_buffer.sv",
    "build/host_read_1ghz_src/src/rtl/ime_clock_gate.sv",
    "build/host_read_1ghz_src/src/rtl/ime_fifo.sv",
    "build/host_read_1ghz_src/src/rtl/ime_free_list.sv",
    "build/host_read_1ghz_src/src/rtl/ime_front_end.sv",
    "build/host_read_1ghz_src/src/rtl/ime_hazard_queue.sv",
    "build/host_read_1ghz_src/src/rtl/ime_host_port.sv",
    "build/host_read_1ghz_src/src/rtl/ime_key_expand.sv",
    "build/host_read_1ghz_src/src/rtl/ime_key_loader.sv",
    "build/host_read_1ghz_src/src/rtl/ime_key_ram.sv",
    "build/host_read_1ghz_src/src/rtl/ime_key_table.sv",
    "build/host_read_1ghz_src/src/rtl/ime_media_port.sv",
    "build/host_read_1ghz_src/src/rtl/ime_read_return.sv",
    "build/host_read_1ghz_src/src/rtl/ime_read_tracker.sv",
    "build/host_read_1ghz_src/src/rtl/ime_reset_sync.sv",
    "build/host_read_1ghz_src/src/rtl/ime_skid_buffer.sv",
    "build/host_read_1ghz_src/src/rtl/ime_status.sv",
    "build/host_read_1ghz_src/src/rtl/ime_tracker_ram.sv",
    "build/host_read_1ghz_src/src/rtl/ime_tweak_path.sv",
    "build/host_read_1ghz_src/src/rtl/ime_unit_scheduler.sv",
    "build/host_read_1ghz_src/src/rtl/ime_wbuf_data_ram.sv",
    "build/host_read_1ghz_src/src/rtl/ime_wbuf_enable_ram.sv",
    "build/host_read_1ghz_src/src/rtl/ime_write_buffer.sv",
    "build/host_read_1ghz_src/src/rtl/ime_write_encrypt.sv",
    "build/host_read_1ghz_src/src/rtl/ime_write_merge.sv",
    "build/host_read_1ghz_src/src/rtl/ruhr_ime.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ruhr_ime_tb",
    "files": [
      "build/host_read_1ghz_src/src/tests/tb_ime_pkg.sv",
      "build/host_read_1ghz_src/src/tests/ruhr_ime_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/host_read_1ghz_src/src/tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=partial",
      "+test=hazard",
      "+test=reload",
      "+test=errors",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=vectors",
      "+test=key_liveness"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ruhr_ime_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
