{
  "top": "mapusa_lin",
  "files": [
    "rtl/sky130/lin_sram_512x32.sv",
    "rtl/sky130/lin_clock_gate.sv",
    "rtl/sky130/lin_clock_divider.sv",
    "rtl/sky130/lin_reset_sync.sv",
    "rtl/lin_mul_trunc.sv",
    "rtl/lin_reset_seq.sv",
    "rtl/lin_adc_in.sv",
    "rtl/lin_cordic.sv",
    "rtl/lin_unwrap.sv",
    "rtl/lin_arm.sv",
    "rtl/lin_resolve.sv",
    "rtl/lin_weights.sv",
    "rtl/lin_combine.sv",
    "rtl/lin_meas_delay.sv",
    "rtl/lin_buffer.sv",
    "rtl/lin_prefetch.sv",
    "rtl/lin_walk.sv",
    "rtl/lin_frac.sv",
    "rtl/lin_lagrange.sv",
    "rtl/lin_interp.sv",
    "rtl/lin_out_fifo.sv",
    "rtl/lin_resampler.sv",
    "rtl/lin_status.sv",
    "rtl/lin_axi_regs.sv",
    "rtl/mapusa_lin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mapusa_lin_tb",
    "files": [
      "tb/mapusa_lin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready +seed=1",
      "+test=ready +seed=2",
      "+test=regs",
      "+test=fades",
      "+test=phases",
      "+test=range",
      "+test=edges",
      "+test=errors",
      "+test=resets",
      "+test=crossings",
      "+test=latency"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lin_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/sky130.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
