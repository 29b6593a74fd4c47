{
  "top": "cursa_eq",
  "files": [
    "rtl/adapt_monitor.sv",
    "rtl/adapt_sequencer.sv",
    "rtl/butterfly_fir.sv",
    "rtl/capture_control.sv",
    "rtl/capture_ram.sv",
    "rtl/clock_gate.sv",
    "rtl/control_crossing.sv",
    "rtl/cursa_eq.sv",
    "rtl/derotator.sv",
    "rtl/east_stations.sv",
    "rtl/error_sign.sv",
    "rtl/gradient_accumulator.sv",
    "rtl/gradient_gather.sv",
    "rtl/register_ring.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_tree.sv",
    "rtl/sample_buffer.sv",
    "rtl/sample_buffer_ram.sv",
    "rtl/sample_delay.sv",
    "rtl/sp16qam_slicer.sv",
    "rtl/status_crossing.sv",
    "rtl/subcarrier_eq.sv",
    "rtl/synchronizer.sv",
    "rtl/tap_bank.sv",
    "rtl/tap_broadcast.sv",
    "rtl/tap_store.sv",
    "rtl/tap_store_ram.sv",
    "rtl/trig_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "cursa_eq_tb",
    "files": [
      "model/subcarrier_eq_model.sv",
      "model/cursa_eq_model.sv",
      "tb/cursa_eq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=converge +seed=2",
      "+test=bursty +seed=3",
      "+test=starved +seed=5",
      "+test=control_resets +seed=6",
      "+test=reset_handshake +seed=7",
      "+test=tap_limits +seed=8",
      "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=buffer +seed=10",
      "+test=ring_bursts +seed=11",
      "+test=phase +seed=12 +test_mode",
      "+test=adapt_hold,phase_bounds,phase_control,phase_resets +seed=13"
    ],
    "defines": {
      "CURSA_NUM_TAPS": "3"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/cursa_eq_model.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "subcarrier_eq"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cursa_eq/setup.tcl",
    "sdc": [
      "constraints/cursa_eq.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Design of A Nonlinear Echo Canceller"
    ]
  },
  "defines": {
    "CURSA_NUM_TAPS": "3"
  }
}
