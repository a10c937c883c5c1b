{
  "top": "combiner",
  "files": [
    "rtl/adder_tree.sv",
    "rtl/address_generator.sv",
    "rtl/bank_crossbar.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/complex_multiplier.sv",
    "rtl/config_fifo.sv",
    "rtl/config_registers.sv",
    "rtl/output_stage.sv",
    "rtl/ring_slave.sv",
    "rtl/schedule_ram.sv",
    "rtl/schedule_table.sv",
    "rtl/skew_bank.sv",
    "rtl/skew_bank_ram.sv",
    "rtl/slot_timer.sv",
    "rtl/sync_cell.sv",
    "rtl/uplink_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "combiner_tb",
    "files": [
      "tb/combiner_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=bypass",
      "+test=enable",
      "+test=uplink",
      "+test=ring",
      "+test=fifo",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=align",
      "+test=rejects",
      "+test=peak"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/combiner_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/combiner_func.sdc"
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
