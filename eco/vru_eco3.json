{
  "top": "vru",
  "files": [
    "build/eco3/src/rtl/vru_pkg.sv",
    "build/eco3/src/rtl/vru.sv",
    "build/eco3/src/rtl/vru_arbiter.sv",
    "build/eco3/src/rtl/vru_atomic.sv",
    "build/eco3/src/rtl/vru_cfg.sv",
    "build/eco3/src/rtl/vru_clk_div.sv",
    "build/eco3/src/rtl/vru_icg.sv",
    "build/eco3/src/rtl/vru_link_fifo.sv",
    "build/eco3/src/rtl/vru_parser.sv",
    "build/eco3/src/rtl/vru_pkt_buf.sv",
    "build/eco3/src/rtl/vru_req_path.sv",
    "build/eco3/src/rtl/vru_revision.sv",
    "build/eco3/src/rtl/vru_rst_sync.sv",
    "build/eco3/src/rtl/vru_spare.sv",
    "build/eco3/src/rtl/vru_sram_2p_128x64.sv",
    "build/eco3/src/rtl/vru_sram_2p_64x64.sv",
    "build/eco3/src/rtl/vru_sram_gate.sv",
    "build/eco3/src/rtl/vru_gate_check.sv",
    "build/eco3/src/rtl/vru_sync.sv",
    "build/eco3/src/rtl/vru_token.sv",
    "build/eco3/src/rtl/vru_tracker.sv",
    "build/eco3/src/rtl/vru_vault_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_lnk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lnk_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vru_tb",
    "files": [
      "build/eco3/src/tb/vru_tb_pkg.sv",
      "build/eco3/src/tb/vru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=mix",
      "+test=ordering",
      "+test=drops",
      "+test=credits",
      "+test=atomics",
      "+test=resets",
      "+test=cfg",
      "+test=cfg_bytes",
      "+test=workload",
      "+test=input_rate",
      "+test=single_vault"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/vru_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
