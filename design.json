{
  "top": "paulownia_fbc",
  "files": [
    "rtl/fbc_clock_gate.v",
    "rtl/fbc_clock_divider.v",
    "rtl/fbc_ram_1r1w_64x64.v",
    "rtl/fbc_ram_sp_256x64.v",
    "rtl/fbc_tile_assembler.v",
    "rtl/fbc_wavelet_predict.v",
    "rtl/fbc_wavelet_update.v",
    "rtl/fbc_wavelet.v",
    "rtl/fbc_lane_slots.v",
    "rtl/fbc_lane_coder.v",
    "rtl/fbc_lane_queue.v",
    "rtl/fbc_lane.v",
    "rtl/fbc_packer.v",
    "rtl/fbc_header_buffer.v",
    "rtl/fbc_control.v",
    "rtl/paulownia_fbc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "paulownia_fbc_tb",
    "files": [
      "tb/paulownia_fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random1 +seed=1",
      "+test=random2 +seed=2",
      "+test=budgets",
      "+test=frames54",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=midtile_reset",
      "+test=malformed",
      "+test=budget_range",
      "+test=full_lanes",
      "+test=sparse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
