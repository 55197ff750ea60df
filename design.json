{
  "top": "vcat_chip",
  "files": [
    "rtl/vcat_pkg.sv",
    "rtl/vcat_async_fifo.sv",
    "rtl/vcat_chip.sv",
    "rtl/vcat_clock_gate.sv",
    "rtl/vcat_clock_mux.sv",
    "rtl/vcat_clock_reset.sv",
    "rtl/vcat_core.sv",
    "rtl/vcat_deskew.sv",
    "rtl/vcat_deskew_bank.sv",
    "rtl/vcat_deskew_reader.sv",
    "rtl/vcat_deskew_status.sv",
    "rtl/vcat_gfp_sink.sv",
    "rtl/vcat_gfp_sink_queue.sv",
    "rtl/vcat_gfp_sink_regs.sv",
    "rtl/vcat_gfp_source.sv",
    "rtl/vcat_gfp_source_buffers.sv",
    "rtl/vcat_gfp_source_reader.sv",
    "rtl/vcat_gfp_source_regs.sv",
    "rtl/vcat_gfp_source_window.sv",
    "rtl/vcat_gfp_source_writer.sv",
    "rtl/vcat_k4.sv",
    "rtl/vcat_k4_add.sv",
    "rtl/vcat_k4_crc3.sv",
    "rtl/vcat_k4_drop.sv",
    "rtl/vcat_k4_status.sv",
    "rtl/vcat_lcas.sv",
    "rtl/vcat_lcas_count.sv",
    "rtl/vcat_lcas_sink.sv",
    "rtl/vcat_lcas_source.sv",
    "rtl/vcat_line_add.sv",
    "rtl/vcat_line_drop.sv",
    "rtl/vcat_line_if.sv",
    "rtl/vcat_line_mirror.sv",
    "rtl/vcat_mbist.sv",
    "rtl/vcat_posphy_rx.sv",
    "rtl/vcat_posphy_tx.sv",
    "rtl/vcat_regs.sv",
    "rtl/vcat_reset_sync.sv",
    "rtl/vcat_spi.sv",
    "rtl/vcat_sram_256x32.sv",
    "rtl/vcat_sram_512x64.sv",
    "rtl/vcat_sram_64x64.sv",
    "rtl/vcat_sram_bist.sv",
    "rtl/vcat_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "line_clk",
      "period_ns": 51.44,
      "target_ns": 51.44
    },
    {
      "port": "spi_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcat_tb",
    "files": [
      "tb/vcat_tb_pkg.sv",
      "tb/vcat_tb_report.sv",
      "tb/vcat_tb_line.sv",
      "tb/vcat_tb_switch_tx.sv",
      "tb/vcat_tb_switch_rx.sv",
      "tb/vcat_tb_spi.sv",
      "tb/vcat_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 180,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=spi",
      "+test=bist",
      "+test=workload",
      "+test=narrow",
      "+test=lcas +verilator+rand+reset+2 +verilator+seed+13",
      "+test=rsack"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vcat_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vcat_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_fill_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}