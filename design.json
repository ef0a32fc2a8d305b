{
  "top": "hunan_pce",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_clock_mux.sv",
    "rtl/pce_clock_buf.sv",
    "rtl/pce_reset_sync.sv",
    "rtl/pce_buffer_ram.sv",
    "rtl/pce_context_ram.sv",
    "rtl/pce_clocks.sv",
    "rtl/pce_resets.sv",
    "rtl/pce_ecc_encode.sv",
    "rtl/pce_ecc_decode.sv",
    "rtl/pce_input_port.sv",
    "rtl/pce_write_queue.sv",
    "rtl/pce_buffer_port.sv",
    "rtl/pce_context.sv",
    "rtl/pce_scheduler.sv",
    "rtl/pce_sincos.sv",
    "rtl/pce_nco.sv",
    "rtl/pce_cmul.sv",
    "rtl/pce_lane.sv",
    "rtl/pce_output_port.sv",
    "rtl/pce_passthrough.sv",
    "rtl/hunan_pce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_d2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_d4_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hunan_pce_tb",
    "files": [
      "model/pce_model_pkg.sv",
      "tb/hunan_pce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slots",
      "+test=realtime",
      "+test=longcp",
      "+test=ecc",
      "+test=stall",
      "+test=early",
      "+test=resets",
      "+test=resetmin +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=wrap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pce_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hunan_pce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
