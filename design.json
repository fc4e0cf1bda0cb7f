{
  "top": "ufd_tile",
  "files": [
    "rtl/ufd_pkg.sv",
    "rtl/ufd_sync.sv",
    "rtl/ufd_clock_gate.sv",
    "rtl/ufd_sram_256x64.sv",
    "rtl/ufd_sram_256x32.sv",
    "rtl/ufd_clkrst.sv",
    "rtl/ufd_lattice.sv",
    "rtl/ufd_ingest.sv",
    "rtl/ufd_bp_lane.sv",
    "rtl/ufd_bp.sv",
    "rtl/ufd_uf_xbar.sv",
    "rtl/ufd_uf.sv",
    "rtl/ufd_grow_lane.sv",
    "rtl/ufd_grow.sv",
    "rtl/ufd_peel.sv",
    "rtl/ufd_ctrl.sv",
    "rtl/ufd_axi_regs.sv",
    "rtl/ufd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ufd_tile_tb",
    "files": [
      "tb/kit_cells.sv",
      "tb/fakeram_256x64.sv",
      "tb/fakeram7_256x32.sv",
      "tb/ufd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=iter1",
      "+test=iter4_backpressure",
      "+test=singles",
      "+test=chains",
      "+test=burst",
      "+test=shots",
      "+test=resets",
      "+test=axi",
      "+test=open_end",
      "+test=long_list",
      "+test=east_boundary"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ufd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
