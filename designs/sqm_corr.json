{
  "top": "sqm_corr",
  "files": [
    "rtl/common/sqm_pkg.sv",
    "rtl/common/sqm_clock_gate.sv",
    "rtl/common/sqm_hold_delay.sv",
    "rtl/common/sqm_reset_sync.sv",
    "rtl/common/sqm_sram_64x64.sv",
    "rtl/corr/sqm_corr.sv",
    "rtl/corr/sqm_corr_channel.sv",
    "rtl/corr/sqm_corr_code_gen.sv",
    "rtl/corr/sqm_corr_correlator.sv",
    "rtl/corr/sqm_corr_dump.sv",
    "rtl/corr/sqm_corr_integration.sv",
    "rtl/corr/sqm_corr_nco_load.sv",
    "rtl/corr/sqm_corr_read_port.sv",
    "rtl/corr/sqm_corr_sample_input.sv",
    "rtl/corr/sqm_corr_wipeoff.sv",
    "rtl/corr/sqm_corr_prefix_adder.sv",
    "rtl/corr/sqm_corr_prefix_level.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 5.714,
      "target_ns": 5.714
    },
    {
      "port": "clk_meas",
      "period_ns": 22.856,
      "target_ns": 22.856
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_meas_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sqm_tb",
    "files": [
      "rtl/common/sqm_clock_mux.sv",
      "rtl/common/sqm_sram_256x64.sv",
      "rtl/common/sqm_sram_512x32.sv",
      "rtl/common/sqm_sync.sv",
      "rtl/engine/sqm_engine.sv",
      "rtl/engine/sqm_engine_alu.sv",
      "rtl/engine/sqm_engine_band_state.sv",
      "rtl/engine/sqm_engine_datapath.sv",
      "rtl/engine/sqm_engine_divider.sv",
      "rtl/engine/sqm_engine_multiplier.sv",
      "rtl/engine/sqm_engine_register.sv",
      "rtl/engine/sqm_engine_sequencer.sv",
      "rtl/engine/sqm_sram_history.sv",
      "rtl/top/sqm_ahb_slave.sv",
      "rtl/top/sqm_align.sv",
      "rtl/top/sqm_capture.sv",
      "rtl/top/sqm_clock_delay.sv",
      "rtl/top/sqm_clock_divider.sv",
      "rtl/top/sqm_clock_reset.sv",
      "rtl/top/sqm_command.sv",
      "rtl/top/sqm_lti_mux.sv",
      "rtl/top/sqm_phase_adder.sv",
      "rtl/top/sqm_regfile.sv",
      "rtl/top/sqm_result_port.sv",
      "rtl/top/sqm_sample_bank.sv",
      "rtl/top/sqm_setting.sv",
      "rtl/top/sqm_top.sv",
      "rtl/top/sqm_toggle_pulse.sv",
      "rtl/top/sqm_phase_adder_select.sv",
      "tb/sqm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_corr0",
    "plusargs": [
      "+case=workload",
      "+case=align",
      "+case=backpressure",
      "+case=data_bits",
      "+case=loop",
      "+case=merge",
      "+case=merge +scan_capture",
      "+case=registers",
      "+case=reset_bus",
      "+case=reset_core",
      "+case=late_dump"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sqm_corr/setup.tcl",
    "sdc": [
      "constraints/sqm_corr/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
