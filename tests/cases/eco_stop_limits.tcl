# A leakage edit that the ECO stage's repair must not leave behind: the inverter with the most loads
# among those with over 500 ps of setup slack goes to size x1 and is kept from the repair. Its loads
# then see slews over the kit's 320 ps limit, so the stage must stop on a rising limit count.

# Leakage edit, once
if {![info exists leakage_driver]} {
    set most_loads 0
    foreach driver [get_cells -filter "ref_name =~ INVx*"] {
        set output [get_pins -of_objects $driver -filter "direction == output"]
        set slack [get_property $output slack_max]
        if {$slack < 500 || $slack > 1e6} continue
        set loads [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
        if {$loads > $most_loads} {
            set most_loads $loads
            set leakage_driver $driver
        }
    }
    set small_master [regsub {x[0-9]+_} [get_property $leakage_driver ref_name] x1_]
    puts "leakage edit: [get_full_name $leakage_driver] ([get_property $leakage_driver ref_name], $most_loads loads) to $small_master"
    replace_cell $leakage_driver $small_master
    set_dont_touch $leakage_driver
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $leakage_driver -filter "direction == output"]]
}

