{
  "top": "tile_prescheduler",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64_2clk.sv",
    "rtl/passthrough.sv",
    "rtl/payload_queue.sv",
    "rtl/tile_regfile.sv",
    "rtl/landing_buffer.sv",
    "rtl/operand_crossbar.sv",
    "rtl/ahb_registers.sv",
    "rtl/config_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/intake.sv",
    "rtl/arrival_predictor.sv",
    "rtl/ready_window.sv",
    "rtl/slot_calendar.sv",
    "rtl/accumulator_table.sv",
    "rtl/issue_control.sv",
    "rtl/tile_prescheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tile_prescheduler_tb",
    "files": [
      "tb/ahb_lite_master.sv",
      "tb/tile_prescheduler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_1",
      "+test=random_2",
      "+test=backpressure",
      "+test=late_fill +saturate_duplicates",
      "+test=directed",
      "+test=full_window",
      "+test=calendar_sweep",
      "+test=config",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=byte_writes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/prescheduler.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tile_prescheduler.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slotted_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Deterministic Superscalar AI Hardware Accelerator for Dependable Embedded Real-Time Systems, Section 6.2.2"
    ]
  }
}
