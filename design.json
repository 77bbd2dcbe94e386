{
  "top": "vru",
  "files": [
    "rtl/vru_pkg.sv",
    "rtl/vru.sv",
    "rtl/vru_arbiter.sv",
    "rtl/vru_atomic.sv",
    "rtl/vru_cfg.sv",
    "rtl/vru_clk_div.sv",
    "rtl/vru_icg.sv",
    "rtl/vru_link_fifo.sv",
    "rtl/vru_parser.sv",
    "rtl/vru_pkt_buf.sv",
    "rtl/vru_req_path.sv",
    "rtl/vru_revision.sv",
    "rtl/vru_rst_sync.sv",
    "rtl/vru_spare.sv",
    "rtl/vru_sram_2p_128x64.sv",
    "rtl/vru_sram_2p_64x64.sv",
    "rtl/vru_sram_gate.sv",
    "rtl/vru_gate_check.sv",
    "rtl/vru_sync.sv",
    "rtl/vru_token.sv",
    "rtl/vru_tracker.sv",
    "rtl/vru_vault_queue.sv"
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
      "tb/vru_tb_pkg.sv",
      "tb/vru_tb.sv"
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
  "model": "model/vru_model.py",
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
