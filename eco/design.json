{
  "top": "hca",
  "files": [
    "rtl/hca_pkg.sv",
    "rtl/hca_fwd_pkg.sv",
    "rtl/hca_clock_gate.sv",
    "rtl/hca_sync.sv",
    "rtl/hca_reset_sync.sv",
    "rtl/hca_sram.sv",
    "rtl/hca_slot.sv",
    "rtl/hca_log2.sv",
    "rtl/hca_est_in.sv",
    "rtl/hca_cordic.sv",
    "rtl/hca_moments.sv",
    "rtl/hca_unwrap.sv",
    "rtl/hca_texture.sv",
    "rtl/hca_phase_filter.sv",
    "rtl/hca_kdp.sv",
    "rtl/hca_zphi_fwd.sv",
    "rtl/hca_secded_enc.sv",
    "rtl/hca_secded_dec.sv",
    "rtl/hca_ray_buffer.sv",
    "build/hca_eco/rtl/hca_zphi_bwd.sv",
    "build/hca_eco/rtl/hca_classifier.sv",
    "rtl/hca_fmt_out.sv",
    "rtl/hca_cdc_request.sv",
    "rtl/hca_cdc_acknowledge.sv",
    "rtl/hca_ahb_slave.sv",
    "rtl/hca_regs.sv",
    "rtl/hca_config.sv",
    "build/hca_eco/rtl/hca.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hca_tb",
    "files": ["model/hca_model_pkg.sv", "build/hca_eco/tb/hca_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=backpressure",
      "+test=commit",
      "+test=host",
      "+test=ecc",
      "+test=resets",
      "+test=reset_cycles",
      "+test=scan",
      "+test=eco_withheld",
      "+test=eco_sticky,eco_clear",
      "+test=zphi_cell,host_reset_view,run_stop_race"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hca_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hca.sdc"]},
  "goal": {"figure": "bench_ray_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Project: A SEC-DED Encoder and Decoder, section One Source for Every Matrix"]}
}
