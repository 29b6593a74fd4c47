{
  "top": "subcarrier_eq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/capture_ram.sv",
    "rtl/trig_table.sv",
    "rtl/sample_delay.sv",
    "rtl/butterfly_fir.sv",
    "rtl/tap_bank.sv",
    "rtl/derotator.sv",
    "rtl/sp16qam_slicer.sv",
    "rtl/error_sign.sv",
    "rtl/capture_control.sv",
    "rtl/gradient_accumulator.sv",
    "rtl/subcarrier_eq.sv"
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
    "top": "cursa_eq_tb",
    "files": [
      "rtl/adapt_monitor.sv",
      "rtl/adapt_sequencer.sv",
      "rtl/control_crossing.sv",
      "rtl/cursa_eq.sv",
      "rtl/east_stations.sv",
      "rtl/gradient_gather.sv",
      "rtl/register_ring.sv",
      "rtl/reset_bypass.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_tree.sv",
      "rtl/sample_buffer.sv",
      "rtl/sample_buffer_ram.sv",
      "rtl/status_crossing.sv",
      "rtl/synchronizer.sv",
      "rtl/tap_broadcast.sv",
      "rtl/tap_store.sv",
      "rtl/tap_store_ram.sv",
      "model/macros/fakeregfile_128x64.sv",
      "model/subcarrier_eq_model.sv",
      "model/cursa_eq_model.sv",
      "tb/cursa_eq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_subcarrier0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=converge +seed=2",
      "+test=bursty8 +seed=3",
      "+test=bursty3 +seed=4",
      "+test=starved +seed=5",
      "+test=control_resets +seed=6",
      "+test=reset_handshake +seed=7",
      "+test=tap_limits +seed=8",
      "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=buffer +seed=10",
      "+test=ring +seed=11",
      "+test=phase +seed=12 +test_mode"
    ],
    "defines": {
      "CURSA_NUM_TAPS": "3"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/subcarrier_eq_model.sv",
  "macros": [
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/subcarrier_eq/setup.tcl",
    "sdc": [
      "constraints/subcarrier_eq.drivers.sdc",
      "constraints/subcarrier_eq.func.sdc"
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
