set ::env(CORNER) slow
set design $::env(LEVEL)
source flow/$design/setup.tcl

set out_dir $build/exceptions
set faults  {}
file mkdir $out_dir

proc fault {message} {
    lappend ::faults $message
    puts "EXCEPTION FAULT: $message"
}

# Sign-off's four modes and the layout SDC, which sources func.sdc and adds its own lines.
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/$design"}]
set mode_files [dict create func func.sdc shift shift.sdc mbist mbist.sdc capture capture.sdc layout flow.sdc]
set commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
              unset_case_analysis set_clock_groups set_disable_timing}

set inputs [list $build/final.odb $build/final_slow.spef]
foreach name [dict values $mode_files] { lappend inputs $constraints/$name }
foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} {
        puts "EXCEPTION FAULT: $file is missing or empty"
        exit 1
    }
}

# DESIGN
# The routed layout at slow with maximum RC. The top sees its engines through their slow views, as
# in sign-off.
read_db $build/final.odb
dict for {mode file} $mode_files {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [dict get $::scene_libraries slow]
}
read_scene_parasitics $build/final
set ::clock_tree_built 1
dict for {mode file} $mode_files {
    read_sdc -mode $mode $constraints/$file
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# EXCEPTIONS
# Every exception line of each file, in the order written. A line that continues on the next one
# cannot be read here and fails.
proc exception_lines {path} {
    set found {}
    set source [open $path]
    set number 0
    foreach line [split [read $source] \n] {
        incr number
        set text [string trim $line]
        if {[lsearch -exact $::commands [lindex [split $text] 0]] < 0} continue
        if {[string index $text end] eq "\\"} { fault "$path:$number continues on the next line" }
        lappend found $number $text
    }
    close $source
    return $found
}

# Endpoints of the paths that an exception's -from, -through and -to select, in one mode. A hold-only
# exception keeps its setup paths, which reach the same endpoints. A full false path leaves no path
# to count and fails.
proc excepted_endpoints {scene args} {
    set spec {}
    set hold_only 0
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -from - -to - -through {
                lappend spec $word [lindex $args [incr index]]
            }
            -hold { set hold_only 1 }
            -setup - -ignore_clock_latency - -start - -end {}
            -comment { incr index }
            default {
                if {![string is double -strict $word]} { error "option $word is not understood" }
            }
        }
    }
    if {![llength $spec]} { error "no -from, -through or -to" }
    if {[string match set_false_path* $::current_command] && !$hold_only} {
        error "a full false path leaves no path to count"
    }
    set paths [find_timing_paths {*}$spec -scenes $scene -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    set ends {}
    foreach path $paths {
        dict set ends [get_full_name [get_property $path endpoint]] 1
    }
    dict keys $ends
}

set rows {}
set totals {}
set detail [open $out_dir/endpoints.rpt w]
dict for {mode file} $mode_files {
    set_mode $mode
    set union {}
    foreach {number text} [exception_lines $constraints/$file] {
        set command [lindex [split $text] 0]
        if {$command in {set_case_analysis unset_case_analysis}} {
            lappend rows [list $mode $file:$number case - $text]
            continue
        }
        set ::current_command $command
        if {[catch {uplevel #0 [list excepted_endpoints ${mode}_slow {*}[lrange [eval list $text] 1 end]]} ends]} {
            fault "$file:$number: $ends"
            lappend rows [list $mode $file:$number path - $text]
            continue
        }
        if {![llength $ends]} { fault "$file:$number matches no path in mode $mode" }
        foreach end $ends { dict set union $end 1 }
        lappend rows [list $mode $file:$number path [llength $ends] $text]
        puts $detail "$mode $file:$number $text"
        foreach end [lsort $ends] { puts $detail "  $end" }
    }
    dict set totals $mode [dict size $union]
}
close $detail

# SUMMARY
set out [open $out_dir/summary.rpt w]
puts $out "EXCEPTIONS $design at slow with maximum RC, endpoints of the paths each one selects"
puts $out [format "\n%-7s %-16s %-5s %9s  %s" mode line kind endpoints text]
foreach row $rows {
    puts $out [format "%-7s %-16s %-5s %9s  %s" {*}$row]
}
puts $out "\nendpoints under any exception, by mode (each endpoint once; endpoints.rpt names them)"
dict for {mode count} $totals {
    puts $out [format "%-7s %6d" $mode $count]
}
puts $out "\n[llength $faults] faults"
foreach message $faults { puts $out "  $message" }
close $out

set source [open $out_dir/summary.rpt]
puts [read $source]
close $source
exit [expr {[llength $faults] ? 1 : 0}]
