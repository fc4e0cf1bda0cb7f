# Compact floorplan settings

# outline
set width 136.620
set height 204.930

# floorplan
set island_rows 10.0
set island_back_rows 10.0
set utilisation 0.70

# power grid
set mesh_pitch 10.8

# placement
set place_density 0.64
set place_routability 1

# clock tree
set root_gates branch
