# The functional ECO's routing with a router that first stops as on a pin without an access point
# (DRT-1231), naming a pin of a net that the patch did not change. The stage must remove that net's
# wires, route again and pass.

set pin_access_block [ord::get_db_block]
foreach pin_access_inst [$pin_access_block getInsts] {
    if {[string match SDFH* [[$pin_access_inst getMaster] getName]]} {
        set pin_access_pin "[$pin_access_inst getName]/D"
        if {[lsearch -exact $rerouted [[[$pin_access_inst findITerm D] getNet] getName]] < 0} break
    }
}
puts "pin access case: the router will stop once on $pin_access_pin"
rename ::detailed_route ::pin_access_detailed_route
proc ::detailed_route {args} {
    rename ::detailed_route {}
    rename ::pin_access_detailed_route ::detailed_route
    error "DRT-1231 No access point for $::pin_access_pin."
}
