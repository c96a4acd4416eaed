# Placement and repair time paths as the sign-off timer will. The port budgets are fixed times, not shares of
# the period, so they do not grow with a missed clock.
# Coupling is off because sign-off times without crosstalk. With it, hold repair after the tree added 10,979
# buffers, against 4,854 without. The share stays at the 1.04 that laypnr picks for the register files' slew
# thresholds.
set_signoff_aim -ports 0 -coupling 1 -share 1.04

# Every port keeps a buffer of its own, which sign-off asks for. Under set_signoff_aim the repairs would
# otherwise take out the buffers of ports whose driver and delay are given (198 of 515 ports).
set_opt_config -keep_port_buffers 1
