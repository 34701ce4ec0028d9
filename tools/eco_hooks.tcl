# route steps of ECO 2, where the start layout's wires are held

# pins out of reach
# with the start layout's wires held fixed, the router can find no way into some pins of
# a newly placed cell. It stops at the first and lists up to 20 (DRT-0073, DRT-0074),
# so the caller moves those cells and routes again. Returns the cells, or nothing once
# the route has run; any other stop is raised.
proc route_reaching_pins {bottom top drc_report iterations} {
    set command [list detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $iterations -verbose 1]
    set failed [catch {tee -variable ::route_text $command} message]
    if {!$failed} {
        return {}
    }
    set cells {}
    foreach {match cell} [regexp -all -inline {No access point for ([^ /]+)/} $::route_text] {
        lappend cells $cell
    }
    if {![string match *DRT-0073* $message] || ![llength $cells]} {
        error $message
    }
    return [lsort -unique $cells]
}

# markers left after a route, mended where the router can; returns the count left and
# writes them to the report
proc mend_route {drc_report} {
    set remaining [finish_route]
    if {$remaining > 0} {
        detailed_route -check_only -output_drc $drc_report
    }
    puts "route: $remaining markers left"
    return $remaining
}
