{
  "top": "tdec_port",
  "files": [
    "build/eco/src/rtl/tdec_pkg.sv",
    "build/eco/src/rtl/tdec_clock_gate.sv",
    "build/eco/src/rtl/tdec_clock_mux.sv",
    "build/eco/src/rtl/tdec_counter_deltas.sv",
    "build/eco/src/rtl/tdec_crossbar.sv",
    "build/eco/src/rtl/tdec_ctx_fetch.sv",
    "build/eco/src/rtl/tdec_descrambler.sv",
    "build/eco/src/rtl/tdec_lane_fifo.sv",
    "build/eco/src/rtl/tdec_lane_front.sv",
    "build/eco/src/rtl/tdec_marker_lock.sv",
    "build/eco/src/rtl/tdec_port.sv",
    "build/eco/src/rtl/tdec_port_pipe.sv",
    "build/eco/src/rtl/tdec_port_settings.sv",
    "build/eco/src/rtl/tdec_reset_sync.sv",
    "build/eco/src/rtl/tdec_skid.sv",
    "build/eco/src/rtl/tdec_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_fclk[0]",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_fclk[1]",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdec_tb",
    "files": [
      "build/eco/src/rtl/tdec_cfg_decoder.sv",
      "build/eco/src/rtl/tdec_cfg_skid.sv",
      "build/eco/src/rtl/tdec_cnt_ram.sv",
      "build/eco/src/rtl/tdec_cnt_sweep.sv",
      "build/eco/src/rtl/tdec_ctx_ram.sv",
      "build/eco/src/rtl/tdec_init_sweep.sv",
      "build/eco/src/rtl/tdec_settings.sv",
      "build/eco/src/rtl/tdec_spine_port.sv",
      "build/eco/src/rtl/tdec_status.sv",
      "build/eco/src/rtl/tdec_top.sv",
      "build/eco/src/tb/models/fakeregfile_128x64.sv",
      "build/eco/src/tb/models/fakeregfile_32x46.sv",
      "build/eco/src/tb/models/AO22x2_ASAP7_75t_R.sv",
      "build/eco/src/tb/models/ICGx2_ASAP7_75t_R.sv",
      "build/eco/src/tb/models/INVx2_ASAP7_75t_R.sv",
      "build/eco/src/tb/tdec_tb_pkg.sv",
      "build/eco/src/tb/tdec_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst74",
      "+test=mapper_pause",
      "+test=channel_pattern",
      "+test=resets",
      "+test=resync",
      "+test=errors",
      "+test=markers",
      "+test=config",
      "+test=counters",
      "+test=settings_change",
      "+test=marker_spacing"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tdec_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE 802.3, Clause 91",
      "IEEE 802.3, Clause 119",
      "I/O timing constraints in SDC syntax"
    ]
  }
}
