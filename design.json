{
  "top": "snn_array",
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
    "rtl/core/weight_bank.sv",
    "rtl/top/array_regs.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/event_ingress.sv",
    "rtl/top/label_table.sv",
    "rtl/top/snn_array.sv",
    "rtl/top/spike_merge.sv",
    "rtl/top/spine_broadcast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "aclk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "snn_array_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/snn_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rst_core",
      "+test=rst_axi",
      "+test=barrier",
      "+test=routing",
      "+test=blocked",
      "+test=forbidden",
      "+test=threshold",
      "+test=short",
      "+test=wstrb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/snn_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "snn_core"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/snn_array/config.mk",
    "sdc": [
      "constraints/snn_array_func.sdc",
      "constraints/snn_array_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst"
    ]
  }
}
