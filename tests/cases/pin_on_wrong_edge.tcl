# Writes pin_on_wrong_edge.def, an empty outline whose s_iq_tvalid pin sits on the south edge
# instead of the west edge, so that the floorplan check must fail on it.

set out [open [file join [file dirname [info script]] pin_on_wrong_edge.def] w]
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN orpiment_gob ;"
puts $out "UNITS DISTANCE MICRONS 1000 ;"
puts $out "DIEAREA ( 0 0 ) ( 212000 142000 ) ;"

# Two rows span the core
puts $out "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3888 BY 1 STEP 54 0 ;"
puts $out "ROW ROW_1 asap7sc7p5t 1080 140670 FS DO 3888 BY 1 STEP 54 0 ;"

# Name, direction, layer and location of each pin, with s_iq_tvalid on the wrong edge
set pins {
    s_iq_tvalid INPUT M5 {50000 42}
    m_beam_tvalid OUTPUT M4 {211976 70000}
    apb_psel INPUT M5 {100000 42}
}
puts $out "PINS [expr {[llength $pins] / 4}] ;"
foreach {name direction layer location} $pins {
    set shape [expr {$layer eq "M5" ? "( -12 -42 ) ( 12 42 )" : "( -24 -12 ) ( 24 12 )"}]
    puts $out "    - $name + NET $name + DIRECTION $direction + USE SIGNAL"
    puts $out "      + PORT + LAYER $layer $shape + PLACED ( $location ) N ;"
}
puts $out "END PINS"
puts $out "NETS [expr {[llength $pins] / 4}] ;"
foreach {name direction layer location} $pins {
    puts $out "    - $name ( PIN $name ) + USE SIGNAL ;"
}
puts $out "END NETS"
puts $out "END DESIGN"
close $out
