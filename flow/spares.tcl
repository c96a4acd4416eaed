# Spare cells of release 2.1, read after compact.tcl

# Clusters
# One cluster every 15 um in both directions over the standard-cell rows,
# then one more wherever a row site is still further than the gap limit
# from a cluster (the pin channels between the macros).
set spare_pitch 15.0
set spare_gap_limit 15.0
set spare_sample_step 1.0
set spare_cluster {
    INVx1_ASAP7_75t_L 4
    BUFx2_ASAP7_75t_L 2
    NAND2xp5_ASAP7_75t_L 2
    NOR2xp33_ASAP7_75t_L 2
    AOI22xp5_ASAP7_75t_L 1
    OAI22xp5_ASAP7_75t_L 1
    XOR2xp5_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L 1
}

# Register groups
# A bit added to a register takes a flop, an inverter (the scan flop has
# only QN) and half a NOR2, as in release 1.1's change, and a buffer for
# the flop's scan input, which is clocked later once the flop moves onto
# its register's gated leaf. Each group sits at the middle of the
# registers that it would extend: the sorter's and the gather's halves of
# the index stream's power field, which release 1.1 added, the scheduler,
# and the APB registers on pclk.
set spare_group_kinds {
    SDFHx1_ASAP7_75t_L 1.0
    INVx1_ASAP7_75t_L 1.0
    BUFx2_ASAP7_75t_L 1.0
    NOR2xp33_ASAP7_75t_L 0.5
}
set spare_groups {
    sorter    {registers u_sorter.sort_power*   clock clk  bits 24}
    gather    {registers u_gather.index_power*  clock clk  bits 24}
    scheduler {registers u_scheduler.*          clock clk  bits 24}
    apb       {registers u_apb_regs.*           clock pclk bits 8}
}

# Inputs held high; every other input is held low.
set spare_high_inputs {NAND2xp5_ASAP7_75t_L AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
# A group's cells share a pair of tie cells in sets of this many, which
# keeps each tie net near 20 inputs, as in a cluster.
set spare_tie_share 12

# The placement stage runs this step on the globally placed design.
set global_placement_step [file join $flow_dir spares_place.tcl]
