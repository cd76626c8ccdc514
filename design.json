{
  "top": "turaco_rte",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_1r1w_128x64.sv",
    "rtl/ram_1r1w_64x64.sv",
    "rtl/ram_1rw_256x64.sv",
    "rtl/ram_1rw_256x32.sv",
    "rtl/adc_lane.sv",
    "rtl/elastic_buffer.sv",
    "rtl/capture_buffer.sv",
    "rtl/tap_engine.sv",
    "rtl/antenna_combiner.sv",
    "rtl/dac_lane.sv",
    "rtl/sine_rom.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/trajectory_stepper.sv",
    "rtl/oscillator_sweep.sv",
    "rtl/phasor_unit.sv",
    "rtl/motion_engine.sv",
    "rtl/reg_port.sv",
    "rtl/csr.sv",
    "rtl/turaco_rte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.801282,
      "target_ns": 0.801282
    },
    {
      "port": "adc_fclk",
      "period_ns": 1.602564,
      "target_ns": 1.602564
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "turaco_rte_tb",
    "files": [
      "tb/turaco_rte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors +cases=delay_limits +adc_phase_ns=0.523",
      "+test=vectors +cases=delay +adc_phase_ns=0.923",
      "+test=vectors +cases=bank_swap +adc_phase_ns=1.323",
      "+test=vectors +cases=oscillators +adc_phase_ns=0.323",
      "+test=vectors +cases=frame_changes +adc_phase_ns=0.723",
      "+test=vectors +cases=saturation +adc_phase_ns=1.123",
      "+test=buffer",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_repeat +verilator+rand+reset+2 +verilator+seed+13",
      "+test=regport"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/turaco_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/turaco_rte.mk",
    "sdc": [
      "flow/turaco_rte.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
