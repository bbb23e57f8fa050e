{
  "top": "tca_chip",
  "files": [
    "rtl/tca_sync.sv",
    "rtl/tca_reset_sync.sv",
    "rtl/tca_clock_gate.sv",
    "rtl/tca_gated_register.sv",
    "rtl/tca_sram_512x32.sv",
    "rtl/tca_sram_256x32.sv",
    "rtl/tca_mbist.sv",
    "rtl/tca_timebase.sv",
    "rtl/tca_sample_cdc.sv",
    "rtl/tca_spi.sv",
    "rtl/tca_regs.sv",
    "rtl/tca_lfsr.sv",
    "rtl/tca_lane_config.sv",
    "rtl/tca_lane_squarer.sv",
    "rtl/tca_search.sv",
    "rtl/tca_lane_dump.sv",
    "rtl/tca_lane_record.sv",
    "rtl/tca_lane.sv",
    "rtl/tca_multiplier.sv",
    "rtl/tca_cordic.sv",
    "rtl/tca_divider.sv",
    "rtl/tca_loop_engine.sv",
    "rtl/tca_formatter.sv",
    "rtl/tca_core.sv",
    "rtl/tca_chip.sv",
    "rtl/tca_carry_save.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.145,
      "target_ns": 8.145
    },
    {
      "port": "smp_clk",
      "period_ns": 24.437,
      "target_ns": 24.437
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tca_chip_tb",
    "files": [
      "tb/tca_tb_pkg.sv",
      "tb/tca_tb_check_pkg.sv",
      "tb/tca_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=search",
      "+test=epoch"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tca_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
