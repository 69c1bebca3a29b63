{
  "top": "ofec_gearbox",
  "files": [
    "rtl/ofec_pkg.sv",
    "rtl/ofec_clock_gate.sv",
    "rtl/ofec_sync.sv",
    "rtl/ofec_reset_sync.sv",
    "rtl/ofec_sram_2p.sv",
    "rtl/ofec_gearbox_queue.sv",
    "rtl/ofec_gearbox_pack.sv",
    "rtl/ofec_gearbox_control.sv",
    "rtl/ofec_gearbox.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ofec_tb",
    "files": [
      "rtl/ofec_parity.sv",
      "rtl/ofec_lane.sv",
      "rtl/ofec_clkrst.sv",
      "rtl/ofec_in_station.sv",
      "rtl/ofec_mesh_link.sv",
      "rtl/ofec_mesh.sv",
      "rtl/ofec_out_station.sv",
      "rtl/ofec_regs_bus.sv",
      "rtl/ofec_regs_control.sv",
      "rtl/ofec_regs_counters.sv",
      "rtl/ofec_regs.sv",
      "rtl/ofec_top.sv",
      "tb/ofec_tb_code.sv",
      "tb/ofec_tb_gear.sv",
      "tb/ofec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_gearbox",
    "plusargs": [
      "+test=workload +revision=00000500 +payload_latency=12 +link_latency=3 +period_ns=0.833",
      "+test=stalls +revision=00000500 +payload_latency=12 +link_latency=3 +period_ns=0.833",
      "+test=bursts +revision=00000500 +payload_latency=12 +link_latency=3 +period_ns=0.833",
      "+test=align +revision=00000500 +payload_latency=12 +link_latency=3 +period_ns=0.833",
      "+test=enable +revision=00000500 +payload_latency=12 +link_latency=3 +period_ns=0.833",
      "+test=reset_clk +revision=00000500 +payload_latency=12 +link_latency=3 +period_ns=0.833",
      "+test=reset_hclk +revision=00000500 +payload_latency=12 +link_latency=3 +period_ns=0.833",
      "+test=reset_both +revision=00000500 +payload_latency=12 +link_latency=3 +period_ns=0.833",
      "+test=mode_writes +revision=00000500 +payload_latency=12 +link_latency=3 +period_ns=0.833",
      "+test=registers,revision +revision=00000500 +payload_latency=12 +link_latency=3 +period_ns=0.833",
      "+test=model_case +revision=00000500 +payload_latency=12 +link_latency=3 +period_ns=0.833",
      "+test=snapshots +revision=00000500 +payload_latency=12 +link_latency=3 +period_ns=0.833"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofec_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ofec_gearbox_1200.func.sdc"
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
