{
  "top": "shaula_acq",
  "files": [
    "rtl/shaula_pkg.sv",
    "rtl/rate_clock_mux.sv",
    "rtl/clock_nand2.sv",
    "rtl/clock_latch.sv",
    "rtl/clock_nand3.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_control.sv",
    "rtl/config_decoder.sv",
    "rtl/preamble_correlator.sv",
    "rtl/repetition_combiner.sv",
    "rtl/peak_detector.sv",
    "rtl/capture_buffer.sv",
    "rtl/sram_512x32.sv",
    "rtl/search_control.sv",
    "rtl/search_lane.sv",
    "rtl/nco_table.sv",
    "rtl/frequency_estimator.sv",
    "rtl/polarization_estimator.sv",
    "rtl/flywheel.sv",
    "rtl/delay_line.sv",
    "rtl/east_output.sv",
    "rtl/shaula_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_hr", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_lr", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "clk_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "shaula_acq_tb",
    "files": ["tb/shaula_acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=low_rate",
      "+test=doppler",
      "+test=fades",
      "+test=noise",
      "+test=gaps",
      "+test=config",
      "+test=flywheel",
      "+test=rate_switch",
      "+test=core_reset",
      "+test=mux_reset",
      "+test=reset_lengths"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shaula_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
