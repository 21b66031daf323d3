{
  "top": "acq_top",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_squarer.sv",
    "rtl/acq_noncoherent.sv",
    "rtl/acq_tile.sv",
    "rtl/acq_synchronizer.sv",
    "rtl/acq_config.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_search_control.sv",
    "rtl/acq_sram_256x64.sv",
    "rtl/acq_sample_buffer.sv",
    "rtl/acq_trig_table.sv",
    "rtl/acq_derotator.sv",
    "rtl/acq_feeder.sv",
    "rtl/acq_code_generator.sv",
    "rtl/acq_broadcast.sv",
    "rtl/acq_result_collector.sv",
    "rtl/acq_sram_256x32.sv",
    "rtl/acq_tally.sv",
    "rtl/acq_threshold.sv",
    "rtl/acq_handoff.sv",
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6944,
      "target_ns": 0.6944
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=detect",
      "+test=nodetect",
      "+test=config",
      "+test=drops",
      "+test=stall",
      "+test=reset",
      "+test=small",
      "+test=random",
      "+test=records",
      "+test=records_write",
      "+test=ready_follows_valid"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "acq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acq_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
