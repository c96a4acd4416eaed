# Writes compact_wide_outline.def, an empty outline at 1.6:1 (core 183.4 by 114.7 um), past the compact
# derivative's 1.5:1 cap, so that the floorplan check must fail on it under the compact targets.

set out [open [file join [file dirname [info script]] compact_wide_outline.def] w]
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN orpiment_gob ;"
puts $out "UNITS DISTANCE MICRONS 1000 ;"

# Core of whole sites and rows, nearest to 183.4 by 114.7 um, inside a 2.16 um margin
set margin 2160
set site_width 54
set row_height 270
set site_count [expr {round(183400.0 / $site_width)}]
set row_count [expr {round(114700.0 / $row_height)}]
set die_width [expr {$site_count * $site_width + 2 * $margin}]
set die_height [expr {$row_count * $row_height + 2 * $margin}]
puts $out "DIEAREA ( 0 0 ) ( $die_width $die_height ) ;"

# Rows span the core
for {set row 0} {$row < $row_count} {incr row} {
    set orientation [expr {$row % 2 ? "FS" : "N"}]
    set y [expr {$margin + $row * $row_height}]
    puts $out "ROW ROW_$row asap7sc7p5t $margin $y $orientation DO $site_count BY 1 STEP $site_width 0 ;"
}
puts $out "END DESIGN"
close $out
