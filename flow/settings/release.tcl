# Release 1.x floorplan settings

# outline
set width 156.276
set height 234.360

# floorplan
set island_rows 14.0
set island_back_rows centred
set utilisation 0.53

# power grid
set mesh_pitch 21.6

# placement
set place_density 0.62
set place_routability 0

# clock tree
set root_gates pin
