rtl/ufd_pkg.sv
rtl/ufd_sync.sv
rtl/ufd_clock_gate.sv
rtl/ufd_sram_256x64.sv
rtl/ufd_sram_256x32.sv
rtl/ufd_clkrst.sv
rtl/ufd_lattice.sv
rtl/ufd_ingest.sv
rtl/ufd_bp_lane.sv
rtl/ufd_bp.sv
rtl/ufd_uf_xbar.sv
rtl/ufd_uf.sv
rtl/ufd_grow_lane.sv
rtl/ufd_grow.sv
rtl/ufd_peel.sv
rtl/ufd_ctrl.sv
rtl/ufd_axi_regs.sv
rtl/ufd_tile.sv
tb/kit_cells.sv
tb/fakeram_256x64.sv
tb/fakeram7_256x32.sv
tb/ufd_tile_tb.sv
