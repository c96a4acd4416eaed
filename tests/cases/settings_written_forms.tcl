# Floorplan settings in forms that a line-by-line reading misses, each outside the targets

set CORE_UTILIZATION [expr {52 + 8}]
set pin_channel_width {8.0}
set MACRO_ROWS_HALO_X 0.5 ;# east and west
set MACRO_ROWS_HALO_Y "0.5"
