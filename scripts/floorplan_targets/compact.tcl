# Floorplan targets of the compact derivative (release 2.0)

# Utilization at the floorplan, in percent
set target_utilization 68.0
set utilization_tolerance 2.0

# Aspect of the core, long side east-west. Above 1.5:1 the strip below the
# ring macros gets too short for the IQ pins.
set aspect_measure core
set target_aspect ""
set aspect_minimum 1.2
set aspect_maximum 1.5

# Size, in um2 and um
set max_die_area 22500
set min_core_width ""

# Macro rows
# The ring row starts within one halo of the west core edge, and the bank
# row lies wholly east of it.
set ring_placement west_edge
set ring_edge_distance 2.16
set bank_placement east_of_ring
set min_ring_strip 32.0
