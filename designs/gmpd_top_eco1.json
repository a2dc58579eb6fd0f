{
  "top": "gmpd_top",
  "files": [
    "build/eco1/rtl/gmpd_pkg.sv",
    "build/eco1/rtl/gmpd_top.sv",
    "build/eco1/rtl/apb_slave.sv",
    "build/eco1/rtl/loop_filter.sv",
    "build/eco1/rtl/counters.sv",
    "build/eco1/rtl/sram_clear.sv",
    "build/eco1/rtl/gmpd_sp_ram.sv",
    "build/eco1/rtl/gmpd_port.sv",
    "build/eco1/rtl/line_write.sv",
    "build/eco1/rtl/cross_fifo.sv",
    "build/eco1/rtl/frame_track.sv",
    "build/eco1/rtl/slot_calendar.sv",
    "build/eco1/rtl/overhead.sv",
    "build/eco1/rtl/sigma_delta.sv",
    "build/eco1/rtl/byte_steer.sv",
    "build/eco1/rtl/eb_write.sv",
    "build/eco1/rtl/elastic_buffer.sv",
    "build/eco1/rtl/phase_acc.sv",
    "build/eco1/rtl/readout.sv",
    "build/eco1/rtl/port_status.sv",
    "build/eco1/rtl/gmpd_fifo_ram.sv",
    "build/eco1/rtl/gmpd_eb_ram.sv",
    "build/eco1/rtl/gmpd_clock_gate.sv",
    "build/eco1/rtl/gmpd_sync.sv",
    "build/eco1/rtl/gmpd_reset_sync.sv"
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
      "build/eco1/tb/gmpd_tb_pkg.sv",
      "build/eco1/tb/gmpd_tb_clock.sv",
      "build/eco1/tb/gmpd_tb_line_source.sv",
      "build/eco1/tb/gmpd_tb_switch.sv",
      "build/eco1/tb/gmpd_tb_apb.sv",
      "build/eco1/tb/gmpd_tb_scoreboard.sv",
      "build/eco1/tb/gmpd_tb_replay.sv",
      "build/eco1/tb/gmpd_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=traffic_events",
      "+test=resets",
      "+test=line_errors",
      "+test=counter_saturation"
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
