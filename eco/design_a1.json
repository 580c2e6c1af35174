{
  "top": "irp",
  "files": [
    "build/a1/rtl/irp_pkg.sv",
    "build/a1/rtl/irp_sync.sv",
    "build/a1/rtl/irp_rst_sync.sv",
    "build/a1/rtl/irp_icg.sv",
    "build/a1/rtl/irp_sram_buf.sv",
    "build/a1/rtl/irp_sram_rt.sv",
    "build/a1/rtl/irp_link_rx.sv",
    "build/a1/rtl/irp_buf.sv",
    "build/a1/rtl/irp_list.sv",
    "build/a1/rtl/irp_rt.sv",
    "build/a1/rtl/irp_est.sv",
    "build/a1/rtl/irp_sel_tie.sv",
    "build/a1/rtl/irp_sel.sv",
    "build/a1/rtl/irp_xb_tx.sv",
    "build/a1/rtl/irp_apb.sv",
    "build/a1/rtl/irp_regs.sv",
    "build/a1/rtl/irp.sv"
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
      "build/a1/tb/model/irp_fault_pkg.sv",
      "build/a1/tb/model/fakeregfile_128x64.sv",
      "build/a1/tb/model/fakeram_256x128.sv",
      "build/a1/tb/irp_ref.sv",
      "build/a1/tb/irp_alloc.sv",
      "build/a1/tb/irp_link.sv",
      "build/a1/tb/irp_tb.sv"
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
      "+test=change_b",
      "+test=credit",
      "+test=change_a",
      "+test=refuse",
      "+test=latency"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/a1/tb/irp_ref.sv",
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
