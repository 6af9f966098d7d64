{
  "top": "rxeq",
  "files": [
    "build/rxeq_80_eco/src/rtl/rxeq_sync.sv",
    "build/rxeq_80_eco/src/rtl/rxeq_reset_sync.sv",
    "build/rxeq_80_eco/src/rtl/rxeq_clock_gate.sv",
    "build/rxeq_80_eco/src/rtl/rxeq_sram.sv",
    "build/rxeq_80_eco/src/rtl/rxeq_clock_unit.sv",
    "build/rxeq_80_eco/src/rtl/rxeq_afe_fifo.sv",
    "build/rxeq_80_eco/src/rtl/rxeq_axi_slave.sv",
    "build/rxeq_80_eco/src/rtl/rxeq_regs.sv",
    "build/rxeq_80_eco/src/rtl/rxeq_cmul3.sv",
    "build/rxeq_80_eco/src/rtl/rxeq_lane.sv",
    "build/rxeq_80_eco/src/rtl/rxeq_sequencer.sv",
    "build/rxeq_80_eco/src/rtl/rxeq_combiner.sv",
    "build/rxeq_80_eco/src/rtl/rxeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "afe_clk",
      "period_ns": 125.0,
      "target_ns": 125.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "afe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxeq_tb",
    "files": [
      "build/rxeq_80_eco/src/tb/rxeq_tb.sv"
    ],
    "inc": [
      "build/rxeq_80_eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=blind",
      "+test=fext",
      "+test=faults",
      "+test=freeze",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_afe",
      "+test=reset_min",
      "+test=reset_fifo",
      "+test=overload",
      "+test=responses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxeq_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/rxeq_80_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 72
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
