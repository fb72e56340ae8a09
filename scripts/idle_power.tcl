set limit 0.15
set faults {}

proc read_power {path} {
    if {![file exists $path]} { return -code error "$path is missing" }
    set source [open $path]
    set figures {}
    foreach line [split [read $source] \n] {
        if {[llength $line] == 3 && [lindex $line 0] eq "power"} {
            dict set figures [lindex $line 1] [lindex $line 2]
        } elseif {[lindex $line 0] eq "activity"} {
            dict set figures activity [lindex $line 1]
        }
    }
    close $source
    foreach key {activity standard_cells total} {
        if {![dict exists $figures $key]} { return -code error "$path has no $key figure" }
    }
    if {![string is double -strict [dict get $figures standard_cells]]
        || [dict get $figures standard_cells] <= 0} {
        return -code error "$path has no standard-cell power above zero"
    }
    return $figures
}

# FIGURES
# Standard cells only, with the SRAMs of both levels left out.
foreach {name variable} {idle IDLE_POWER workload WORKLOAD_POWER} {
    if {![info exists ::env($variable)]} {
        puts "IDLE POWER FAIL: $variable is not set"
        exit 1
    }
    if {[catch {read_power $::env($variable)} figures]} {
        puts "IDLE POWER FAIL: $figures"
        exit 1
    }
    set power($name) $figures
}

set idle [dict get $power(idle) standard_cells]
set full [dict get $power(workload) standard_cells]
set ratio [expr {$idle / $full}]

# REPORT
puts "IDLE POWER standard cells, typical corner"
puts [format "  %-8s %-10s %12s %12s" run activity "cells (mW)" "SRAMs (mW)"]
foreach name {workload idle} {
    set figures $power($name)
    set sram [expr {[dict get $figures total] - [dict get $figures standard_cells]}]
    puts [format "  %-8s %-10s %12.3f %12.3f" $name [dict get $figures activity] \
              [expr {1e3 * [dict get $figures standard_cells]}] [expr {1e3 * $sram}]]
}
foreach level {top u_engine0 u_engine1 u_engine2 u_engine3} {
    if {![dict exists $power(idle) ${level}_cells] || ![dict exists $power(workload) ${level}_cells]} continue
    puts [format "  %-10s idle %8.3f mW of %8.3f mW, %5.1f%%" $level \
              [expr {1e3 * [dict get $power(idle) ${level}_cells]}] \
              [expr {1e3 * [dict get $power(workload) ${level}_cells]}] \
              [expr {100 * [dict get $power(idle) ${level}_cells] / [dict get $power(workload) ${level}_cells]}]]
}
# Parts of the idle run, for the record. Only the whole idle run is held to the limit.
if {[info exists ::env(IDLE_PARTS)]} {
    foreach path $::env(IDLE_PARTS) {
        if {[catch {read_power $path} figures]} {
            puts "IDLE POWER FAIL: $figures"
            exit 1
        }
        set cells [dict get $figures standard_cells]
        puts [format "  part %-12s %8.3f mW, %5.1f%% of the workload" [dict get $figures activity] \
                  [expr {1e3 * $cells}] [expr {100 * $cells / $full}]]
    }
}
puts [format "  ratio %.1f%%, limit %.0f%%" [expr {100 * $ratio}] [expr {100 * $limit}]]
if {$ratio > $limit} {
    puts "IDLE POWER FAIL"
    exit 1
}
puts "IDLE POWER PASS"
