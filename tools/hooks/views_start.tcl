# The views are timed by the tables alone, as sign-off times the block.
# The aim that placement keeps in the database would add its factors to
# every arc of the timing model.
set_signoff_aim -off
