{
  "top": "rsse_tile",
  "files": [
    "rtl/rsse_pkg.sv",
    "rtl/rsse_acs.sv",
    "rtl/rsse_branch_metric.sv",
    "rtl/rsse_carry_save.sv",
    "rtl/rsse_compare.sv",
    "rtl/rsse_clock_gate.sv",
    "rtl/rsse_prefix_adder.sv",
    "rtl/rsse_corrected_sample.sv",
    "rtl/rsse_feedback_sum.sv",
    "rtl/rsse_slicer.sv",
    "rtl/rsse_tap_multiples.sv",
    "rtl/rsse_tap_product.sv",
    "rtl/rsse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rsse_tb",
    "files": [
      "rtl/rsse_best_state.sv",
      "rtl/rsse_broadcast.sv",
      "rtl/rsse_config.sv",
      "rtl/rsse_gold.sv",
      "rtl/rsse_input.sv",
      "rtl/rsse_lms.sv",
      "rtl/rsse_output.sv",
      "rtl/rsse_recompute.sv",
      "rtl/rsse_reorder.sv",
      "rtl/rsse_reset_sync.sv",
      "rtl/rsse_ring.sv",
      "rtl/rsse_sample_delay.sv",
      "rtl/rsse_sram.sv",
      "rtl/rsse_survivor.sv",
      "rtl/rsse_sync.sv",
      "rtl/rsse_top.sv",
      "tb/rsse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=gaps",
      "+test=slip",
      "+test=ring +ring_phase_ps=0",
      "+test=ring +ring_phase_ps=13000",
      "+test=ring +ring_phase_ps=27000",
      "+test=fullscale",
      "+test=training",
      "+test=refvalid",
      "+test=noise"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsse_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rsse_tile/config.mk",
    "sdc": [
      "constraints/rsse_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 224
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-power LFSR Kernel Architecture in Mobile Transmitter and Receiver Protocols and Software Defined Radios",
      "Design of Efficient Linear Feedback Shift Register for BCH Encoder"
    ]
  }
}
