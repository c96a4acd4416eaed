# Floorplan targets of release 1.x, whose outline was fixed at RTL freeze

# Utilization at the floorplan, in percent
set target_utilization 52.0
set utilization_tolerance 2.0

# Aspect of the die, long side east-west
set aspect_measure die
set target_aspect 1.5
set aspect_minimum 1.4
set aspect_maximum 1.6

# Size
set max_die_area ""
set min_core_width 194.0

# Macro rows
set ring_placement west_half
set ring_edge_distance ""
set bank_placement east_half
set min_ring_strip ""
