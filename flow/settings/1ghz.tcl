# 1 GHz grade settings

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

# clock tree and repair
# Setup repair after the tree leaves the trees of scan_en and test_mode
# as placement sized them (flow/case_trees.tcl).
set root_gates branch
set hold_case_trees 1

# threshold recovery
# Leakage at SS that the idle budget leaves (specification, section 1 GHz
# grade), and the setup margin that each swap must keep.
set leakage_budget_uw 410
set recover_margin 40
