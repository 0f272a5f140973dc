# Compact outline of udc_remap

# Floorplan: a die of at most 3,453,000 um2 at 1.5:1 leaves a core of 396 rows and 4,678 sites, which the
# same netlist and macros fill to 62.4% (Plan of udc_remap, Compact outline)
set core_width 2245.44
set core_height 1496.88
set starting_utilization 62.4

# Placement: the same cells in a fifth less room
set placement_density 0.65
