{
  "top": "gmpd_top",
  "files": [
    "rtl/gmpd_pkg.sv",
    "rtl/gmpd_top.sv",
    "rtl/apb_slave.sv",
    "rtl/loop_filter.sv",
    "rtl/counters.sv",
    "rtl/sram_clear.sv",
    "rtl/gmpd_sp_ram.sv",
    "rtl/gmpd_port.sv",
    "rtl/line_write.sv",
    "rtl/cross_fifo.sv",
    "rtl/frame_track.sv",
    "rtl/slot_calendar.sv",
    "rtl/overhead.sv",
    "rtl/sigma_delta.sv",
    "rtl/byte_steer.sv",
    "rtl/eb_write.sv",
    "rtl/elastic_buffer.sv",
    "rtl/phase_acc.sv",
    "rtl/readout.sv",
    "rtl/port_status.sv",
    "rtl/gmpd_fifo_ram.sv",
    "rtl/gmpd_eb_ram.sv",
    "rtl/gmpd_clock_gate.sv",
    "rtl/gmpd_sync.sv",
    "rtl/gmpd_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9542, "target_ns": 0.9542},
    {"port": "line0_clk", "period_ns": 1.14479, "target_ns": 1.14479},
    {"port": "line1_clk", "period_ns": 1.14479, "target_ns": 1.14479},
    {"port": "line2_clk", "period_ns": 1.14479, "target_ns": 1.14479},
    {"port": "line3_clk", "period_ns": 1.14479, "target_ns": 1.14479},
    {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "line0_rst_n", "active": "low", "sync": false},
    {"port": "line1_rst_n", "active": "low", "sync": false},
    {"port": "line2_rst_n", "active": "low", "sync": false},
    {"port": "line3_rst_n", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gmpd_tb",
    "files": [
      "tb/gmpd_tb_pkg.sv",
      "tb/gmpd_tb_clock.sv",
      "tb/gmpd_tb_line_source.sv",
      "tb/gmpd_tb_switch.sv",
      "tb/gmpd_tb_apb.sv",
      "tb/gmpd_tb_scoreboard.sv",
      "tb/gmpd_tb_replay.sv",
      "tb/gmpd_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=traffic_events",
      "+test=resets",
      "+test=line_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gmpd_model.py",
  "macros": ["fakeregfile_32x46", "fakeregfile_128x64", "fakeram7_128x64", "gmpd_port"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gmpd_top.sdc"]},
  "goal": {"figure": "bench_port_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ITU-T G.709, Interfaces for the optical transport network"]}
}
