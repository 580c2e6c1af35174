{
  "top": "irp",
  "files": [
    "rtl/irp_pkg.sv",
    "rtl/irp_sync.sv",
    "rtl/irp_rst_sync.sv",
    "rtl/irp_icg.sv",
    "rtl/irp_sram_buf.sv",
    "rtl/irp_sram_rt.sv",
    "rtl/irp_link_rx.sv",
    "rtl/irp_buf.sv",
    "rtl/irp_list.sv",
    "rtl/irp_rt.sv",
    "rtl/irp_est.sv",
    "rtl/irp_sel_tie.sv",
    "rtl/irp_sel.sv",
    "rtl/irp_xb_tx.sv",
    "rtl/irp_apb.sv",
    "rtl/irp_regs.sv",
    "rtl/irp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irp_tb",
    "files": [
      "tb/model/irp_fault_pkg.sv",
      "tb/model/fakeregfile_128x64.sv",
      "tb/model/fakeram_256x128.sv",
      "tb/irp_ref.sv",
      "tb/irp_alloc.sv",
      "tb/irp_link.sv",
      "tb/irp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=table",
      "+test=ecc",
      "+test=parity",
      "+test=credit",
      "+test=nonmin",
      "+test=refuse",
      "+test=latency"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/irp_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/irp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LASH-TOR: A Generic Transition-Oriented Routing Algorithm",
      "Scalable Switching Fabrics for Internet Routers"
    ]
  }
}
