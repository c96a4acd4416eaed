# The final figures are read as sign-off reads them, from the tables as they stand, whatever margin the
# repairs aim at.
set_signoff_aim -ports 0 -coupling 1 -share 1 -stacks 0
