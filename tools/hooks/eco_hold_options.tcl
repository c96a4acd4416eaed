# Only ends under the margin get buffers. Without this, laypnr also pads ends that meet it narrowly, and a
# second round for one end at 9.7 ps added 1,122 buffers.
lappend hold_options -hold_missed_only
