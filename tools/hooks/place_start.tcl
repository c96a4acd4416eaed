# Placement and repair time paths as the sign-off timer will. The port budgets are fixed times, not shares of
# the period, so they do not grow with a missed clock.
# Coupling is off because sign-off times without crosstalk. With it, hold repair after the tree added 10,979
# buffers, against 4,854 without.
# The share is 1 and stacking is off, because sign-off reads the cells' tables as they stand. On one routed
# layout, laypnr's own pick for these libraries (a share of 1.04 with stacking) read setup 42 ps worse, and
# this aim matched sign-off within 0.1 ps on sign-off's parasitics.
set_signoff_aim -ports 0 -coupling 1 -share 1 -stacks 0

# Every port keeps a buffer of its own, which sign-off asks for. Under set_signoff_aim the repairs would
# otherwise take out the buffers of ports whose driver and delay are given (198 of 515 ports).
set_opt_config -keep_port_buffers 1
