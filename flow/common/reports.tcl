# TIMING REPORTS
# Worst setup paths of the stage, then the worst path of each group given as {label from to ..},
# where from and to are cell patterns and * stands for any start or end.
proc report_stage_timing {build stage groups} {
    set file $build/${stage}_timing.rpt
    set out [open $file w]
    puts $out "stage $stage, corner [lindex [sta::scenes] 0]"
    puts $out "setup wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]]"
    puts $out "hold wns [format %.3f [worst_slack -min]]"
    close $out
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $file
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
