{
  "top": "ofec_lane",
  "files": [
    "build/sources/1.3/rtl/ofec_pkg.sv",
    "build/sources/1.3/rtl/ofec_clock_gate.sv",
    "build/sources/1.3/rtl/ofec_sync.sv",
    "build/sources/1.3/rtl/ofec_reset_sync.sv",
    "build/sources/1.3/rtl/ofec_sram_2p.sv",
    "build/sources/1.3/rtl/ofec_parity.sv",
    "build/sources/1.3/rtl/ofec_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "build/sources/1.3/rtl/ofec_gearbox_queue.sv",
      "build/sources/1.3/rtl/ofec_gearbox_pack.sv",
      "build/sources/1.3/rtl/ofec_gearbox_control.sv",
      "build/sources/1.3/rtl/ofec_gearbox.sv",
      "build/sources/1.3/rtl/ofec_clkrst.sv",
      "build/sources/1.3/rtl/ofec_in_station.sv",
      "build/sources/1.3/rtl/ofec_mesh_link.sv",
      "build/sources/1.3/rtl/ofec_mesh.sv",
      "build/sources/1.3/rtl/ofec_out_station.sv",
      "build/sources/1.3/rtl/ofec_regs_bus.sv",
      "build/sources/1.3/rtl/ofec_regs_control.sv",
      "build/sources/1.3/rtl/ofec_regs_counters.sv",
      "build/sources/1.3/rtl/ofec_regs.sv",
      "build/sources/1.3/rtl/ofec_top.sv",
      "build/sources/1.3/tb/ofec_tb_code.sv",
      "build/sources/1.3/tb/ofec_tb_gear.sv",
      "build/sources/1.3/tb/ofec_tb.sv"
    ],
    "inc": [
      "build/sources/1.3/tb"
    ],
    "data": [
      "build/sources/1.3/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +revision=00000301 +payload_latency=12 +link_latency=3",
      "+test=stalls +revision=00000301 +payload_latency=12 +link_latency=3",
      "+test=bursts +revision=00000301 +payload_latency=12 +link_latency=3",
      "+test=align +revision=00000301 +payload_latency=12 +link_latency=3",
      "+test=enable +revision=00000301 +payload_latency=12 +link_latency=3",
      "+test=reset_clk +revision=00000301 +payload_latency=12 +link_latency=3",
      "+test=reset_hclk +revision=00000301 +payload_latency=12 +link_latency=3",
      "+test=reset_both +revision=00000301 +payload_latency=12 +link_latency=3",
      "+test=mode_writes +revision=00000301 +payload_latency=12 +link_latency=3",
      "+test=registers,revision +revision=00000301 +payload_latency=12 +link_latency=3",
      "+test=model_case +revision=00000301 +payload_latency=12 +link_latency=3",
      "+test=snapshots +revision=00000301 +payload_latency=12 +link_latency=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/sources/1.3/model/ofec_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ofec_lane.func.sdc"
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
