{
  "top": "cowlitz_asr",
  "files": [
    "rtl/asr_clock_gate.sv",
    "rtl/asr_synchronizer.sv",
    "rtl/asr_reset_synchronizer.sv",
    "rtl/asr_sram_2p.sv",
    "rtl/asr_descriptor_match.sv",
    "rtl/asr_descriptor_table.sv",
    "rtl/asr_apb_slave.sv",
    "rtl/asr_ingress.sv",
    "rtl/asr_staging_buffer.sv",
    "rtl/asr_egress_memory.sv",
    "rtl/asr_egress_system_cache.sv",
    "rtl/asr_egress_stash.sv",
    "rtl/asr_ack_tracker.sv",
    "rtl/asr_tile_table.sv",
    "rtl/asr_fence_release.sv",
    "rtl/cowlitz_asr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.832,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "cowlitz_asr_tb",
    "files": [
      "tb/asr_tb_pkg.sv",
      "tb/asr_tb_accelerator.sv",
      "tb/asr_tb_memory.sv",
      "tb/asr_tb_system_cache.sv",
      "tb/asr_tb_stash.sv",
      "tb/asr_tb_completion.sv",
      "tb/asr_tb_apb.sv",
      "tb/asr_tb_scoreboard.sv",
      "tb/cowlitz_asr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single_target +seed=2",
      "+test=backpressure +seed=3",
      "+test=fence +seed=4",
      "+test=ordering +seed=5",
      "+test=errors +seed=6",
      "+test=descriptors +seed=7",
      "+test=resets +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=random +seed=10",
      "+test=model_cases +seed=11",
      "+test=stash_rate +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cowlitz_asr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
