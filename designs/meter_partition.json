{
  "top": "meter_partition",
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
    "rtl/partition/wire_bytes.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "meter_tb",
    "files": [
      "rtl/top/access_control.sv",
      "rtl/top/counter_unit.sv",
      "rtl/top/fanout_stage.sv",
      "rtl/top/meter_top.sv",
      "rtl/top/register_port.sv",
      "rtl/top/reset_distribution.sv",
      "model/meter_model_pkg.sv",
      "tb/meter_check_pkg.sv",
      "tb/meter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition0",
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
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/meter_partition.func.sdc"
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