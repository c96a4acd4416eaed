# Placement and repair time paths as the sign-off timer will. The port budgets are fixed times, not shares of
# the period, so they do not grow with a missed clock.
set_signoff_aim -ports 0
