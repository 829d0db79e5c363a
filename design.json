{
  "top": "lzd",
  "files": [
    "rtl/lzd_pkg.sv",
    "rtl/lzd_sync.sv",
    "rtl/lzd_reset_sync.sv",
    "rtl/lzd_clock_gate.sv",
    "rtl/lzd_sram_sp256x128.sv",
    "rtl/lzd_sram_rf128x64.sv",
    "rtl/lzd_sram_rf64x64.sv",
    "rtl/lzd_ring.sv",
    "rtl/lzd_in_buf.sv",
    "rtl/lzd_parser.sv",
    "rtl/lzd_desc_fifo.sv",
    "rtl/lzd_replay.sv",
    "rtl/lzd_copy.sv",
    "rtl/lzd_merge.sv",
    "rtl/lzd_history.sv",
    "rtl/lzd_drain.sv",
    "rtl/lzd_bist.sv",
    "rtl/lzd_apb.sv",
    "rtl/lzd_regs.sv",
    "rtl/lzd_tap.sv",
    "rtl/lzd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lzd_tb",
    "files": [
      "tb/lzd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/corpus"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random+replay_slots +seed=2",
      "+test=stalls+parser_steps +seed=3",
      "+test=errors+abort_reuse +seed=4",
      "+test=resets+cut_block+regs_reset_read +seed=5",
      "+test=regs+tap_doc +seed=6",
      "+test=bist+bist_beat+tap_status_stopped+tap_bist_close +seed=7",
      "+test=bist_stuck +stuck_macro=lzd_tb.dut.u_history.u_set1_bank2.u_macro +stuck_bit=77 +stuck_value=1 +stuck_row=167 +couple_macro=lzd_tb.dut.u_in_buf.u_ram0.u_macro +couple_bit=41 +couple_value=1 +couple_aggressor=50 +couple_victim=19",
      "+test=bist_stuck +stuck_macro=lzd_tb.dut.u_desc_fifo.u_ram1.u_macro +stuck_bit=5 +stuck_value=0 +stuck_row=85 +couple_macro=lzd_tb.dut.u_history.u_set0_bank3.u_macro +couple_bit=100 +couple_value=0 +couple_aggressor=201 +couple_victim=58",
      "+test=tap_powerup+bist_stuck +stuck_macro=lzd_tb.dut.u_history.u_set0_bank1.u_macro +stuck_bit=9 +stuck_value=1 +verilator+rand+reset+1",
      "+test=hazards+packing +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lz4_block.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lzd_func.sdc"
    ]
  },
  "goal": {
    "figure": "output_bytes_per_cycle_at_32_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
