{
  "top": "ballarat",
  "files": [
    "rtl/ballarat.sv",
    "rtl/ballarat_core.sv",
    "rtl/bus_station.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/drift_estimator.sv",
    "rtl/drift_tracker.sv",
    "rtl/filterbank.sv",
    "rtl/hop_sequencer.sv",
    "rtl/i2s_port.sv",
    "rtl/lane_cluster.sv",
    "rtl/nlms_lane.sv",
    "rtl/ref_decimator.sv",
    "rtl/ref_resampler.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_cells.sv",
    "rtl/spi_port.sv",
    "rtl/sram_dp_1024x32.sv",
    "rtl/sram_sp_1024x32.sv",
    "rtl/sram_sp_2048x64.sv",
    "rtl/sram_sp_256x16.sv",
    "rtl/step_control.sv",
    "rtl/sync_2ff.sv",
    "rtl/tdm_port.sv",
    "rtl/twiddle_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "mic_bclk",
      "period_ns": 244.14,
      "target_ns": 244.14
    },
    {
      "port": "ref_bclk",
      "period_ns": 325.52,
      "target_ns": 325.52
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ballarat_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/tdm_bus.sv",
      "tb/i2s_bus.sv",
      "tb/ballarat_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/common",
      "tests/cases/workload",
      "tests/cases/convergence",
      "tests/cases/drift_fast",
      "tests/cases/drift_slow",
      "tests/cases/fullscale"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=convergence",
      "+test=drift_fast",
      "+test=drift_slow",
      "+test=fullscale",
      "+test=spi",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=control",
      "+test=testmode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ballarat_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ballarat_func.sdc"
    ]
  },
  "goal": {
    "figure": "hop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
