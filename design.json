{
  "top": "jinsha_bch",
  "files": [
    "rtl/bch_pkg.sv",
    "rtl/gf_multiplier.sv",
    "rtl/gf_const_mul.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/saturating_counter.sv",
    "rtl/remainder_unit.sv",
    "rtl/remainder_queue.sv",
    "rtl/syndrome_unit.sv",
    "rtl/stream_in.sv",
    "rtl/bm_solver.sv",
    "rtl/chien_parity.sv",
    "rtl/chien_search.sv",
    "rtl/error_list.sv",
    "rtl/sram_256x32.sv",
    "rtl/sector_buffers.sv",
    "rtl/stream_out.sv",
    "rtl/reg_port.sv",
    "rtl/jinsha_bch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.6, "target_ns": 7.6},
    {"port": "reg_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "jinsha_bch_tb",
    "files": ["tb/port_rules.sv", "tb/jinsha_bch_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "defines": ["FUNCTIONAL"],
    "plusargs": [
      "+test=workload",
      "+test=cases +seed=1",
      "+test=framing",
      "+test=stall",
      "+test=registers",
      "+test=enables",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/block.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/jinsha_bch_func.sdc"]},
  "goal": {"figure": "sector_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
