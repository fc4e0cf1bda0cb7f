# Release 2.4 settings, release 2.3's with the routed design's last fixes

# outline and pins of release 2.0
set width 136.620
set height 204.930
set pin_map compact_pins.txt

# floorplan
set island_rows 10.0
set island_back_rows 10.0
set utilisation 0.70

# power grid
set mesh_pitch 10.8

# placement
set place_density 0.64
set place_routability 1

# scan stitching
# The input buffers that stitching adds are kept from repair, and the
# syndrome inputs' budget of 357 ps takes the faster buffer.
set port_buffer BUFx2_ASAP7_75t_SL

# The scan inputs' hold is repaired from sign-off's reference register at
# FF, since the flow's own reference arrived 16 ps later there and left
# scan_in[10] 0.5 ps short of hold with a plain buffer (run r24). Release
# 2.2 gave each scan input a fixed HB4xp67 for this.
set port_hold_ports {scan_in[*]}

# clock tree and repair
# Setup repair after the tree leaves the trees of scan_en, test_mode and
# the inferred gates' test enable as placement sized them
# (flow/case_trees.tcl).
# The buffers that the tree builder puts behind the inferred gates are
# RVT (flow/cts.tcl).
set root_gates branch
set hold_case_trees 1
set gate_buffers_rvt 1

# The tree may take BUFx16f and BUFx24 as well, and an SRAM's buffer stands
# by its leaf when that leaf is more than 20 um from the pin. With release
# 2.2's tree the spares' layout had one level more (10) and insertion at
# 355.5 ps; the larger buffers took two levels off but left the back-end
# SRAMs, fed from leaves 40 to 74 um away over their leaves' own feeds, at
# 356 ps; both together gave 339.6 ps (run r26).
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_buffer_far_um 20.0

# routing
# The trees of scan_en, test_mode and the gates' test enable are sized
# again on the global routes, because placement's estimate left 32 scan
# enable pins at 0.375 ns on the routed try (run r18).
set repair_case_trees 1

# threshold recovery
# Leakage at SS that the idle budget leaves, 10 uW under release 2.1's for
# the gates and the test-enable tree (specification, section Clock gating
# below the root gates), and the setup margin that each swap must keep.
# Flops are swapped too, since the routed try kept 139 SLVT flops, 31 uW
# of idle leakage (run r18). The margin is 25 ps, against release 2.1's
# 40 ps, because idle power stayed 21 uW over release 2.1's with 73 uW of
# it in SLVT logic, and sign-off read 8.5 ps more setup slack at SS than
# the flow (run r18).
set leakage_budget_uw 400
set recover_margin 25
set recover_registers 1

# spare cells, placed after global placement (specification, section Spare
# cells and the metal revision)
# Base groups on a grid, control groups until every register group of the
# register port and the sequencer has two within reach, and base groups
# wherever a cell of the logic is still out of cover. The radii stay under
# the 20 um of the targets, because legalisation and later repair move the
# logic round the groups.
set spare_mix 1ghz_spare_mix.tsv
set spare_pitch 24.0
set spare_reach 12.0
set spare_reach_groups 2
set spare_reach_units {axi_regs. ctrl.}
set spare_cover 16.0
set spare_spot_step 1.0
set spare_row_end 2.0
set spare_die_edge 4.0
set spare_gate_clearance 1.5
set spare_cluster_clearance 0.5
set spare_tie_fanout 16

# routed design's last fixes
# Placement from release 2.3's registers left a one-finger delay cell of the
# test-enable tree driving a clock gate 53 um away at 0.333 ns (run r28), so
# the trees' delay cells are sized up like their buffers.
set case_tree_delay_cells 1

# The forwarded clock leaves through an LVT port buffer. Against sign-off's
# reference register it kept 6.8 ps over the clock's hold in shift mode at
# FF, less than the 8 ps uncertainty (run r28), so the port buffer takes the
# slower RVT twin where the routed design leaves less than 1 ps.
set forwarded_clock_ports {axi_clk_out}
set forwarded_clock_hold_ps 1.0

