{
  "top": "pallene_chip",
  "files": [
    "build/pallene-eco1/src/rtl/sync_2ff.sv",
    "build/pallene-eco1/src/rtl/reset_sync.sv",
    "build/pallene-eco1/src/rtl/clock_gate.sv",
    "build/pallene-eco1/src/rtl/clock_mux.sv",
    "build/pallene-eco1/src/rtl/sram_1p.sv",
    "build/pallene-eco1/src/rtl/sram_2p.sv",
    "build/pallene-eco1/src/rtl/bank_arbiter.sv",
    "build/pallene-eco1/src/rtl/core_ctrl.sv",
    "build/pallene-eco1/src/rtl/dd_log_terms.sv",
    "build/pallene-eco1/src/rtl/dd_normalize.sv",
    "build/pallene-eco1/src/rtl/dd_out_queue.sv",
    "build/pallene-eco1/src/rtl/dd_quadrant.sv",
    "build/pallene-eco1/src/rtl/dd_rotate.sv",
    "build/pallene-eco1/src/rtl/dd_weight.sv",
    "build/pallene-eco1/src/rtl/prs_table.sv",
    "build/pallene-eco1/src/rtl/dd_update.sv",
    "build/pallene-eco1/src/rtl/echo_list.sv",
    "build/pallene-eco1/src/rtl/fft_address.sv",
    "build/pallene-eco1/src/rtl/fft_multiply.sv",
    "build/pallene-eco1/src/rtl/fft_butterfly.sv",
    "build/pallene-eco1/src/rtl/fft_engine.sv",
    "build/pallene-eco1/src/rtl/mbist.sv",
    "build/pallene-eco1/src/rtl/phase_ref.sv",
    "build/pallene-eco1/src/rtl/reg_file.sv",
    "build/pallene-eco1/src/rtl/rx_port.sv",
    "build/pallene-eco1/src/rtl/spi_frame.sv",
    "build/pallene-eco1/src/rtl/spi_port.sv",
    "build/pallene-eco1/src/rtl/tap_adder.sv",
    "build/pallene-eco1/src/rtl/tap_filter.sv",
    "build/pallene-eco1/src/rtl/tap_power.sv",
    "build/pallene-eco1/src/rtl/tap_shift.sv",
    "build/pallene-eco1/src/rtl/tap_tracker.sv",
    "build/pallene-eco1/src/rtl/twiddle_gen.sv",
    "build/pallene-eco1/src/rtl/tx_port.sv",
    "build/pallene-eco1/src/rtl/pallene_core.sv",
    "build/pallene-eco1/src/rtl/pallene_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pallene_tb",
    "files": [
      "build/pallene-eco1/src/tb/pallene_tb_pkg.sv",
      "build/pallene-eco1/src/tb/spi_master.sv",
      "build/pallene-eco1/src/tb/rx_driver.sv",
      "build/pallene-eco1/src/tb/tx_monitor.sv",
      "build/pallene-eco1/src/tb/pallene_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=bist",
      "+test=resets",
      "+test=abort",
      "+test=flat",
      "+test=floor",
      "+test=offset",
      "+test=slip",
      "+test=echo",
      "+test=weights",
      "+test=replay"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pallene/chip.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
