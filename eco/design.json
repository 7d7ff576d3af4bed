{
  "top": "ballarat",
  "files": [
    "build/eco/src/rtl/ballarat.sv",
    "build/eco/src/rtl/ballarat_core.sv",
    "build/eco/src/rtl/bus_station.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/drift_estimator.sv",
    "build/eco/src/rtl/drift_tracker.sv",
    "build/eco/src/rtl/filterbank.sv",
    "build/eco/src/rtl/hop_sequencer.sv",
    "build/eco/src/rtl/i2s_port.sv",
    "build/eco/src/rtl/lane_cluster.sv",
    "build/eco/src/rtl/nlms_lane.sv",
    "build/eco/src/rtl/ref_decimator.sv",
    "build/eco/src/rtl/ref_resampler.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/revision_cells.sv",
    "build/eco/src/rtl/spi_port.sv",
    "build/eco/src/rtl/sram_dp_1024x32.sv",
    "build/eco/src/rtl/sram_sp_1024x32.sv",
    "build/eco/src/rtl/sram_sp_2048x64.sv",
    "build/eco/src/rtl/sram_sp_256x16.sv",
    "build/eco/src/rtl/step_control.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/tdm_port.sv",
    "build/eco/src/rtl/twiddle_table.sv"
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
      "build/eco/src/tb/spi_host.sv",
      "build/eco/src/tb/tdm_bus.sv",
      "build/eco/src/tb/i2s_bus.sv",
      "build/eco/src/tb/ballarat_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/common",
      "build/eco/src/tests/cases/workload",
      "build/eco/src/tests/cases/convergence",
      "build/eco/src/tests/cases/drift_fast",
      "build/eco/src/tests/cases/drift_slow",
      "build/eco/src/tests/cases/fullscale"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=convergence +cases=build/eco/src/tests/cases",
      "+test=drift_fast +cases=build/eco/src/tests/cases",
      "+test=drift_slow +cases=build/eco/src/tests/cases",
      "+test=fullscale +cases=build/eco/src/tests/cases",
      "+test=spi +cases=build/eco/src/tests/cases",
      "+test=resets +seed=1 +cases=build/eco/src/tests/cases",
      "+test=resets +seed=2 +cases=build/eco/src/tests/cases",
      "+test=control +cases=build/eco/src/tests/cases",
      "+test=testmode +cases=build/eco/src/tests/cases"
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
