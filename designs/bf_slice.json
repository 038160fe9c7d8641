{
  "top": "bf_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_2048x64.sv",
    "rtl/common/sram_256x16.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/bf_slice.sv",
    "rtl/slice/bit_length.sv",
    "rtl/slice/booth_multiplier.sv",
    "rtl/slice/cov_datapath.sv",
    "rtl/slice/cov_exponent.sv",
    "rtl/slice/cov_update.sv",
    "rtl/slice/engine.sv",
    "rtl/slice/link_rx.sv",
    "rtl/slice/link_tx.sv",
    "rtl/slice/mac_lane.sv",
    "rtl/slice/operand_fetch.sv",
    "rtl/slice/outer_product.sv",
    "rtl/slice/recip_sqrt.sv",
    "rtl/slice/round_shift.sv",
    "rtl/slice/scratch.sv",
    "rtl/slice/sequencer.sv",
    "rtl/slice/sram_ports.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bf_slice_tb",
    "files": [
      "tb/bf_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=silent_start",
      "+test=all_zero",
      "+test=full_scale",
      "+test=diffuse_point",
      "+test=weak_bin",
      "+test=rank_one_noise",
      "+test=dynamic_range",
      "+test=random_config +seed=1",
      "+test=random_config +seed=4",
      "+test=reset +seed=2",
      "+test=credit +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slice_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bf_slice/config.mk",
    "sdc": [
      "flow/bf_slice/bf_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
