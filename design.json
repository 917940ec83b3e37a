{
  "top": "moth_pbc",
  "files": [
    "rtl/moth_pbc_pkg.sv",
    "rtl/bank_xbar.sv",
    "rtl/bcast.sv",
    "rtl/bcast_lane.sv",
    "rtl/bcast_slots.sv",
    "rtl/cache_core.sv",
    "rtl/clock_gate.sv",
    "rtl/csr.sv",
    "rtl/decomp.sv",
    "rtl/fill_ctrl.sv",
    "rtl/find_first.sv",
    "rtl/fp16_to_fp32.sv",
    "rtl/l2_read_slice.sv",
    "rtl/lookup.sv",
    "rtl/miss_track.sv",
    "rtl/pend_queue.sv",
    "rtl/perf_count.sv",
    "rtl/plru.sv",
    "rtl/prim_in.sv",
    "rtl/record_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_table.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_pq.sv",
    "rtl/sram_rbuf.sv",
    "rtl/sram_tag.sv",
    "rtl/tile_list.sv",
    "rtl/moth_pbc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "moth_pbc_tb",
    "files": [
      "tb/moth_pbc_ref.sv",
      "tb/moth_pbc_l2.sv",
      "tb/moth_pbc_lane.sv",
      "tb/moth_pbc_csr_check.sv",
      "tb/moth_pbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=tiles",
      "+test=credits",
      "+test=invalidate",
      "+test=reset_core",
      "+test=reset_cfg,write_abandon,reset_cfg_lane_off,reset_both_lane_off",
      "+test=registers",
      "+test=fill_race",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=l2_errors,lanes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/moth_pbc_ref.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
