{
  "top": "acq_top",
  "files": [
    "build/acq_top_eco1/src/rtl/acq_pkg.sv",
    "build/acq_top_eco1/src/rtl/acq_clock_gate.sv",
    "build/acq_top_eco1/src/rtl/acq_correlator.sv",
    "build/acq_top_eco1/src/rtl/acq_squarer.sv",
    "build/acq_top_eco1/src/rtl/acq_noncoherent.sv",
    "build/acq_top_eco1/src/rtl/acq_tile.sv",
    "build/acq_top_eco1/src/rtl/acq_synchronizer.sv",
    "build/acq_top_eco1/src/rtl/acq_config.sv",
    "build/acq_top_eco1/src/rtl/acq_capture.sv",
    "build/acq_top_eco1/src/rtl/acq_search_control.sv",
    "build/acq_top_eco1/src/rtl/acq_sram_256x64.sv",
    "build/acq_top_eco1/src/rtl/acq_sample_buffer.sv",
    "build/acq_top_eco1/src/rtl/acq_trig_table.sv",
    "build/acq_top_eco1/src/rtl/acq_derotator.sv",
    "build/acq_top_eco1/src/rtl/acq_feeder.sv",
    "build/acq_top_eco1/src/rtl/acq_code_generator.sv",
    "build/acq_top_eco1/src/rtl/acq_broadcast.sv",
    "build/acq_top_eco1/src/rtl/acq_result_collector.sv",
    "build/acq_top_eco1/src/rtl/acq_sram_256x32.sv",
    "build/acq_top_eco1/src/rtl/acq_tally.sv",
    "build/acq_top_eco1/src/rtl/acq_threshold.sv",
    "build/acq_top_eco1/src/rtl/acq_handoff.sv",
    "build/acq_top_eco1/src/rtl/acq_top.sv"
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
      "build/acq_top_eco1/src/tb/acq_tb.sv"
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
      "+test=records_write"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/acq_top_eco1/src/model/acq_model.py",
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
