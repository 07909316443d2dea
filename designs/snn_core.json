{
  "top": "snn_core",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/core/evt_fifo.sv",
    "rtl/core/fetch_sequencer.sv",
    "rtl/core/fire_sweep.sv",
    "rtl/core/lane_adder.sv",
    "rtl/core/lane_multiplier.sv",
    "rtl/core/layer_regs.sv",
    "rtl/core/membrane_update.sv",
    "rtl/core/snn_core.sv",
    "rtl/core/spike_packer.sv",
    "rtl/core/spike_scanner.sv",
    "rtl/core/sram_membrane.sv",
    "rtl/core/sram_weight.sv",
    "rtl/core/weight_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "snn_core_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/snn_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/core"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=fire",
      "+test=layers",
      "+test=config",
      "+test=credits",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/snn_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/snn_core/config.mk",
    "sdc": [
      "constraints/snn_core_func.sdc",
      "constraints/snn_core_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst"
    ]
  }
}
