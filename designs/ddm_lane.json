{
  "top": "ddm_lane",
  "files": [
    "rtl/ddm_clock_gate.sv",
    "rtl/ddm_prefix_adder.sv",
    "rtl/ddm_multiplier.sv",
    "rtl/ddm_dematcher.sv",
    "rtl/ddm_align.sv",
    "rtl/ddm_deal.sv",
    "rtl/ddm_sign_store.sv",
    "rtl/ddm_pack.sv",
    "rtl/ddm_lane_cfg.sv",
    "rtl/ddm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ddm_tb",
    "files": [
      "rtl/ddm_sync.sv",
      "rtl/ddm_pipe_reg.sv",
      "rtl/ddm_reset_sync.sv",
      "rtl/ddm_clock_mux.sv",
      "rtl/ddm_lockup.sv",
      "rtl/ddm_sram.sv",
      "rtl/ddm_wr_track.sv",
      "rtl/ddm_deskew.sv",
      "rtl/ddm_rd_ctrl.sv",
      "rtl/ddm_reasm_link.sv",
      "rtl/ddm_reasm.sv",
      "rtl/ddm_apb_regs.sv",
      "rtl/ddm_cfg_cdc.sv",
      "rtl/ddm_status_cdc.sv",
      "rtl/ddm_scan_io.sv",
      "rtl/ddm_top.sv",
      "tb/ddm_matcher.sv",
      "tb/ddm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/matcher_vectors.txt"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=lock_loss",
      "+test=comp_err",
      "+test=reset_hold",
      "+test=carry"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ddm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddm_lane.cfg.tcl",
    "sdc": [
      "constraints/ddm_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_otuc_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
