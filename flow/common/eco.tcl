# ROUTER VIOLATIONS
# Nets named in the detailed router's report, as odb nets.
proc violating_nets {block report} {
    set nets {}
    if {![file exists $report]} { return $nets }
    set source [open $report]
    foreach line [split [read $source] \n] {
        if {![string match "*srcs:*" $line]} continue
        foreach word [lrange [string trim $line] 1 end] {
            if {![string match net:* $word]} continue
            set net [$block findNet [string range $word 4 end]]
            if {$net ne "NULL" && $net ni $nets && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
    }
    close $source
    return $nets
}

# Takes the wires off the nets that the router left in violation and routes them again, with the
# rest of the layout fixed. Returns the violations left.
proc reroute_violations {block report layers rounds} {
    lassign $layers bottom top
    for {set round 1} {$round <= $rounds} {incr round} {
        set nets [violating_nets $block $report]
        if {![llength $nets]} { return 0 }
        puts "reroute round $round: [join [lmap net $nets { $net getName }] {, }]"
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    }
    return [llength [violating_nets $block $report]]
}
