{
  "top": "figeac_bf",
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
    "rtl/slice/sram_ports.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/beam.sv",
    "rtl/top/cdc.sv",
    "rtl/top/collect.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/figeac_bf.sv",
    "rtl/top/frame_buf.sv",
    "rtl/top/mask_buf.sv",
    "rtl/top/mask_in.sv",
    "rtl/top/pairing.sv",
    "rtl/top/rst_ctrl.sv",
    "rtl/top/stft_in.sv",
    "rtl/top/weight_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "figeac_bf_tb",
    "files": [
      "tb/figeac_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +hop=4096 +seed=2",
      "+test=reset +seed=3",
      "+test=framing +seed=4",
      "+test=pairing +seed=5",
      "+test=framing +case=lost_masks +seed=9",
      "+test=framing +case=accept_order +lags=000e +seed=10",
      "+test=config +hop=4096 +seed=6",
      "+test=apb +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/top_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bf_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/figeac_bf/config.mk",
    "sdc": [
      "flow/figeac_bf/figeac_bf.sdc"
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
