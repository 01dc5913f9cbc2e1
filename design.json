{
  "top": "lodwar_mcs",
  "files": [
    "rtl/lodwar_mcs_pkg.sv",
    "rtl/mcs_ch_age_matrix.sv",
    "rtl/mcs_ch_bank_pick.sv",
    "rtl/mcs_ch_mode.sv",
    "rtl/mcs_ch_oldest.sv",
    "rtl/mcs_ch_open_rows.sv",
    "rtl/mcs_ch_pick.sv",
    "rtl/mcs_ch_pool.sv",
    "rtl/mcs_ch_refresh.sv",
    "rtl/mcs_ch_timer.sv",
    "rtl/mcs_ch_timing.sv",
    "rtl/mcs_channel.sv",
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_datapath.sv",
    "rtl/mcs_error_tags.sv",
    "rtl/mcs_ingress.sv",
    "rtl/mcs_mapper.sv",
    "rtl/mcs_reg_file.sv",
    "rtl/mcs_reg_port.sv",
    "rtl/mcs_region_decode.sv",
    "rtl/mcs_reset_sync.sv",
    "rtl/mcs_sram_32x46.sv",
    "rtl/mcs_sram_64x64.sv",
    "rtl/mcs_sync.sv",
    "rtl/mcs_write_data.sv",
    "rtl/lodwar_mcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lodwar_mcs_tb",
    "files": [
      "tb/mcs_tb_dfi_monitor.sv",
      "tb/lodwar_mcs_ref.sv",
      "tb/lodwar_mcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=latency",
      "+test=same_line",
      "+test=pool_full",
      "+test=row_conflict",
      "+test=starvation",
      "+test=drain_refresh",
      "+test=unmapped",
      "+test=registers",
      "+test=reset_mclk",
      "+test=reset_cfg"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lodwar_mcs_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lodwar_mcs_func.sdc"
    ]
  },
  "goal": {
    "figure": "read_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-performance CPU memory controller optimization design (master's thesis, National University of Defense Technology, 2012)",
      "Design and implementation of the memory controller of the S698P4 SoC (Microcomputer and Its Applications, 2011, issue 21)"
    ]
  }
}
