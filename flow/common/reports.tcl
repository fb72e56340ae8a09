# TIMING REPORTS
# Worst setup paths of the stage, then the worst path of each group given as {label from to ..},
# where from and to are cell patterns and * stands for any start or end.
proc report_stage_timing {build stage groups} {
    set file $build/${stage}_timing.rpt
    set out [open $file w]
    puts $out "stage $stage"
    set setup {}
    set hold {}
    foreach scene [sta::scenes] {
        lappend setup [worst_slack -max -scene $scene]
        lappend hold [worst_slack -min -scene $scene]
        puts $out "scene [get_name $scene] setup [format %.3f [lindex $setup end]] hold [format %.3f [lindex $hold end]]"
    }
    puts $out "setup wns [format %.3f [tcl::mathfunc::min {*}$setup]] tns [format %.3f [total_negative_slack -max]]"
    puts $out "hold wns [format %.3f [tcl::mathfunc::min {*}$hold]]"
    close $out
    report_checks -path_delay max -scenes [sta::scenes] -group_path_count 20 -format end >> $file
    report_checks -path_delay min -scenes [sta::scenes] -group_path_count 10 -format end >> $file
    report_checks -path_delay max -scenes [sta::scenes] -fields {slew cap fanout} -digits 3 >> $file
    foreach {label from to} $groups {
        set ends {}
        foreach {option pattern} [list -from $from -to $to] {
            if {$pattern eq "*"} continue
            set cells [get_cells -quiet $pattern]
            if {![llength $cells]} {
                error "no cell matches $pattern for the $label report"
            }
            lappend ends $option $cells
        }
        set out [open $file a]
        puts $out "\n==== $label: from $from to $to"
        close $out
        report_checks -path_delay max {*}$ends -fields {slew fanout} -digits 3 >> $file
    }
}

# ROUTE SUMMARY
# Router violations from the DRC report and nets without wires, into the stage's summary.
proc report_route_summary {build stage} {
    set violations 0
    if {[file exists $build/${stage}_drc.rpt]} {
        set source [open $build/${stage}_drc.rpt]
        foreach line [split [read $source] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr violations }
        }
        close $source
    }
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    set out [open $build/${stage}_summary.rpt w]
    puts $out "router violations $violations"
    puts $out "unrouted nets $unrouted"
    close $out
}

# An input port that drives nothing, such as a bit that a word format ignores, is no timing endpoint.
proc unread_input {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT"} { return 0 }
    set net [$port getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

# FLOW CHECKS
# The final stage's figures that CI holds to zero: router violations and unrouted nets from the
# route summary, timing endpoints without constraints, supply pins on no net, and the worst setup
# and hold slack over every scene. One "name value" line each.
proc report_flow_checks {build {routed route}} {
    set figures [dict create]
    set source [open $build/${routed}_summary.rpt]
    foreach line [split [read $source] \n] {
        if {[regexp {^router violations (\d+)$} $line -> count]} { dict set figures router_violations $count }
        if {[regexp {^unrouted nets (\d+)$} $line -> count]} { dict set figures unrouted_nets $count }
    }
    close $source

    set unconstrained 0
    foreach mode $::modes_read {
        set_mode $mode
        sta::redirect_string_begin
        check_setup -unconstrained_endpoints -verbose
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match "*unconstrained endpoints*" $line]} continue
            if {[unread_input $name]} continue
            incr unconstrained
        }
    }
    set_mode [lindex $::modes_read 0]
    dict set figures unconstrained_endpoints $unconstrained

    set open_supply 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { incr open_supply }
        }
    }
    dict set figures unconnected_supply_pins $open_supply

    set setup {}
    set hold {}
    foreach scene [sta::scenes] {
        lappend setup [worst_slack -max -scene $scene]
        lappend hold [worst_slack -min -scene $scene]
    }
    dict set figures setup_wns_ns [format %.3f [tcl::mathfunc::min {*}$setup]]
    dict set figures hold_wns_ns [format %.3f [tcl::mathfunc::min {*}$hold]]

    set out [open $build/final_checks.rpt w]
    dict for {name value} $figures { puts $out "$name $value" }
    close $out
}
