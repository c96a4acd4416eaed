# Compact derivative (release 2.0), read after settings.tcl

# Floorplan
# The core is sized at 68% starting utilization by the same count as
# release 1.x's. The derivative has its own floorplan, macro and pin
# steps, since release 1.x's hold its outline.
set CORE_UTILIZATION 68
set core_width_over_height 1.35

# The outline was fixed from the first trial that routed: release 1.1's
# synthesis (7,760 um2 of cells, 6,554 um2 of macros) at 67.8% and 1.35:1.
set compact_core_width 168.588
set compact_core_height 125.280

# Pins keep release 1.x's edges and order, read from its abstract.
set pin_order_source views/orpiment_gob.lef
set pin_pitch_min 0.096

# Placement
set PLACE_DENSITY 0.78
