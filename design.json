{
  "top": "meter_top",
  "files": [
    "rtl/meter_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/counter_bank.sv",
    "rtl/common/rate_table.sv",
    "rtl/common/state_bank.sv",
    "rtl/common/sync_cell.sv",
    "rtl/partition/bucket_credit.sv",
    "rtl/partition/bucket_lookahead.sv",
    "rtl/partition/credit_product.sv",
    "rtl/partition/meter_datapath.sv",
    "rtl/partition/meter_memories.sv",
    "rtl/partition/meter_partition.sv",
    "rtl/partition/partition_control.sv",
    "rtl/partition/wire_bytes.sv",
    "rtl/top/access_control.sv",
    "rtl/top/counter_unit.sv",
    "rtl/top/fanout_stage.sv",
    "rtl/top/meter_top.sv",
    "rtl/top/register_port.sv",
    "rtl/top/reset_distribution.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meter_tb",
    "files": [
      "model/meter_model_pkg.sv",
      "tb/meter_check_pkg.sv",
      "tb/meter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=distance",
      "+test=idle",
      "+test=header",
      "+test=registers",
      "+test=counters",
      "+test=sweep",
      "+test=sweep_hold",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/meter_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "meter_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/meter_top.func.sdc"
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