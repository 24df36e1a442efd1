{
  "top": "fec_decoder",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/ram_1r1w_64x64.v",
    "rtl/ram_1r1w_128x64.v",
    "rtl/register_block.v",
    "rtl/llr_ingress.v",
    "rtl/llr_staging.v",
    "rtl/layer_tables.v",
    "rtl/layer_scheduler.v",
    "rtl/posterior_loader.v",
    "rtl/posterior_memory.v",
    "rtl/shift_network.v",
    "rtl/acs_node.v",
    "rtl/processing_lane.v",
    "rtl/lane_pool.v",
    "rtl/check_memory.v",
    "rtl/ldpc_engine.v",
    "rtl/branch_metric_unit.v",
    "rtl/survivor_memory.v",
    "rtl/traceback_unit.v",
    "rtl/bcc_engine.v",
    "rtl/output_packer.v",
    "rtl/fec_decoder.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_decoder_tb",
    "files": [
      "rtl/macro_models/fakeregfile_64x64.v",
      "rtl/macro_models/fakeregfile_128x64.v",
      "tb/fec_decoder_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ldpc_rates",
      "+test=latency +seed=3",
      "+test=rail",
      "+test=bcc_rates",
      "+test=bcc_long",
      "+test=bcc_b2b +seed=5",
      "+test=mixed",
      "+test=framing +seed=7",
      "+test=stalls +seed=11",
      "+test=registers +seed=13",
      "+test=resets +seed=17"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeregfile_64x64",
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
    "figure": "bench_ldpc_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
