{
  "top": "sousse_ard",
  "files": [
    "rtl/ard_pkg.sv",
    "rtl/ard_sync.sv",
    "rtl/ard_reset_sync.sv",
    "rtl/ard_clock_gate.sv",
    "rtl/ard_sram_256x256.sv",
    "rtl/ard_sram_256x128.sv",
    "rtl/ard_exp_rom.sv",
    "rtl/ard_ln_rom.sv",
    "rtl/ard_rsqrt_rom.sv",
    "rtl/ard_apb_bridge.sv",
    "rtl/ard_regs.sv",
    "rtl/ard_axi_rd.sv",
    "rtl/ard_wbuf.sv",
    "rtl/ard_walign.sv",
    "rtl/ard_enc.sv",
    "rtl/ard_lane.sv",
    "rtl/ard_copy.sv",
    "rtl/ard_requant.sv",
    "rtl/ard_softmax.sv",
    "rtl/ard_topk.sv",
    "rtl/ard_seq.sv",
    "rtl/sousse_ard.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sousse_ard_tb",
    "files": [
      "tb/ard_tb_apb_master.sv",
      "tb/ard_tb_axi_slave.sv",
      "tb/ard_tb_case.sv",
      "tb/ard_tb_ctc_scorer.sv",
      "tb/ard_tb_enc_writer.sv",
      "tb/ard_tb_port_check.sv",
      "tb/sousse_ard_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=full_utterance",
      "+test=resets",
      "+test=axi_faults",
      "+test=ctc_faults",
      "+test=encoder",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ard_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sousse_ard.sdc"
    ]
  },
  "goal": {
    "figure": "step_cycles_x_mults",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
