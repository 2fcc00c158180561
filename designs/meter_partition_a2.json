{
  "top": "meter_partition",
  "files": [
    "build/a2/rtl/meter_pkg.sv",
    "build/a2/rtl/common/clock_gate.sv",
    "build/a2/rtl/common/counter_bank.sv",
    "build/a2/rtl/common/rate_table.sv",
    "build/a2/rtl/common/state_bank.sv",
    "build/a2/rtl/common/sync_cell.sv",
    "build/a2/rtl/partition/bucket_credit.sv",
    "build/a2/rtl/partition/bucket_lookahead.sv",
    "build/a2/rtl/partition/credit_product.sv",
    "build/a2/rtl/partition/meter_datapath.sv",
    "build/a2/rtl/partition/meter_memories.sv",
    "build/a2/rtl/partition/meter_partition.sv",
    "build/a2/rtl/partition/partition_control.sv",
    "build/a2/rtl/partition/wire_bytes.sv"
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
      "build/a2/rtl/top/access_control.sv",
      "build/a2/rtl/top/counter_unit.sv",
      "build/a2/rtl/top/fanout_stage.sv",
      "build/a2/rtl/top/meter_top.sv",
      "build/a2/rtl/top/register_port.sv",
      "build/a2/rtl/top/reset_distribution.sv",
      "build/a2/model/meter_model_pkg.sv",
      "build/a2/tb/meter_check_pkg.sv",
      "build/a2/tb/meter_tb.sv"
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
      "+test=reset_both",
      "+test=revision_a2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/a2/model/meter_model_pkg.sv",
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
