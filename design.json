{
  "top": "cirebon_ibuf",
  "files": [
    "rtl/ibuf_pkg.sv",
    "rtl/ibuf_sync.sv",
    "rtl/ibuf_reset_sync.sv",
    "rtl/ibuf_clock_gate.sv",
    "rtl/ibuf_macro_clock_gate.sv",
    "rtl/ibuf_clock_mux.sv",
    "rtl/ibuf_fifo_ram.sv",
    "rtl/ibuf_bank_ram.sv",
    "rtl/ibuf_link_ram.sv",
    "rtl/ibuf_ingress_fifo.sv",
    "rtl/ibuf_enqueue.sv",
    "rtl/ibuf_aqm.sv",
    "rtl/ibuf_queue_state.sv",
    "rtl/ibuf_free_map.sv",
    "rtl/ibuf_bank_ctrl.sv",
    "rtl/ibuf_dequeue.sv",
    "rtl/ibuf_read_mux.sv",
    "rtl/ibuf_pause.sv",
    "rtl/ibuf_counters.sv",
    "rtl/ibuf_regs.sv",
    "rtl/ibuf_ahb_slave.sv",
    "rtl/ibuf_reg_bridge.sv",
    "rtl/ibuf_gate_ctrl.sv",
    "rtl/cirebon_ibuf.sv",
    "macros/fakeregfile_32x46.v",
    "macros/fakeram7_256x256.v",
    "macros/fakeregfile_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "mac_clk", "period_ns": 1.0667, "target_ns": 1.0667},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mac_rst_n", "active": "low", "sync": false},
    {"port": "hrst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "cirebon_ibuf_tb",
    "files": ["tb/ibuf_model_pkg.sv", "tb/cirebon_ibuf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=minpkt",
      "+test=backlog",
      "+test=aqm",
      "+test=dwrr +quanta +write",
      "+test=credits",
      "+test=ahb",
      "+test=pause",
      "+test=gating",
      "+test=framing",
      "+test=jumbo",
      "+test=resets +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["fakeregfile_32x46", "fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_egress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
