{
  "top": "kilkee_lane",
  "files": [
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/fft_stage.sv",
    "rtl/frame_tracker.sv",
    "rtl/delay_line_flops.sv",
    "rtl/delay_line_ram.sv",
    "rtl/twiddle_table.sv",
    "rtl/twiddle_rotator.sv",
    "rtl/lane_input.sv",
    "rtl/filter_store.sv",
    "rtl/filter_multiply.sv",
    "rtl/fft_inverse.sv",
    "rtl/magnitude.sv",
    "rtl/chain_stage.sv",
    "rtl/kilkee_lane.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kilkee_lane_tb",
    "files": [
      "tb/kilkee_lane_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=lane0",
      "+test=lane1 +seed=2",
      "+test=lane2 +seed=1",
      "+test=lane3 +seed=3",
      "+test=readback +seed=4",
      "+test=gaps +seed=5",
      "+test=reset +seed=6",
      "+test=reset +seed=9 +lane=0",
      "+test=test_mode +seed=7",
      "+test=clipped +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kilkee_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kilkee_lane/config.mk",
    "sdc": [
      "constraints/kilkee_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
