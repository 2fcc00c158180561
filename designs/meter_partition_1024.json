{
  "top": "meter_partition",
  "files": [
    "build/d1024/rtl/meter_pkg.sv",
    "build/d1024/rtl/common/clock_gate.sv",
    "build/d1024/rtl/common/counter_bank.sv",
    "build/d1024/rtl/common/rate_table.sv",
    "build/d1024/rtl/common/state_bank.sv",
    "build/d1024/rtl/common/sync_cell.sv",
    "build/d1024/rtl/partition/bucket_credit.sv",
    "build/d1024/rtl/partition/bucket_lookahead.sv",
    "build/d1024/rtl/partition/credit_product.sv",
    "build/d1024/rtl/partition/meter_datapath.sv",
    "build/d1024/rtl/partition/meter_memories.sv",
    "build/d1024/rtl/partition/meter_partition.sv",
    "build/d1024/rtl/partition/partition_control.sv",
    "build/d1024/rtl/partition/wire_bytes.sv"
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
      "build/d1024/rtl/top/access_control.sv",
      "build/d1024/rtl/top/counter_unit.sv",
      "build/d1024/rtl/top/fanout_stage.sv",
      "build/d1024/rtl/top/meter_top.sv",
      "build/d1024/rtl/top/register_port.sv",
      "build/d1024/rtl/top/reset_distribution.sv",
      "build/d1024/model/meter_model_pkg.sv",
      "build/d1024/tb/meter_check_pkg.sv",
      "build/d1024/tb/meter_tb.sv"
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
      "+test=derivative"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/d1024/model/meter_model_pkg.sv",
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
